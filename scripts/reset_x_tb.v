// Four-state reset check: no control output of kulan_ddrc is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg [4:0] dqs_in = 5'd0;

    always #3.63635 clk_core = ~clk_core;
    always #20 clk_reg = ~clk_reg;

    wire [3:0] req_ready;
    wire [3:0] wr_ready;
    wire [3:0] rd_valid;
    wire [3:0] rd_last;
    wire [3:0] rd_error;
    wire       ck_out;
    wire [3:0] ddr_cke;
    wire [3:0] ddr_cs_n;
    wire       ddr_ras_n;
    wire       ddr_cas_n;
    wire       ddr_we_n;
    wire [4:0] dm_out;
    wire [4:0] dq_oe;
    wire [4:0] dqs_oe;
    wire [4:0] dqs_out;
    wire       reg_ack;
    wire [13:0] scan_out;

    kulan_ddrc dut (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .clk_reg (clk_reg), .rst_reg_n (rst_reg_n),
        .core0_req_valid (1'b0), .core0_req_ready (req_ready[0]), .core0_req_write (1'b0),
        .core0_req_addr (32'd0), .core0_req_id (4'd0), .core0_wr_valid (1'b0), .core0_wr_ready (wr_ready[0]),
        .core0_wr_data (64'd0), .core0_rd_valid (rd_valid[0]), .core0_rd_ready (1'b1), .core0_rd_data (),
        .core0_rd_id (), .core0_rd_last (rd_last[0]), .core0_rd_error (rd_error[0]),
        .core1_req_valid (1'b0), .core1_req_ready (req_ready[1]), .core1_req_write (1'b0),
        .core1_req_addr (32'd0), .core1_req_id (4'd0), .core1_wr_valid (1'b0), .core1_wr_ready (wr_ready[1]),
        .core1_wr_data (64'd0), .core1_rd_valid (rd_valid[1]), .core1_rd_ready (1'b1), .core1_rd_data (),
        .core1_rd_id (), .core1_rd_last (rd_last[1]), .core1_rd_error (rd_error[1]),
        .core2_req_valid (1'b0), .core2_req_ready (req_ready[2]), .core2_req_write (1'b0),
        .core2_req_addr (32'd0), .core2_req_id (4'd0), .core2_wr_valid (1'b0), .core2_wr_ready (wr_ready[2]),
        .core2_wr_data (64'd0), .core2_rd_valid (rd_valid[2]), .core2_rd_ready (1'b1), .core2_rd_data (),
        .core2_rd_id (), .core2_rd_last (rd_last[2]), .core2_rd_error (rd_error[2]),
        .core3_req_valid (1'b0), .core3_req_ready (req_ready[3]), .core3_req_write (1'b0),
        .core3_req_addr (32'd0), .core3_req_id (4'd0), .core3_wr_valid (1'b0), .core3_wr_ready (wr_ready[3]),
        .core3_wr_data (64'd0), .core3_rd_valid (rd_valid[3]), .core3_rd_ready (1'b1), .core3_rd_data (),
        .core3_rd_id (), .core3_rd_last (rd_last[3]), .core3_rd_error (rd_error[3]),
        .ck_out (ck_out), .ddr_cke (ddr_cke), .ddr_cs_n (ddr_cs_n), .ddr_ras_n (ddr_ras_n),
        .ddr_cas_n (ddr_cas_n), .ddr_we_n (ddr_we_n), .ddr_ba (), .ddr_addr (),
        .dq_out (), .dq_in (40'd0), .dm_out (dm_out), .dq_oe (dq_oe), .dqs_oe (dqs_oe),
        .dqs_out (dqs_out), .dqs_in (dqs_in),
        .reg_req (1'b0), .reg_ack (reg_ack), .reg_write (1'b0), .reg_addr (8'd0), .reg_wdata (32'd0),
        .reg_rdata (),
        .scan_enable (1'b0), .scan_mode (1'b0), .scan_in (14'd0), .scan_out (scan_out)
    );

    // Control outputs, each of which must be 0 or 1 once reset has acted
    wire [66:0] control = {req_ready, wr_ready, rd_valid, rd_last, rd_error, ck_out, ddr_cke, ddr_cs_n,
                           ddr_ras_n, ddr_cas_n, ddr_we_n, dm_out, dq_oe, dqs_oe, dqs_out, reg_ack, scan_out};

    integer cycle;
    integer unknown;

    initial begin
        unknown = 0;

        // Reset held for 8 core cycles and 2 register cycles, then released
        #300;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;

        // 200 core cycles after the release, every control output is checked
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk_core);
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("RESET X: unknown control output at %0t: %b", $time, control);
            end
        end

        if (unknown == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
