// DRAM clock, command register, init sequence and burst timeline. The tCK
// phase counter divides clk_core by four, and the command register loads only
// on the edge that starts phase 2, so the DRAM samples it on the next ck_out
// rising edge. After a grant we count tCK with a short shift register to place
// the ACTIVATE, the READ or WRITE and the starts of the line-store readout and
// of the lanes.

module ddr_command (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire [1:0]  cfg_cl,
    input  wire [1:0]  cfg_trcd,
    input  wire [1:0]  cfg_trp,
    input  wire [3:0]  cfg_trfc,
    input  wire [1:0]  cfg_tmrd,
    input  wire [15:0] cfg_init_wait,
    input  wire [12:0] cfg_emrs,
    input  wire        init_start,
    output reg         init_done,
    output wire        init_busy,
    output reg  [1:0]  phase,
    input  wire        grant_valid,
    input  wire [1:0]  grant_rank,
    input  wire [1:0]  grant_core,
    input  wire        grant_write,
    input  wire [1:0]  grant_bank,
    input  wire [12:0] grant_row,
    input  wire [5:0]  grant_column,
    input  wire [1:0]  grant_slot,
    input  wire        refresh_grant_valid,
    input  wire [1:0]  refresh_grant_rank,
    output reg         ck_out,
    output reg  [3:0]  ddr_cke,
    output reg  [3:0]  ddr_cs_n,
    output reg         ddr_ras_n,
    output reg         ddr_cas_n,
    output reg         ddr_we_n,
    output reg  [1:0]  ddr_ba,
    output reg  [12:0] ddr_addr,
    output reg         write_line_go,
    output wire [1:0]  write_line_core,
    output wire [1:0]  write_line_rank,
    output wire [1:0]  write_line_slot,
    output reg         lane_write_start,
    output reg         lane_read_start,
    output wire [1:0]  lane_read_rank
);

    localparam [2:0] INIT_IDLE = 3'd0;
    localparam [2:0] INIT_CLOCK_ENABLE = 3'd1;
    localparam [2:0] INIT_PRECHARGE = 3'd2;
    localparam [2:0] INIT_REFRESH_FIRST = 3'd3;
    localparam [2:0] INIT_REFRESH_SECOND = 3'd4;
    localparam [2:0] INIT_MODE = 3'd5;
    localparam [2:0] INIT_EXTENDED_MODE = 3'd6;
    localparam [2:0] INIT_FINISH = 3'd7;

    // Phase and DRAM clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd2;
            ck_out <= 1'b0;
        end else begin
            phase <= phase + 2'd1;
            ck_out <= (phase == 2'd3) || (phase == 2'd0);
        end
    end

    wire load_edge = (phase == 2'd1);

    // Init sequence. Each step is followed by its programmed number of NOP
    // tCKs before the next one, counted on the command load edges.
    reg [2:0]  init_step;
    reg [15:0] init_timer;

    wire init_fire = load_edge && (init_step != INIT_IDLE) && (init_timer == 16'd0);

    reg [15:0] init_spacing;

    always @(*) begin
        case (init_step)
            INIT_CLOCK_ENABLE:   init_spacing = cfg_init_wait;
            INIT_PRECHARGE:      init_spacing = {14'd0, cfg_trp};
            INIT_REFRESH_FIRST:  init_spacing = {12'd0, cfg_trfc};
            INIT_REFRESH_SECOND: init_spacing = {12'd0, cfg_trfc};
            INIT_MODE:           init_spacing = {14'd0, cfg_tmrd};
            INIT_EXTENDED_MODE:  init_spacing = {14'd0, cfg_tmrd};
            default:             init_spacing = 16'd0;
        endcase
    end

    // init_fire implies the second term, so the gate needs no timer compare
    wire init_load = init_start || (load_edge && (init_step != INIT_IDLE));
    wire init_clock;

    clock_gate u_gate_init (
        .clk         (clk),
        .enable      (init_load),
        .test_enable (scan_enable),
        .gated_clk   (init_clock)
    );

    always @(posedge init_clock or negedge rst_n) begin
        if (!rst_n) begin
            init_step <= INIT_IDLE;
            init_timer <= 16'd0;
            init_done <= 1'b0;
        end else if (init_start) begin
            init_step <= INIT_CLOCK_ENABLE;
        end else if (init_fire) begin
            init_step <= init_step + 3'd1;
            init_timer <= init_spacing;
            if (init_step == INIT_FINISH)
                init_done <= 1'b1;
        end else if (load_edge && (init_step != INIT_IDLE)) begin
            init_timer <= init_timer - 16'd1;
        end
    end

    assign init_busy = (init_step != INIT_IDLE);

    // Burst timeline. burst_age[k] is set at the load edge k tCK after the
    // grant, where a command lands in bus tCK D+k, and the grant itself
    // stands for k = 0.
    reg [4:1] burst_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            burst_age <= 4'd0;
        else if (load_edge)
            burst_age <= {burst_age[3:1], grant_valid};
    end

    wire [3:0] burst_slot = {burst_age[3:1], grant_valid};
    wire [1:0] activate_offset = grant_write ? (2'd3 - cfg_trcd) : (2'd0 - cfg_cl - cfg_trcd);
    wire [1:0] access_offset = grant_write ? 2'd3 : (2'd0 - cfg_cl);
    wire activate_now = burst_slot[activate_offset];
    wire access_now = burst_slot[access_offset];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_line_go <= 1'b0;
            lane_write_start <= 1'b0;
            lane_read_start <= 1'b0;
        end else begin
            write_line_go <= (phase == 2'd0) && burst_age[3] && grant_write;
            lane_write_start <= (phase == 2'd0) && burst_age[4] && grant_write;
            lane_read_start <= (phase == 2'd3) && burst_age[4] && !grant_write;
        end
    end

    assign write_line_core = grant_core;
    assign write_line_rank = grant_rank;
    assign write_line_slot = grant_slot;
    assign lane_read_rank = grant_rank;

    // Command register. A NOP leaves BA and A at their last value.
    wire [1:0] command_rank = refresh_grant_valid ? refresh_grant_rank : grant_rank;
    wire [3:0] rank_select_n = ~(4'b0001 << command_rank);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ddr_cke <= 4'b0000;
            ddr_cs_n <= 4'b1111;
            ddr_ras_n <= 1'b1;
            ddr_cas_n <= 1'b1;
            ddr_we_n <= 1'b1;
            ddr_ba <= 2'b00;
            ddr_addr <= 13'd0;
        end else if (load_edge) begin
            ddr_cs_n <= 4'b1111;
            ddr_ras_n <= 1'b1;
            ddr_cas_n <= 1'b1;
            ddr_we_n <= 1'b1;
            if (init_fire) begin
                case (init_step)
                    INIT_CLOCK_ENABLE: begin
                        ddr_cke <= 4'b1111;
                    end
                    INIT_PRECHARGE: begin
                        ddr_cs_n <= 4'b0000;
                        ddr_ras_n <= 1'b0;
                        ddr_we_n <= 1'b0;
                        ddr_addr <= 13'h0400;
                    end
                    INIT_REFRESH_FIRST, INIT_REFRESH_SECOND: begin
                        ddr_cs_n <= 4'b0000;
                        ddr_ras_n <= 1'b0;
                        ddr_cas_n <= 1'b0;
                    end
                    INIT_MODE: begin
                        ddr_cs_n <= 4'b0000;
                        ddr_ras_n <= 1'b0;
                        ddr_cas_n <= 1'b0;
                        ddr_we_n <= 1'b0;
                        ddr_ba <= 2'b00;
                        ddr_addr <= {7'd0, cfg_cl, 4'b0011};
                    end
                    INIT_EXTENDED_MODE: begin
                        ddr_cs_n <= 4'b0000;
                        ddr_ras_n <= 1'b0;
                        ddr_cas_n <= 1'b0;
                        ddr_we_n <= 1'b0;
                        ddr_ba <= 2'b10;
                        ddr_addr <= cfg_emrs;
                    end
                    default: ;
                endcase
            end else if (refresh_grant_valid) begin
                ddr_cs_n <= rank_select_n;
                ddr_ras_n <= 1'b0;
                ddr_cas_n <= 1'b0;
            end else if (activate_now) begin
                ddr_cs_n <= rank_select_n;
                ddr_ras_n <= 1'b0;
                ddr_ba <= grant_bank;
                ddr_addr <= grant_row;
            end else if (access_now) begin
                ddr_cs_n <= rank_select_n;
                ddr_cas_n <= 1'b0;
                ddr_we_n <= !grant_write;
                ddr_ba <= grant_bank;
                ddr_addr <= {2'b00, 1'b1, 1'b0, grant_column, 3'b000};
            end
        end
    end

endmodule
