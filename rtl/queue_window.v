// Head window of one queue (core, rank, direction). The oldest LOOKAHEAD
// entries of the queue sit in flops, position 0 oldest. A granted entry is
// removed and the younger ones close up, while refills from the SRAM enter
// at the top and move down. The queue offers the oldest entry that has the
// head's order tag, a ready bank and line, and no older entry to the same bank.
module queue_window #(
    parameter LOOKAHEAD = 2,
    parameter WRITE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        accept,
    output reg  [5:0]  accept_count,
    output wire        full,
    input  wire        refill_issue,
    output reg  [5:0]  refill_index,
    output wire        refill_request,
    input  wire        append,
    input  wire [30:0] append_entry,
    input  wire [1:0]  append_slot,
    input  wire        remove,
    input  wire [1:0]  remove_position,
    output reg  [5:0]  dequeue_count,
    input  wire [5:0]  other_dequeue_count,

    input  wire [3:0]  bank_ready,
    input  wire [3:0]  line_ready,
    input  wire        rank_ready,
    input  wire        head_only,

    output wire        order_ready,
    output wire        candidate_valid,
    output wire [1:0]  candidate_bank,
    output wire [12:0] candidate_row,
    output wire [5:0]  candidate_column,
    output wire [3:0]  candidate_id,
    output wire [1:0]  candidate_slot,
    output reg  [1:0]  candidate_position,
    output wire        head_ready,
    output wire [1:0]  head_bank
);

    // Entry: row [30:18], bank [17:16], column [15:10], id [9:6], tag [5:0]
    localparam [2:0] WINDOW_SIZE = LOOKAHEAD[2:0];

    // Counters: the SRAM holds accept_count - refill_index entries (0 to 32),
    // the window and its refills in flight refill_index - dequeue_count
    wire       same_index = accept_count[4:0] == refill_index[4:0];
    wire       lap = accept_count[5] ^ refill_index[5];
    wire [2:0] in_window = refill_index[2:0] - dequeue_count[2:0];

    assign full = same_index & lap;
    assign refill_request = (~same_index | lap) & (in_window < WINDOW_SIZE);

    wire counters_clock;

    clock_gate u_gate_counters (
        .clk         (clk),
        .enable      (accept | refill_issue | remove),
        .test_enable (scan_enable),
        .gated_clk   (counters_clock)
    );

    always @(posedge counters_clock or negedge rst_n) begin
        if (!rst_n) begin
            accept_count <= 6'd0;
            refill_index <= 6'd0;
            dequeue_count <= 6'd0;
        end else begin
            if (accept) begin
                accept_count <= accept_count + 6'd1;
            end
            if (refill_issue) begin
                refill_index <= refill_index + 6'd1;
            end
            if (remove) begin
                dequeue_count <= dequeue_count + 6'd1;
            end
        end
    end

    // Window positions, with the refill data as one more position on top. A
    // position takes the entry above it when it or any lower position is free,
    // so the entries close up after a grant and a refill moves in from the top.
    wire [31*(LOOKAHEAD+1)-1:0] entries;
    wire [2*(LOOKAHEAD+1)-1:0]  slots;
    wire [LOOKAHEAD:0]          valids;
    wire [LOOKAHEAD:0]          removed;
    wire [LOOKAHEAD-1:0]        move;

    assign entries[31*LOOKAHEAD +: 31] = append_entry;
    assign slots[2*LOOKAHEAD +: 2] = append_slot;
    assign valids[LOOKAHEAD] = append;
    assign removed[LOOKAHEAD] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < LOOKAHEAD; i = i + 1) begin : g_position
            localparam [1:0] POSITION = i;

            assign removed[i] = remove & (remove_position == POSITION);

            wire hole = ~valids[i] | removed[i];

            if (i == 0) begin : g_bottom
                assign move[i] = hole;
            end else begin : g_upper
                assign move[i] = move[i-1] | hole;
            end

            reg        valid;
            reg [30:0] entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else if (move[i]) begin
                    valid <= valids[i+1] & ~removed[i+1];
                end
            end

            // Entry and slot are read only while valid is set, so they load
            // only when a valid entry moves in. For the top position that is
            // move & append.
            wire entry_load = move[i] & valids[i+1] & ~removed[i+1];
            wire entry_clock;

            clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (scan_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 31'd0;
                end else begin
                    entry <= entries[31*(i+1) +: 31];
                end
            end

            assign valids[i] = valid;
            assign entries[31*i +: 31] = entry;

            if (WRITE != 0) begin : g_slot
                reg [1:0] slot;

                always @(posedge entry_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        slot <= 2'd0;
                    end else begin
                        slot <= slots[2*(i+1) +: 2];
                    end
                end

                assign slots[2*i +: 2] = slot;
            end else begin : g_no_slot
                assign slots[2*i +: 2] = 2'd0;
            end
        end
    endgenerate

    // Order-ready head and its line
    wire [5:0] head_tag = entries[5:0];
    wire [1:0] head_slot = slots[1:0];

    assign order_ready = valids[0] & (head_tag == other_dequeue_count);
    assign head_bank = entries[17:16];

    // Read queues have one line flag for the whole queue
    wire head_line = (WRITE != 0) ? line_ready[head_slot] : line_ready[0];

    assign head_ready = order_ready & head_line;

    // Eligible positions. An entry still moving down over a free position is
    // not offered, so an offered position holds until the grant. A write also
    // waits behind an older entry of its line slot, because after out-of-order
    // grants the window can hold a write and the one four places before it,
    // whose data still fill the slot.
    reg [LOOKAHEAD-1:0] eligible;
    reg                 older_conflict;
    integer k;
    integer j;

    always @(*) begin
        for (k = 0; k < LOOKAHEAD; k = k + 1) begin
            older_conflict = 1'b0;
            for (j = 0; j < k; j = j + 1) begin
                older_conflict = older_conflict | ~valids[j];
                older_conflict = older_conflict | (entries[31*j+16 +: 2] == entries[31*k+16 +: 2]);
                older_conflict = older_conflict | ((WRITE != 0) & (slots[2*j +: 2] == slots[2*k +: 2]));
            end
            eligible[k] = valids[k] & ~older_conflict & (entries[31*k +: 6] == head_tag);
            eligible[k] = eligible[k] & bank_ready[entries[31*k+16 +: 2]];
            eligible[k] = eligible[k] & ((WRITE != 0) ? line_ready[slots[2*k +: 2]] : line_ready[0]);
            eligible[k] = eligible[k] & ((k == 0) | ~head_only);
        end
    end

    always @(*) begin
        candidate_position = 2'd0;
        for (k = LOOKAHEAD - 1; k >= 0; k = k - 1) begin
            if (eligible[k]) begin
                candidate_position = k[1:0];
            end
        end
    end

    wire [24:0] candidate_entry = entries[31*candidate_position + 6 +: 25];

    assign candidate_valid = order_ready & rank_ready & (|eligible);
    assign candidate_row = candidate_entry[24:12];
    assign candidate_bank = candidate_entry[11:10];
    assign candidate_column = candidate_entry[9:4];
    assign candidate_id = candidate_entry[3:0];
    assign candidate_slot = slots[2*candidate_position +: 2];

endmodule
