// Requestor port of one core. Requests pass through a two-entry skid buffer
// and write words through a data register, so the ready outputs are flops.
// A write gets its line slot when the queue accepts it, and its words go to
// the line store in order, the first only once that slot is free. Read words
// reach the output register through a three-word queue that the line store
// fills only against credits.
module port_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        req_valid,
    output reg         req_ready,
    input  wire        req_write,
    input  wire [31:0] req_addr,
    input  wire [3:0]  req_id,
    input  wire        wr_valid,
    output reg         wr_ready,
    input  wire [63:0] wr_data,
    output reg         rd_valid,
    input  wire        rd_ready,
    output reg  [63:0] rd_data,
    output reg  [3:0]  rd_id,
    output reg         rd_last,
    output reg         rd_error,

    output wire        enqueue_valid,
    input  wire        enqueue_ready,
    output wire        enqueue_write,
    output wire [1:0]  enqueue_rank,
    output wire [1:0]  enqueue_bank,
    output wire [12:0] enqueue_row,
    output wire [5:0]  enqueue_column,
    output wire [3:0]  enqueue_id,

    output wire        data_valid,
    input  wire        data_ready,
    output wire [63:0] data_word,
    output wire [1:0]  data_rank,
    output wire [1:0]  data_slot,
    output wire [1:0]  data_index,
    input  wire [15:0] write_slot_free,

    input  wire        return_valid,
    input  wire [63:0] return_data,
    input  wire [3:0]  return_id,
    input  wire        return_last,
    input  wire        return_error,
    output reg         return_pop,
    output wire        return_idle
);

    // Request skid buffer
    wire [27:0] request_in = {req_write, req_id, req_addr[27:5]};
    wire        request_take = req_valid & req_ready;
    wire        request_leave = enqueue_valid & enqueue_ready;

    reg  [27:0] request_head;
    reg         request_head_valid;
    reg  [27:0] request_spare;
    reg         request_spare_valid;

    wire request_head_open = request_leave | ~request_head_valid;
    wire request_head_valid_next = request_head_open ? (request_spare_valid | request_take) : 1'b1;
    wire request_spare_valid_next = request_head_open ? (request_spare_valid & request_take) : (request_spare_valid | request_take);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_head <= 28'd0;
            request_head_valid <= 1'b0;
            request_spare <= 28'd0;
            request_spare_valid <= 1'b0;
        end else begin
            request_head_valid <= request_head_valid_next;
            request_spare_valid <= request_spare_valid_next;
            if (request_head_open) begin
                request_head <= request_spare_valid ? request_spare : request_in;
            end
            if (request_take) begin
                request_spare <= request_in;
            end
        end
    end

    assign enqueue_write = request_head[27];
    assign enqueue_id = request_head[26:23];
    assign enqueue_row = request_head[22:10];
    assign enqueue_column = request_head[9:4];
    assign enqueue_bank = request_head[3:2];
    assign enqueue_rank = request_head[1:0];

    // Writes taken at the pins whose four words have not all arrived
    reg  [3:0] unfinished_writes;
    reg  [1:0] receive_index;

    wire word_take = wr_valid & wr_ready;
    wire word_take_last = word_take & (receive_index == 2'd3);
    wire write_take = request_take & req_write;

    reg  [3:0] unfinished_writes_next;

    always @(*) begin
        unfinished_writes_next = unfinished_writes;
        if (write_take && !word_take_last) begin
            unfinished_writes_next = unfinished_writes + 4'd1;
        end else if (word_take_last && !write_take) begin
            unfinished_writes_next = unfinished_writes - 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unfinished_writes <= 4'd0;
            receive_index <= 2'd0;
            req_ready <= 1'b0;
        end else begin
            unfinished_writes <= unfinished_writes_next;
            if (word_take) begin
                receive_index <= receive_index + 2'd1;
            end
            req_ready <= ~(request_head_valid_next & request_spare_valid_next) & ~unfinished_writes_next[3];
        end
    end

    // Writes accepted by the queue, waiting to send their words
    wire       write_leave = request_leave & enqueue_write;
    wire [3:0] pending_head;
    wire       pending_empty;
    wire       pending_full;
    reg  [1:0] send_index;
    reg  [7:0] write_count;
    wire       pending_clock;

    wire word_leave = data_valid & data_ready;
    wire word_leave_last = word_leave & (send_index == 2'd3);

    // slot = count of this core's writes to the rank, modulo four
    wire [1:0] write_slot = write_count[2*enqueue_rank +: 2];

    register_fifo #(
        .WIDTH       (4),
        .DEPTH       (8),
        .INDEX_WIDTH (3)
    ) u_pending (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .entry_enable (write_leave),
        .entry_clock  (pending_clock),
        .push         (write_leave),
        .push_data    ({enqueue_rank, write_slot}),
        .pop          (word_leave_last),
        .head         (pending_head),
        .empty        (pending_empty),
        .full         (pending_full)
    );

    // Write count of each rank, one register per slice because the slang
    // front end drops a part-select written at a variable index. The counts
    // load only on write_leave, so they run on the pending entries' clock.
    genvar rank;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_write_count
            always @(posedge pending_clock or negedge rst_n) begin
                if (!rst_n)
                    write_count[2*rank +: 2] <= 2'd0;
                else if (write_leave && (enqueue_rank == rank))
                    write_count[2*rank +: 2] <= write_slot + 2'd1;
            end
        end
    endgenerate

    // The slot flag is looked up one cycle ahead to keep it off the data
    // handshake path, so it is not used in the cycle after the head changes.
    // A stale 1 cannot occur: only this port's own first word clears the flag.
    reg slot_free;
    reg head_steady;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_index <= 2'd0;
            slot_free <= 1'b0;
            head_steady <= 1'b0;
        end else begin
            if (word_leave) begin
                send_index <= send_index + 2'd1;
            end
            slot_free <= write_slot_free[pending_head];
            head_steady <= ~word_leave_last & ~(write_leave & pending_empty);
        end
    end

    assign enqueue_valid = request_head_valid & ~(enqueue_write & pending_full);

    // Write data register; one word every other cycle is ample for the bus
    reg  [63:0] word_head;
    reg         word_head_valid;
    wire        word_head_clock;

    wire word_head_valid_next = word_take | (word_head_valid & ~word_leave);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_head_valid <= 1'b0;
            wr_ready <= 1'b0;
        end else begin
            word_head_valid <= word_head_valid_next;
            wr_ready <= ~word_head_valid_next & (unfinished_writes_next != 4'd0);
        end
    end

    // Gated on the wr_ready flop, because wr_valid comes from the pin too late for the gate
    clock_gate u_gate_word_head (
        .clk         (clk),
        .enable      (wr_ready),
        .test_enable (scan_enable),
        .gated_clk   (word_head_clock)
    );

    always @(posedge word_head_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_head <= 64'd0;
        end else if (word_take) begin
            word_head <= wr_data;
        end
    end

    assign data_word = word_head;
    assign data_rank = pending_head[3:2];
    assign data_slot = pending_head[1:0];
    assign data_index = send_index;
    assign data_valid = word_head_valid & ~pending_empty & ((send_index != 2'd0) | (slot_free & head_steady));

    // Read output queue and output register
    wire [69:0] return_entry = {return_data, return_id, return_last, return_error};
    wire [69:0] queue_head;
    wire        queue_empty;

    wire output_open = ~rd_valid | rd_ready;
    wire from_queue = output_open & ~queue_empty;
    wire from_return = output_open & queue_empty & return_valid;

    // The queue never fills because line store holds one credit per entry.
    // Its entries open with every returned word, since the exact push needs
    // rd_ready from the pin.
    register_fifo #(
        .WIDTH       (70),
        .DEPTH       (3),
        .INDEX_WIDTH (2)
    ) u_output_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .entry_enable (return_valid),
        .entry_clock  (),
        .push         (return_valid & ~from_return),
        .push_data    (return_entry),
        .pop          (from_queue),
        .head         (queue_head),
        .empty        (queue_empty),
        .full         ()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            return_pop <= 1'b0;
        end else begin
            return_pop <= from_queue | from_return;
            if (output_open) begin
                rd_valid <= ~queue_empty | return_valid;
            end
        end
    end

    // The exact loads need rd_ready from the pin, too late for the gate, so
    // the gate opens whenever a word is queued or returned
    wire read_output_clock;

    clock_gate u_gate_read_output (
        .clk         (clk),
        .enable      (~queue_empty | return_valid),
        .test_enable (scan_enable),
        .gated_clk   (read_output_clock)
    );

    always @(posedge read_output_clock or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 64'd0;
            rd_id <= 4'd0;
            rd_last <= 1'b0;
            rd_error <= 1'b0;
        end else if (from_queue) begin
            {rd_data, rd_id, rd_last, rd_error} <= queue_head;
        end else if (from_return) begin
            {rd_data, rd_id, rd_last, rd_error} <= return_entry;
        end
    end

    assign return_idle = queue_empty & ~rd_valid;

endmodule
