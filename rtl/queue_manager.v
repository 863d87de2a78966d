// Request queues of the four cores. Each rank has one queue SRAM holding the
// read and write queues of every core, 32 entries each at {core, write,
// index}. Port A takes one request per cycle from a round-robin arbiter over
// the cores, and port B refills the queues' head windows in order. Every
// cycle each (rank, core) pair registers a candidate for the scheduler from
// whichever of its two queues is order-ready.
module queue_manager #(
    parameter LOOKAHEAD = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    input  wire [3:0]   enqueue_valid,
    output wire [3:0]   enqueue_ready,
    input  wire [3:0]   enqueue_write,
    input  wire [7:0]   enqueue_rank,
    input  wire [7:0]   enqueue_bank,
    input  wire [51:0]  enqueue_row,
    input  wire [23:0]  enqueue_column,
    input  wire [15:0]  enqueue_id,

    input  wire [15:0]  bank_read_ok,
    input  wire [15:0]  bank_write_ok,
    input  wire [3:0]   rank_read_ok,
    input  wire [3:0]   rank_write_ok,
    input  wire [15:0]  reserve_valid,
    input  wire [31:0]  reserve_core,
    input  wire [15:0]  head_only,
    input  wire [63:0]  write_line_full,
    input  wire [15:0]  read_slot_free,

    input  wire         grant_valid,
    input  wire [1:0]   grant_rank,
    input  wire [1:0]   grant_core,
    input  wire         grant_write,
    input  wire [1:0]   grant_position,

    output reg  [15:0]  candidate_valid,
    output reg  [15:0]  candidate_write,
    output reg  [31:0]  candidate_bank,
    output reg  [207:0] candidate_row,
    output reg  [95:0]  candidate_column,
    output reg  [63:0]  candidate_id,
    output reg  [31:0]  candidate_slot,
    output reg  [31:0]  candidate_position,
    output reg  [15:0]  head_ready,
    output wire [15:0]  head_write,
    output reg  [31:0]  head_bank,
    output reg          parity_error
);

    genvar rank;
    genvar core;
    genvar queue;
    genvar bank;
    genvar pair;

    // Queue signals, queue = 8*rank + 2*core + write
    wire [191:0] accept_count;
    wire [191:0] refill_index;
    wire [191:0] dequeue_count;
    wire [31:0]  queue_full;
    wire [31:0]  refill_request;
    wire [31:0]  queue_accept;
    wire [31:0]  queue_refill;
    wire [31:0]  queue_append;
    wire [31:0]  order_ready;
    wire [31:0]  queue_valid;
    wire [63:0]  queue_bank;
    wire [415:0] queue_row;
    wire [191:0] queue_column;
    wire [127:0] queue_id;
    wire [63:0]  queue_slot;
    wire [63:0]  queue_position;
    wire [31:0]  queue_head_ready;
    wire [63:0]  queue_head_bank;

    wire [15:0]  enqueue_grant;
    wire [123:0] capture_entries;
    wire [7:0]   capture_slots;
    wire [3:0]   parity_bad;

    // Enqueue staging. Two requests of each core wait here beside the
    // arbiters, so that enqueue_ready comes straight from a flop and the
    // handshake does not make a round trip across the Q0/Q1 row.
    wire [3:0]  staged_valid;
    wire [3:0]  staged_write;
    wire [7:0]  staged_rank;
    wire [7:0]  staged_bank;
    wire [51:0] staged_row;
    wire [23:0] staged_column;
    wire [15:0] staged_id;

    // Request parity without the tag, shared by the four ranks
    wire [3:0] field_parity;

    generate
        for (core = 0; core < 4; core = core + 1) begin : g_core
            wire        stage_empty;
            wire        stage_full;
            wire [27:0] stage_head;
            wire        taken = enqueue_grant[core] | enqueue_grant[4+core] | enqueue_grant[8+core] | enqueue_grant[12+core];
            wire        stage_push = enqueue_valid[core] & ~stage_full;

            register_fifo #(
                .WIDTH       (28),
                .DEPTH       (2),
                .INDEX_WIDTH (1)
            ) u_stage (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_enable  (scan_enable),
                .entry_enable (stage_push),
                .entry_clock  (),
                .push         (stage_push),
                .push_data    ({enqueue_write[core], enqueue_rank[2*core +: 2], enqueue_bank[2*core +: 2],
                                enqueue_row[13*core +: 13], enqueue_column[6*core +: 6], enqueue_id[4*core +: 4]}),
                .pop          (taken),
                .head         (stage_head),
                .empty        (stage_empty),
                .full         (stage_full)
            );

            assign enqueue_ready[core] = ~stage_full;
            assign staged_valid[core] = ~stage_empty;
            assign {staged_write[core], staged_rank[2*core +: 2], staged_bank[2*core +: 2],
                    staged_row[13*core +: 13], staged_column[6*core +: 6], staged_id[4*core +: 4]} = stage_head;
            assign field_parity[core] = ^{staged_row[13*core +: 13], staged_bank[2*core +: 2], staged_column[6*core +: 6], staged_id[4*core +: 4]};
        end
    endgenerate

    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank
            localparam [1:0] RANK = rank;

            // Enqueue arbiter
            wire [3:0] request;
            wire [3:0] grant;

            for (core = 0; core < 4; core = core + 1) begin : g_request
                localparam [1:0] CORE = core;
                wire [2:0] write_queue = {CORE, staged_write[core]};

                assign request[core] = staged_valid[core] & (staged_rank[2*core +: 2] == RANK) & ~queue_full[8*rank + write_queue];
                assign queue_accept[8*rank + 2*core] = grant[core] & ~staged_write[core];
                assign queue_accept[8*rank + 2*core + 1] = grant[core] & staged_write[core];
            end

            round_robin u_enqueue_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .grant   (grant)
            );

            assign enqueue_grant[4*rank +: 4] = grant;

            // Entry of the granted core; its tag is the other direction's accept count
            reg [31:0] write_entry;
            reg [7:0]  write_address;
            reg [5:0]  tag;
            reg [4:0]  index;
            integer c;

            always @(*) begin
                write_entry = 32'd0;
                write_address = 8'd0;
                for (c = 0; c < 4; c = c + 1) begin
                    tag = staged_write[c] ? accept_count[6*(8*rank + 2*c) +: 6] : accept_count[6*(8*rank + 2*c + 1) +: 6];
                    index = staged_write[c] ? accept_count[6*(8*rank + 2*c + 1) +: 5] : accept_count[6*(8*rank + 2*c) +: 5];
                    if (grant[c]) begin
                        write_entry[31:7] = {staged_row[13*c +: 13], staged_bank[2*c +: 2], staged_column[6*c +: 6], staged_id[4*c +: 4]};
                        write_entry[6:0] = {tag, field_parity[c] ^ (^tag)};
                        write_address = {c[1:0], staged_write[c], index};
                    end
                end
            end

            // Refill: lowest-numbered queue that has room and stored entries
            wire [7:0] rank_request = refill_request[8*rank +: 8];
            wire [7:0] refill_pick = rank_request & (~rank_request + 8'd1);
            wire [2:0] refill_queue;

            assign refill_queue[2] = |refill_pick[7:4];
            assign refill_queue[1] = |{refill_pick[7:6], refill_pick[3:2]};
            assign refill_queue[0] = |{refill_pick[7], refill_pick[5], refill_pick[3], refill_pick[1]};
            wire       refill = |rank_request;
            wire [4:0] refill_position = refill_index[6*(8*rank + refill_queue) +: 5];

            assign queue_refill[8*rank +: 8] = refill_pick;

            wire [31:0] read_data;

            sram_2p_256x32 u_sram (
                .clk        (clk),
                .a_enable   (|grant),
                .a_write    (1'b1),
                .a_address  (write_address),
                .a_data_in  (write_entry),
                .a_data_out (),
                .b_enable   (refill),
                .b_write    (1'b0),
                .b_address  ({refill_queue, refill_position}),
                .b_data_in  (32'd0),
                .b_data_out (read_data)
            );

            // Refill pipeline: read, capture beside the pins, append to the window
            reg        issue_valid;
            reg [2:0]  issue_queue;
            reg [1:0]  issue_slot;
            reg        capture_valid;
            reg [2:0]  capture_queue;
            reg [1:0]  capture_slot;
            reg [31:0] capture_entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    issue_valid <= 1'b0;
                    issue_queue <= 3'd0;
                    issue_slot <= 2'd0;
                    capture_valid <= 1'b0;
                    capture_queue <= 3'd0;
                    capture_slot <= 2'd0;
                    capture_entry <= 32'd0;
                end else begin
                    issue_valid <= refill;
                    issue_queue <= refill_queue;
                    issue_slot <= refill_position[1:0];
                    capture_valid <= issue_valid;
                    capture_queue <= issue_queue;
                    capture_slot <= issue_slot;
                    capture_entry <= read_data;
                end
            end

            assign queue_append[8*rank +: 8] = {8{capture_valid}} & (8'd1 << capture_queue);
            assign capture_entries[31*rank +: 31] = capture_entry[31:1];
            assign capture_slots[2*rank +: 2] = capture_slot;
            assign parity_bad[rank] = capture_valid & (^capture_entry);
        end
    endgenerate

    // Head windows
    generate
        for (queue = 0; queue < 32; queue = queue + 1) begin : g_queue
            localparam integer RANK = queue / 8;
            localparam integer CORE = (queue / 2) % 4;
            localparam integer WRITE = queue % 2;
            localparam [1:0] RANK_ID = RANK[1:0];
            localparam [1:0] CORE_ID = CORE[1:0];
            localparam [0:0] WRITE_ID = WRITE[0:0];

            wire [3:0] bank_ok = WRITE_ID ? bank_write_ok[4*RANK +: 4] : bank_read_ok[4*RANK +: 4];
            wire [3:0] bank_ready;
            wire [3:0] line_ready = WRITE_ID ? write_line_full[16*CORE + 4*RANK +: 4] : {3'd0, read_slot_free[4*CORE + RANK]};

            // a bank reserved by another core is not ready
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                assign bank_ready[bank] = bank_ok[bank] & ~(reserve_valid[4*RANK + bank] & (reserve_core[2*(4*RANK + bank) +: 2] != CORE_ID));
            end

            queue_window #(
                .LOOKAHEAD (LOOKAHEAD),
                .WRITE     (WRITE)
            ) u_window (
                .clk                 (clk),
                .rst_n               (rst_n),
                .scan_enable         (scan_enable),
                .accept              (queue_accept[queue]),
                .accept_count        (accept_count[6*queue +: 6]),
                .full                (queue_full[queue]),
                .refill_issue        (queue_refill[queue]),
                .refill_index        (refill_index[6*queue +: 6]),
                .refill_request      (refill_request[queue]),
                .append              (queue_append[queue]),
                .append_entry        (capture_entries[31*RANK +: 31]),
                .append_slot         (capture_slots[2*RANK +: 2]),
                .remove              (grant_valid & (grant_rank == RANK_ID) & (grant_core == CORE_ID) & (grant_write == WRITE_ID)),
                .remove_position     (grant_position),
                .dequeue_count       (dequeue_count[6*queue +: 6]),
                .other_dequeue_count (dequeue_count[6*(queue ^ 1) +: 6]),
                .bank_ready          (bank_ready),
                .line_ready          (line_ready),
                .rank_ready          (WRITE_ID ? rank_write_ok[RANK] : rank_read_ok[RANK]),
                .head_only           (head_only[4*RANK + CORE]),
                .order_ready         (order_ready[queue]),
                .candidate_valid     (queue_valid[queue]),
                .candidate_bank      (queue_bank[2*queue +: 2]),
                .candidate_row       (queue_row[13*queue +: 13]),
                .candidate_column    (queue_column[6*queue +: 6]),
                .candidate_id        (queue_id[4*queue +: 4]),
                .candidate_slot      (queue_slot[2*queue +: 2]),
                .candidate_position  (queue_position[2*queue +: 2]),
                .head_ready          (queue_head_ready[queue]),
                .head_bank           (queue_head_bank[2*queue +: 2])
            );
        end
    endgenerate

    // Pair candidates: at most one of the two queues is order-ready
    wire [15:0]  pair_valid;
    wire [15:0]  pair_write;
    wire [31:0]  pair_bank;
    wire [207:0] pair_row;
    wire [95:0]  pair_column;
    wire [63:0]  pair_id;
    wire [31:0]  pair_slot;
    wire [31:0]  pair_position;
    wire [15:0]  pair_head_ready;
    wire [31:0]  pair_head_bank;

    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            localparam [3:0] PAIR = pair;

            wire [4:0] side = {PAIR, order_ready[2*pair + 1]};

            assign pair_valid[pair] = queue_valid[side];
            assign pair_write[pair] = order_ready[2*pair + 1];
            assign pair_bank[2*pair +: 2] = queue_bank[2*side +: 2];
            assign pair_row[13*pair +: 13] = queue_row[13*side +: 13];
            assign pair_column[6*pair +: 6] = queue_column[6*side +: 6];
            assign pair_id[4*pair +: 4] = queue_id[4*side +: 4];
            assign pair_slot[2*pair +: 2] = queue_slot[2*side +: 2];
            assign pair_position[2*pair +: 2] = queue_position[2*side +: 2];
            assign pair_head_ready[pair] = queue_head_ready[side];
            assign pair_head_bank[2*pair +: 2] = queue_head_bank[2*side +: 2];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 16'd0;
            candidate_write <= 16'd0;
            candidate_bank <= 32'd0;
            candidate_row <= 208'd0;
            candidate_column <= 96'd0;
            candidate_id <= 64'd0;
            candidate_slot <= 32'd0;
            candidate_position <= 32'd0;
            head_ready <= 16'd0;
            head_bank <= 32'd0;
        end else begin
            candidate_valid <= pair_valid;
            candidate_write <= pair_write;
            candidate_bank <= pair_bank;
            candidate_row <= pair_row;
            candidate_column <= pair_column;
            candidate_id <= pair_id;
            candidate_slot <= pair_slot;
            candidate_position <= pair_position;
            head_ready <= pair_head_ready;
            head_bank <= pair_head_bank;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_error <= 1'b0;
        end else begin
            parity_error <= |parity_bad;
        end
    end

    // the head comes from the write queue exactly when the candidate does
    assign head_write = candidate_write;

endmodule
