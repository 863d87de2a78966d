// The register port takes four-phase accesses on clk_reg and serves them from
// the register file on the core clock. The reg side holds an access in its own
// flops and raises a request level, which we pass to the core through sync_bit.
// The core captures the held fields once it sees the level, performs the
// access and answers with a done level that crosses back the same way, with
// the read data held until the reg side has taken it.
module register_port (
    input  wire        clk_reg,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    output reg         reg_ack,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    output reg  [1:0]  cfg_cl,
    output reg  [1:0]  cfg_trcd,
    output reg  [1:0]  cfg_trp,
    output reg  [2:0]  cfg_tras,
    output reg  [1:0]  cfg_twr,
    output reg  [1:0]  cfg_twtr,
    output reg  [1:0]  cfg_tmrd,
    output reg  [3:0]  cfg_trc,
    output reg  [3:0]  cfg_trfc,
    output reg  [15:0] cfg_trefi,
    output reg  [15:0] cfg_init_wait,
    output reg  [15:0] cfg_gate_offset,
    output reg  [12:0] cfg_emrs,
    output reg         init_start,
    input  wire        init_done,
    input  wire        init_busy,
    input  wire [1:0]  ecc_corrected_count,
    input  wire [1:0]  ecc_uncorrected_count,
    input  wire        strobe_error,
    input  wire        parity_error,
    input  wire        error_address_valid,
    input  wire [31:0] error_address
);

    localparam [7:0] ADDRESS_CONTROL = 8'h00;
    localparam [7:0] ADDRESS_STATUS = 8'h01;
    localparam [7:0] ADDRESS_TIMING0 = 8'h02;
    localparam [7:0] ADDRESS_TIMING1 = 8'h03;
    localparam [7:0] ADDRESS_GATE = 8'h04;
    localparam [7:0] ADDRESS_EMRS = 8'h05;
    localparam [7:0] ADDRESS_ECC_CORRECTED = 8'h08;
    localparam [7:0] ADDRESS_ECC_UNCORRECTED = 8'h09;
    localparam [7:0] ADDRESS_ECC_ADDRESS = 8'h0A;
    localparam [7:0] ADDRESS_STROBE_ERRORS = 8'h0B;
    localparam [7:0] ADDRESS_ERROR_CLEAR = 8'h0C;

    // Crossing

    reg         request;
    reg         request_write;
    reg  [7:0]  request_address;
    reg  [31:0] request_data;
    reg         done;
    reg  [31:0] read_data;
    wire        request_core;
    wire        done_reg;

    sync_bit #(
        .STAGES (2)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_core)
    );

    // The core reset clears the done stages too, so a done level already on
    // its way cannot acknowledge an access while the core is in reset. done
    // is held low in the core reset and for several core cycles after it, so
    // the stages hold 0 when either reset is released.
    wire done_sync_rst_n = reg_rst_n & rst_n;

    sync_bit #(
        .STAGES (2)
    ) u_done_sync (
        .clk   (clk_reg),
        .rst_n (done_sync_rst_n),
        .d     (done),
        .q     (done_reg)
    );

    // Reg side handshake

    // A new access waits for done to fall, so the core has always seen the
    // previous request drop. After a reg reset done_reg reads 0 at once. That
    // is safe because the request then stays low for at least two clk_reg
    // periods, and the core clears done within four core cycles.
    wire reg_start = reg_req & ~request & ~reg_ack & ~done_reg;
    wire reg_finish = request & done_reg;

    always @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            request <= reg_start | (request & ~done_reg);
            reg_ack <= reg_finish | (reg_ack & reg_req);
            if (reg_finish) begin
                reg_rdata <= read_data;
            end
        end
    end

    // The held fields have no reset, so a reg reset in the middle of an access
    // cannot change them while the core may still be capturing them.
    always @(posedge clk_reg) begin
        if (reg_start) begin
            request_write <= reg_write;
            request_address <= reg_addr;
            request_data <= reg_wdata;
        end
    end

    // Core side capture

    reg         command_valid;
    reg         command_write;
    reg  [7:0]  command_address;
    reg  [31:0] command_data;

    wire command_start = request_core & ~done & ~command_valid;
    wire command_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            command_valid <= command_start;
            done <= request_core & (done | command_valid);
        end
    end

    clock_gate u_gate_command (
        .clk         (clk),
        .enable      (command_start),
        .test_enable (scan_enable),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_address <= 8'd0;
            command_data <= 32'd0;
        end else begin
            command_write <= request_write;
            command_address <= request_address;
            command_data <= request_data;
        end
    end

    // Write decode

    wire write_enable = command_valid & command_write;
    wire config_open = ~init_done;
    wire write_control = write_enable & (command_address == ADDRESS_CONTROL);
    wire write_timing0 = write_enable & config_open & (command_address == ADDRESS_TIMING0);
    wire write_timing1 = write_enable & config_open & (command_address == ADDRESS_TIMING1);
    wire write_gate = write_enable & config_open & (command_address == ADDRESS_GATE);
    wire write_emrs = write_enable & config_open & (command_address == ADDRESS_EMRS);
    wire clear_errors = write_enable & (command_address == ADDRESS_ERROR_CLEAR);

    // Configuration registers

    wire configuration_write = write_timing0 | write_timing1 | write_gate | write_emrs;
    wire configuration_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_start <= 1'b0;
        end else begin
            init_start <= write_control & command_data[0] & ~init_busy & ~init_done;
        end
    end

    clock_gate u_gate_configuration (
        .clk         (clk),
        .enable      (configuration_write),
        .test_enable (scan_enable),
        .gated_clk   (configuration_clock)
    );

    always @(posedge configuration_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cl <= 2'd3;
            cfg_trcd <= 2'd1;
            cfg_trp <= 2'd1;
            cfg_tras <= 3'd2;
            cfg_twr <= 2'd1;
            cfg_twtr <= 2'd1;
            cfg_tmrd <= 2'd2;
            cfg_trc <= 4'd2;
            cfg_trfc <= 4'd3;
            cfg_trefi <= 16'd268;
            cfg_init_wait <= 16'd6875;
            cfg_gate_offset <= 16'h4444;
            cfg_emrs <= 13'd0;
        end else begin
            if (write_timing0) begin
                cfg_cl <= command_data[1:0];
                cfg_trcd <= command_data[3:2];
                cfg_trp <= command_data[5:4];
                cfg_tras <= command_data[8:6];
                cfg_twr <= command_data[10:9];
                cfg_twtr <= command_data[12:11];
                cfg_tmrd <= command_data[14:13];
                cfg_trc <= command_data[18:15];
                cfg_trfc <= command_data[22:19];
            end
            if (write_timing1) begin
                cfg_trefi <= command_data[15:0];
                cfg_init_wait <= command_data[31:16];
            end
            if (write_gate) begin
                cfg_gate_offset <= command_data[15:0];
            end
            if (write_emrs) begin
                cfg_emrs <= command_data[12:0];
            end
        end
    end

    // Error counters and status

    reg  [15:0] ecc_corrected;
    reg  [15:0] ecc_uncorrected;
    reg  [15:0] strobe_errors;
    reg  [31:0] ecc_address;
    reg         parity_sticky;

    wire [16:0] corrected_sum = {1'b0, ecc_corrected} + {15'd0, ecc_corrected_count};
    wire [16:0] uncorrected_sum = {1'b0, ecc_uncorrected} + {15'd0, ecc_uncorrected_count};
    wire [16:0] strobe_sum = {1'b0, strobe_errors} + {16'd0, strobe_error};

    // A clear keeps the events of its own cycle, so none is lost.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected <= 16'd0;
            ecc_uncorrected <= 16'd0;
            strobe_errors <= 16'd0;
            parity_sticky <= 1'b0;
        end else begin
            if (clear_errors) begin
                ecc_corrected <= {14'd0, ecc_corrected_count};
                ecc_uncorrected <= {14'd0, ecc_uncorrected_count};
                strobe_errors <= {15'd0, strobe_error};
            end else begin
                ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
                ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
                strobe_errors <= strobe_sum[16] ? 16'hFFFF : strobe_sum[15:0];
            end
            parity_sticky <= parity_error | (parity_sticky & ~clear_errors);
        end
    end

    // ECC_ADDRESS keeps the first uncorrectable line after reset or a clear.
    // The line's address comes one cycle after its count, so a clear in that
    // cycle finds the line already counted and drops it here too, while a
    // clear in the counting cycle keeps it.
    reg  ecc_address_held;
    wire ecc_address_load = error_address_valid & ~ecc_address_held & ~clear_errors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_address_held <= 1'b0;
        end else begin
            ecc_address_held <= ~clear_errors & (error_address_valid | ecc_address_held);
        end
    end

    wire ecc_address_clock;

    clock_gate u_gate_ecc_address (
        .clk         (clk),
        .enable      (ecc_address_load),
        .test_enable (scan_enable),
        .gated_clk   (ecc_address_clock)
    );

    always @(posedge ecc_address_clock or negedge rst_n) begin
        if (!rst_n) begin
            ecc_address <= 32'd0;
        end else begin
            ecc_address <= error_address;
        end
    end

    // Read select

    reg [31:0] read_value;

    always @(*) begin
        case (command_address)
            ADDRESS_STATUS: read_value = {28'd0, ecc_address_held, parity_sticky, init_busy, init_done};
            ADDRESS_TIMING0: read_value = {9'd0, cfg_trfc, cfg_trc, cfg_tmrd, cfg_twtr, cfg_twr, cfg_tras, cfg_trp, cfg_trcd, cfg_cl};
            ADDRESS_TIMING1: read_value = {cfg_init_wait, cfg_trefi};
            ADDRESS_GATE: read_value = {16'd0, cfg_gate_offset};
            ADDRESS_EMRS: read_value = {19'd0, cfg_emrs};
            ADDRESS_ECC_CORRECTED: read_value = {16'd0, ecc_corrected};
            ADDRESS_ECC_UNCORRECTED: read_value = {16'd0, ecc_uncorrected};
            ADDRESS_ECC_ADDRESS: read_value = ecc_address;
            ADDRESS_STROBE_ERRORS: read_value = {16'd0, strobe_errors};
            default: read_value = 32'd0;
        endcase
    end

    wire read_data_clock;

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (command_valid),
        .test_enable (scan_enable),
        .gated_clk   (read_data_clock)
    );

    // No reset on the returned word, so a core reset racing the acknowledge
    // cannot change it while the reg side takes it.
    always @(posedge read_data_clock) begin
        read_data <= read_value;
    end

endmodule
