// Read gate timing and the core-side read of the five lane FIFOs.
// Each read burst gets a timer from read_start that opens the lane gates from
// G+offset to G+offset+17 and ends at G+offset+22, when the burst's time is up.
// Words are taken when all five FIFOs hold an entry, four per burst. At
// time-up a burst that is still short, or a lane that holds an entry more,
// flushes every FIFO; the missing words of a short burst go out as zero
// fillers with the error flags set.
module read_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] cfg_gate_offset,
    input  wire        read_start,
    input  wire [1:0]  read_rank,
    output wire [4:0]  gate_open,
    input  wire [79:0] fifo_data,
    input  wire [14:0] fifo_count,
    output wire [4:0]  fifo_pop,
    output wire [4:0]  fifo_flush,
    output reg         pair_valid,
    output reg  [79:0] pair,
    output reg         pair_error,
    output reg         pair_last,
    output reg         line_error,
    output reg         strobe_error
);

    // Burst timers
    // Two bursts can overlap, and the two timers take them in turn. A timer
    // loads offset+22 and counts down to 1, the time-up cycle. The gate is open
    // while the timer reads 6 to 23. An offset of 0 opens the gate one cycle
    // late, since read_start itself arrives at G.
    wire [3:0] start_offset = cfg_gate_offset[4*read_rank +: 4];
    wire [5:0] start_time = {2'b00, start_offset} + 6'd22;

    reg         start_timer;
    wire [11:0] timers;
    wire [1:0]  timer_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_timer <= 1'b0;
        end else if (read_start) begin
            start_timer <= ~start_timer;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_timer
            reg  [5:0] count;
            wire [5:0] count_next;

            assign count_next = (read_start && start_timer == index) ? start_time :
                                (count != 6'd0) ? count - 6'd1 : 6'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 6'd0;
                end else begin
                    count <= count_next;
                end
            end

            assign timers[6*index +: 6] = count;
            assign timer_open[index] = (count_next >= 6'd6) && (count_next <= 6'd23);
        end
    endgenerate

    // Gate to the lanes
    reg gate_open_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_open_reg <= 1'b0;
        end else begin
            gate_open_reg <= |timer_open;
        end
    end

    assign gate_open = {5{gate_open_reg}};

    // Burst in progress
    reg       current_timer;
    reg [2:0] word_count;
    reg       filling;

    wire [5:0] current_count = current_timer ? timers[11:6] : timers[5:0];
    wire       time_up = (current_count == 6'd1);
    wire       collecting = (current_count > 6'd1);
    wire       idle = (timers == 12'd0);
    wire       words_missing = (word_count != 3'd4);
    wire       last_word = (word_count == 3'd3);

    // Lane state
    wire [4:0] lane_ready;
    wire [63:0] lane_beats;

    generate
        for (index = 0; index < 5; index = index + 1) begin : g_lane_ready
            assign lane_ready[index] = (fifo_count[3*index +: 3] != 3'd0);
        end
        for (index = 0; index < 4; index = index + 1) begin : g_lane_beats
            assign lane_beats[8*index +: 8] = fifo_data[16*index +: 8];
            assign lane_beats[32 + 8*index +: 8] = fifo_data[16*index + 8 +: 8];
        end
    endgenerate

    // Word take, filler and realignment
    // The flush is combinational because the next burst's first entry can be
    // synchronized in the cycle after time-up and must survive.
    wire take = collecting & (&lane_ready) & words_missing & ~filling;
    wire fill = filling | (time_up & words_missing);
    wire realign = time_up & words_missing;
    wire finish = (time_up & ~words_missing) | (fill & last_word);

    // A lane that still holds an entry at time-up got an extra strobe edge,
    // and we flush it so the next burst starts from an empty FIFO. The next
    // burst's first entry is synchronized after time-up at the earliest.
    wire leftover = time_up & (|lane_ready);

    // A gate latch that powers up open can pass one strobe edge before any
    // burst. We flush while no burst is in flight, which keeps such an entry
    // from shifting the later bursts of that lane.
    assign fifo_pop = {5{take}};
    assign fifo_flush = {5{realign | leftover | idle}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_timer <= 1'b0;
            word_count <= 3'd0;
            filling <= 1'b0;
        end else begin
            filling <= fill & ~last_word;
            if (finish) begin
                current_timer <= ~current_timer;
                word_count <= 3'd0;
            end else if (take | fill) begin
                word_count <= word_count + 3'd1;
            end
        end
    end

    // Beat pair to the decoder, zero for a filler
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair <= 80'd0;
            pair_error <= 1'b0;
            pair_last <= 1'b0;
            line_error <= 1'b0;
            strobe_error <= 1'b0;
        end else begin
            pair_valid <= take | fill;
            pair <= {80{take}} & {fifo_data[79:64], lane_beats};
            pair_error <= fill;
            pair_last <= (take | fill) & last_word;
            line_error <= fill & last_word;
            strobe_error <= realign;
        end
    end

endmodule
