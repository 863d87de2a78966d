// One byte lane of the DRAM data bus.
// A write burst runs from write_start: a step counter puts each beat of the
// encoder's beat pairs on dq_out for two cycles and toggles dqs_out one cycle
// later, so every strobe edge sits in the middle of its beat. On a read, the
// gated strobe captures the rising byte and writes each beat pair into a
// four-entry FIFO on the falling edge. The gate closes itself on the fourth
// falling edge, and the Gray write pointer crosses into clk for the core side.
module ddr_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        write_start,
    input  wire [15:0] write_pair,
    output reg  [7:0]  dq_out,
    output reg         dm_out,
    output wire        dq_oe,
    output reg         dqs_out,
    output wire        dqs_oe,
    input  wire        dqs_in,
    input  wire [7:0]  dq_in,
    input  wire        gate_open,
    output wire [15:0] fifo_data,
    output wire [2:0]  fifo_count,
    input  wire        fifo_pop,
    input  wire        fifo_flush
);

    function [2:0] gray_to_binary;
        input [2:0] gray;
        begin
            gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

    // Write step counter
    // Step n is cycle P-2+n, where P is the first cycle of beat 0. Every output
    // below is registered, so it decodes the step of the cycle before it shows.
    reg [4:0] write_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_step <= 5'd0;
        end else if (write_start) begin
            write_step <= 5'd1;
        end else if (write_step == 5'd17) begin
            write_step <= 5'd0;
        end else if (write_step != 5'd0) begin
            write_step <= write_step + 5'd1;
        end
    end

    wire write_busy = (write_step != 5'd0);
    wire data_window = write_busy & (write_step != 5'd17);
    wire beat_load = write_step[0] & ~write_step[4];
    wire strobe_high = write_step[1] & ~write_step[4];

    // Write outputs
    reg dq_oe_reg;
    reg dqs_oe_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dqs_oe_reg <= 1'b0;
            dq_oe_reg <= 1'b0;
            dm_out <= 1'b1;
            dqs_out <= 1'b0;
        end else begin
            dqs_oe_reg <= write_start | write_busy;
            dq_oe_reg <= data_window;
            dm_out <= ~data_window;
            dqs_out <= strobe_high;
        end
    end

    // The encoder holds each pair for four cycles, so both beats come straight from it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dq_out <= 8'd0;
        end else if (beat_load) begin
            dq_out <= write_step[1] ? write_pair[15:8] : write_pair[7:0];
        end
    end

    // Pads stay off in shift
    assign dq_oe = dq_oe_reg & ~scan_mode;
    assign dqs_oe = dqs_oe_reg & ~scan_mode;

    // Read gate
    reg  [2:0] fall_count;
    wire       gate_enable = gate_open & ~fall_count[2];
    wire       gated_strobe;

    clock_gate u_read_gate (
        .clk         (dqs_in),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_strobe)
    );

    // IHP has no falling-edge flop, so the falling-edge registers run on this copy
    wire strobe_inverted = ~gated_strobe;

    // Fall counter
    // Held cleared while the gate is closed, so every falling edge that
    // passes an open gate is counted, from the first cycle of the opening on;
    // this also clears a counter that came up at random. The strobe is low in
    // its preamble when the gate opens and the clear is released. scan_mode
    // keeps the clear off in shift.
    wire fall_clear_n = rst_n & (gate_open | scan_mode);

    always @(posedge strobe_inverted or negedge fall_clear_n) begin
        if (!fall_clear_n) begin
            fall_count <= 3'd0;
        end else begin
            fall_count <= fall_count + 3'd1;
        end
    end

    // Rising-edge capture
    reg [7:0] rise_data;

    always @(posedge gated_strobe or negedge rst_n) begin
        if (!rst_n) begin
            rise_data <= 8'd0;
        end else begin
            rise_data <= dq_in;
        end
    end

    // FIFO write pointer
    reg  [2:0] write_pointer;
    wire [2:0] write_index = gray_to_binary(write_pointer);
    wire [2:0] write_index_next = write_index + 3'd1;

    always @(posedge strobe_inverted or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
        end else begin
            write_pointer <= write_index_next ^ {1'b0, write_index_next[2:1]};
        end
    end

    // FIFO entries, written on the falling edge
    wire [63:0] entries;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            reg [15:0] beat_pair;

            always @(posedge strobe_inverted or negedge rst_n) begin
                if (!rst_n) begin
                    beat_pair <= 16'd0;
                end else if (write_index[1:0] == entry) begin
                    beat_pair <= {dq_in, rise_data};
                end
            end

            assign entries[16*entry +: 16] = beat_pair;
        end
    endgenerate

    // Core side
    wire [2:0] write_pointer_synced;

    sync_gray #(
        .WIDTH (3)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_pointer),
        .q     (write_pointer_synced)
    );

    wire [2:0] write_index_synced = gray_to_binary(write_pointer_synced);
    reg  [2:0] read_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 3'd0;
        end else if (fifo_flush) begin
            read_index <= write_index_synced;
        end else if (fifo_pop) begin
            read_index <= read_index + 3'd1;
        end
    end

    assign fifo_count = write_index_synced - read_index;
    assign fifo_data = entries[16*read_index[1:0] +: 16];

endmodule
