// Scan flush of every chain at 25 MHz, checked against the traced chain delays
`timescale 1ns/1ps

module scan_flush_tb;

    localparam CHAINS = 14;
    localparam MARGIN = 64;

    // Every clock port shifts on the one 40 ns tester clock, rising at 20 ns into each cycle
    reg clock = 1'b0;
    reg rst_n = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    kulan_ddrc dut (
        .clk_core (clock), .rst_core_n (rst_n), .clk_reg (clock), .rst_reg_n (rst_n),
        .core0_req_valid (1'b0), .core0_req_ready (), .core0_req_write (1'b0),
        .core0_req_addr (32'd0), .core0_req_id (4'd0), .core0_wr_valid (1'b0), .core0_wr_ready (),
        .core0_wr_data (64'd0), .core0_rd_valid (), .core0_rd_ready (1'b0), .core0_rd_data (),
        .core0_rd_id (), .core0_rd_last (), .core0_rd_error (),
        .core1_req_valid (1'b0), .core1_req_ready (), .core1_req_write (1'b0),
        .core1_req_addr (32'd0), .core1_req_id (4'd0), .core1_wr_valid (1'b0), .core1_wr_ready (),
        .core1_wr_data (64'd0), .core1_rd_valid (), .core1_rd_ready (1'b0), .core1_rd_data (),
        .core1_rd_id (), .core1_rd_last (), .core1_rd_error (),
        .core2_req_valid (1'b0), .core2_req_ready (), .core2_req_write (1'b0),
        .core2_req_addr (32'd0), .core2_req_id (4'd0), .core2_wr_valid (1'b0), .core2_wr_ready (),
        .core2_wr_data (64'd0), .core2_rd_valid (), .core2_rd_ready (1'b0), .core2_rd_data (),
        .core2_rd_id (), .core2_rd_last (), .core2_rd_error (),
        .core3_req_valid (1'b0), .core3_req_ready (), .core3_req_write (1'b0),
        .core3_req_addr (32'd0), .core3_req_id (4'd0), .core3_wr_valid (1'b0), .core3_wr_ready (),
        .core3_wr_data (64'd0), .core3_rd_valid (), .core3_rd_ready (1'b0), .core3_rd_data (),
        .core3_rd_id (), .core3_rd_last (), .core3_rd_error (),
        .ck_out (), .ddr_cke (), .ddr_cs_n (), .ddr_ras_n (), .ddr_cas_n (), .ddr_we_n (),
        .ddr_ba (), .ddr_addr (), .dq_out (), .dq_in (40'd0), .dm_out (), .dq_oe (), .dqs_oe (),
        .dqs_out (), .dqs_in ({5{clock}}),
        .reg_req (1'b0), .reg_ack (), .reg_write (1'b0), .reg_addr (8'd0), .reg_wdata (32'd0),
        .reg_rdata (),
        .scan_enable (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Pattern of each chain: a marker with the chain number, then 0011 repeated
    function pattern_bit;
        input integer chain;
        input integer index;
        reg [15:0] marker;
        begin
            marker = {8'b1110_0100, chain[3:0], 4'b1011};
            if (index < 16) begin
                pattern_bit = marker[15 - index];
            end else begin
                pattern_bit = index[1];
            end
        end
    endfunction

    // Shift cycles from scan_in to scan_out, one line per chain, 0 for a chain that failed its trace
    reg [15:0] delay [0:CHAINS-1];
    reg [1023:0] delay_file;

    integer chain;
    integer longest;
    integer length;
    integer cycle;
    integer offset;
    integer mismatches [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    integer first_bad [0:CHAINS-1];
    reg expected [0:CHAINS-1];
    reg seen [0:CHAINS-1];

    initial begin
        if (!$value$plusargs("delays=%s", delay_file)) begin
            $display("SCAN ERROR no +delays file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            delay[chain] = 16'hxxxx;
        end
        $readmemh(delay_file, delay);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^delay[chain] === 1'bx) begin
                $display("SCAN ERROR no delay for chain %0d", chain);
                $finish;
            end
            if (delay[chain] > longest) begin
                longest = delay[chain];
            end
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_bad[chain] = -1;
        end
        length = longest + MARGIN;

        // Asynchronous reset with the clocks at rest
        #10 rst_n = 1'b1;
        #30;

        // Shift: scan_in changes at 5 ns, scan_out is strobed at 15 ns, the clocks rise at 20 ns
        for (cycle = 0; cycle < length + longest; cycle = cycle + 1) begin
            #5;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < length ? pattern_bit(chain, cycle) : 1'b0;
            end
            #10;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                offset = cycle - delay[chain];
                if (delay[chain] != 0 && offset >= 0 && offset < length) begin
                    if (scan_out[chain] !== pattern_bit(chain, offset)) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                            unknowns[chain] = unknowns[chain] + 1;
                        end
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = offset;
                            expected[chain] = pattern_bit(chain, offset);
                            seen[chain] = scan_out[chain];
                        end
                    end
                end
            end
            #5 clock = 1'b1;
            #20 clock = 1'b0;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (delay[chain] == 0) begin
                $display("SCAN CHAIN %0d FAIL not traced", chain);
            end else if (mismatches[chain] == 0) begin
                $display("SCAN CHAIN %0d PASS %0d bits as shifted in", chain, length);
            end else begin
                $display("SCAN CHAIN %0d FAIL %0d of %0d bits wrong, %0d unknown, first at bit %0d (expected %b, saw %b)",
                         chain, mismatches[chain], length, unknowns[chain], first_bad[chain], expected[chain],
                         seen[chain]);
            end
        end
        $display("SCAN DONE %0d cycles", length + longest);
        $finish;
    end

endmodule
