// Write and read line store. Write words from the four ports are merged into
// WL0/WL1, and a granted write line is read back one word per tCK for the ECC
// encoder. Read words are written into RL0/RL1 at the slot taken at the grant
// and go straight to an idle port, or wait in RL and follow in burst order
// while the port has credits, one per free entry of its output queue.
module line_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    input  wire [3:0]   data_valid,
    output wire [3:0]   data_ready,
    input  wire [255:0] data_word,
    input  wire [7:0]   data_rank,
    input  wire [7:0]   data_slot,
    input  wire [7:0]   data_index,
    output reg  [63:0]  write_slot_free,
    output reg  [63:0]  write_line_full,

    input  wire         write_line_go,
    input  wire [1:0]   write_line_core,
    input  wire [1:0]   write_line_rank,
    input  wire [1:0]   write_line_slot,
    output reg  [63:0]  write_word,
    output reg          write_word_valid,

    input  wire         grant_valid,
    input  wire         grant_write,
    input  wire [1:0]   grant_rank,
    input  wire [1:0]   grant_core,
    input  wire [1:0]   grant_bank,
    input  wire [12:0]  grant_row,
    input  wire [5:0]   grant_column,
    input  wire [3:0]   grant_id,
    output wire [15:0]  read_slot_free,

    input  wire         read_word_valid,
    input  wire [63:0]  read_word_data,
    input  wire         read_word_error,
    input  wire         read_word_uncorrectable,
    input  wire         read_word_last,
    input  wire         read_line_error,
    output reg          error_address_valid,
    output reg  [31:0]  error_address,

    output wire [3:0]   return_valid,
    output wire [255:0] return_data,
    output wire [15:0]  return_id,
    output wire [3:0]   return_last,
    output wire [3:0]   return_error,
    input  wire [3:0]   return_pop,
    input  wire [3:0]   return_idle
);

    genvar core;

    // Write word merge
    wire [3:0] data_grant;

    round_robin u_data_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (data_valid),
        .grant   (data_grant)
    );

    assign data_ready = data_grant;

    reg        merge_valid;
    reg [1:0]  merge_core;
    reg [1:0]  merge_rank;
    reg [1:0]  merge_slot;
    reg [1:0]  merge_index;
    reg [63:0] merge_word;

    wire [1:0] data_core = {data_grant[3] | data_grant[2], data_grant[3] | data_grant[1]};
    wire [1:0] data_grant_rank = data_rank[2*data_core +: 2];
    wire [1:0] data_grant_slot = data_slot[2*data_core +: 2];
    wire [1:0] data_grant_index = data_index[2*data_core +: 2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_core <= 2'd0;
            merge_rank <= 2'd0;
            merge_slot <= 2'd0;
            merge_index <= 2'd0;
            merge_word <= 64'd0;
        end else begin
            merge_valid <= |data_valid;
            if (|data_valid) begin
                merge_core <= data_core;
                merge_rank <= data_grant_rank;
                merge_slot <= data_grant_slot;
                merge_index <= data_grant_index;
                merge_word <= data_word[64*data_core +: 64];
            end
        end
    end

    // Write line readout, one word every four cycles after write_line_go
    reg        readout_busy;
    reg [3:0]  readout_count;
    reg [1:0]  readout_core;
    reg [1:0]  readout_rank;
    reg [1:0]  readout_slot;

    wire       line_read = write_line_go | (readout_busy & (readout_count[1:0] == 2'd0));
    wire [5:0] readout_line = {readout_core, readout_rank, readout_slot};
    wire [7:0] line_read_address = write_line_go ? {write_line_core, write_line_rank, write_line_slot, 2'd0} : {readout_line, readout_count[3:2]};
    wire       line_read_done = readout_busy & (readout_count == 4'd12);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_busy <= 1'b0;
            readout_count <= 4'd0;
            readout_core <= 2'd0;
            readout_rank <= 2'd0;
            readout_slot <= 2'd0;
        end else if (write_line_go) begin
            readout_busy <= 1'b1;
            readout_count <= 4'd1;
            readout_core <= write_line_core;
            readout_rank <= write_line_rank;
            readout_slot <= write_line_slot;
        end else if (readout_busy) begin
            readout_busy <= ~line_read_done;
            readout_count <= readout_count + 4'd1;
        end
    end

    // Slot state
    wire [5:0] go_line = {write_line_core, write_line_rank, write_line_slot};
    wire [5:0] first_word_line = {data_core, data_grant_rank, data_grant_slot};
    wire       first_word = (|data_valid) & (data_grant_index == 2'd0);
    wire [5:0] merge_line = {merge_core, merge_rank, merge_slot};
    wire       last_word_written = merge_valid & (merge_index == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot_free <= {64{1'b1}};
            write_line_full <= 64'd0;
        end else begin
            if (first_word) begin
                write_slot_free[first_word_line] <= 1'b0;
            end
            if (line_read_done) begin
                write_slot_free[readout_line] <= 1'b1;
            end
            if (last_word_written) begin
                write_line_full[merge_line] <= 1'b1;
            end
            if (write_line_go) begin
                write_line_full[go_line] <= 1'b0;
            end
        end
    end

    // Write line SRAMs, low and high halves
    wire [63:0] line_read_data;
    reg  [63:0] line_capture;
    reg         line_read_pending;
    reg         line_capture_valid;

    sram_2p_256x32 u_write_sram_0 (
        .clk        (clk),
        .a_enable   (merge_valid),
        .a_write    (1'b1),
        .a_address  ({merge_core, merge_rank, merge_slot, merge_index}),
        .a_data_in  (merge_word[31:0]),
        .a_data_out (),
        .b_enable   (line_read),
        .b_write    (1'b0),
        .b_address  (line_read_address),
        .b_data_in  (32'd0),
        .b_data_out (line_read_data[31:0])
    );

    sram_2p_256x32 u_write_sram_1 (
        .clk        (clk),
        .a_enable   (merge_valid),
        .a_write    (1'b1),
        .a_address  ({merge_core, merge_rank, merge_slot, merge_index}),
        .a_data_in  (merge_word[63:32]),
        .a_data_out (),
        .b_enable   (line_read),
        .b_write    (1'b0),
        .b_address  (line_read_address),
        .b_data_in  (32'd0),
        .b_data_out (line_read_data[63:32])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_read_pending <= 1'b0;
            line_capture_valid <= 1'b0;
            line_capture <= 64'd0;
            write_word_valid <= 1'b0;
        end else begin
            line_read_pending <= line_read;
            line_capture_valid <= line_read_pending;
            line_capture <= line_read_data;
            write_word_valid <= line_capture_valid;
        end
    end

    wire write_word_clock;

    clock_gate u_gate_write_word (
        .clk         (clk),
        .enable      (line_capture_valid),
        .test_enable (scan_enable),
        .gated_clk   (write_word_clock)
    );

    always @(posedge write_word_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 64'd0;
        end else begin
            write_word <= line_capture;
        end
    end

    // Read lines in flight, in burst order
    wire [30:0] flight_head;
    wire [1:0]  flight_core = flight_head[30:29];
    wire [1:0]  flight_rank = flight_head[28:27];
    wire [1:0]  flight_slot = flight_head[26:25];
    wire [3:0]  flight_id = flight_head[24:21];
    wire [12:0] flight_row = flight_head[20:8];
    wire [1:0]  flight_bank = flight_head[7:6];
    wire [5:0]  flight_column = flight_head[5:0];

    reg  [63:0] read_slot_busy;
    wire [2:0]  grant_slots = read_slot_busy[{grant_core, grant_rank, 2'd0} +: 3];
    wire [1:0]  grant_slot = ~grant_slots[0] ? 2'd0 : ~grant_slots[1] ? 2'd1 : ~grant_slots[2] ? 2'd2 : 2'd3;
    wire        read_grant = grant_valid & ~grant_write;

    register_fifo #(
        .WIDTH       (31),
        .DEPTH       (4),
        .INDEX_WIDTH (2)
    ) u_flight (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .entry_enable (read_grant),
        .entry_clock  (),
        .push         (read_grant),
        .push_data    ({grant_core, grant_rank, grant_slot, grant_id, grant_row, grant_bank, grant_column}),
        .pop          (read_word_valid & read_word_last),
        .head         (flight_head),
        .empty        (),
        .full         ()
    );

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_slot_free
            assign read_slot_free[pair] = ~&read_slot_busy[4*pair +: 4];
        end
    endgenerate

    // Read word into RL and bypass decision
    reg  [1:0] word_index;
    reg  [2:0] word_errors;
    reg        bypass_line;
    wire [7:0] credit;
    wire [3:0] line_empty;

    wire bypass_open = (credit[2*flight_core +: 2] == 2'd3) & return_idle[flight_core] & line_empty[flight_core];
    wire bypass_word = read_word_valid & ((word_index == 2'd0) ? bypass_open : bypass_line);
    wire line_end = read_word_valid & read_word_last;
    wire word_error = read_word_last ? read_line_error : read_word_error;

    // A realigned line's zero filler is not an uncorrectable beat
    wire error_address_load = read_word_valid & read_word_uncorrectable;
    wire error_address_clock;

    // Line still being written into RL for a waiting port
    reg        writing_valid;
    reg [1:0]  writing_core;
    reg [1:0]  writing_rank;
    reg [1:0]  writing_slot;
    reg [3:0]  writing_id;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
            word_errors <= 3'd0;
            bypass_line <= 1'b0;
            writing_valid <= 1'b0;
            writing_core <= 2'd0;
            writing_rank <= 2'd0;
            writing_slot <= 2'd0;
            writing_id <= 4'd0;
            error_address_valid <= 1'b0;
        end else begin
            error_address_valid <= error_address_load;
            if (read_word_valid) begin
                word_index <= read_word_last ? 2'd0 : word_index + 2'd1;
                writing_valid <= ~read_word_last & ~bypass_word;
                if (word_index == 2'd0) begin
                    bypass_line <= bypass_open;
                    writing_core <= flight_core;
                    writing_rank <= flight_rank;
                    writing_slot <= flight_slot;
                    writing_id <= flight_id;
                end
                if (!read_word_last) begin
                    word_errors[word_index] <= read_word_error;
                end
            end
        end
    end


    clock_gate u_gate_error_address (
        .clk         (clk),
        .enable      (error_address_load),
        .test_enable (scan_enable),
        .gated_clk   (error_address_clock)
    );

    always @(posedge error_address_clock or negedge rst_n) begin
        if (!rst_n) begin
            error_address <= 32'd0;
        end else begin
            error_address <= {4'd0, flight_row, flight_column, flight_bank, flight_rank, 5'd0};
        end
    end

    // Bypass stage toward the ports
    reg [3:0]  bypass_valid;
    reg [63:0] bypass_data;
    reg [3:0]  bypass_id;
    reg        bypass_last;
    reg        bypass_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_valid <= 4'd0;
            bypass_data <= 64'd0;
            bypass_id <= 4'd0;
            bypass_last <= 1'b0;
            bypass_error <= 1'b0;
        end else begin
            bypass_valid <= {4{bypass_word}} & (4'd1 << flight_core);
            if (read_word_valid) begin
                bypass_data <= read_word_data;
                bypass_id <= flight_id;
                bypass_last <= read_word_last;
                bypass_error <= word_error;
            end
        end
    end

    // Complete lines waiting for their port: {rank, slot, id, line error, word errors}.
    // While a core has none, its readout follows the line still being written,
    // one word behind, so that a port freed during a burst still gets the last
    // word within the read return limit.
    wire [11:0] line_entry = {flight_rank, flight_slot, flight_id, read_line_error, word_errors};
    wire [47:0] line_heads;
    wire [3:0]  return_grant;
    wire [7:0]  return_word;
    wire [3:0]  streaming;

    wire [3:0]  return_request;
    wire        return_read = |return_request;
    wire [1:0]  return_core = {return_grant[3] | return_grant[2], return_grant[3] | return_grant[1]};
    wire [11:0] writing_entry = {writing_rank, writing_slot, writing_id, 1'b0, word_errors};
    wire [11:0] return_line = line_empty[return_core] ? writing_entry : line_heads[12*return_core +: 12];
    wire [1:0]  return_index = return_word[2*return_core +: 2];
    wire [7:0]  return_read_address = {return_core, return_line[11:10], return_line[9:8], return_index};
    wire        return_line_done = return_read & (return_index == 2'd3);

    generate
        for (core = 0; core < 4; core = core + 1) begin : g_line
            localparam [1:0] CORE = core;

            // The exact push passes the flight head select, too late for the
            // gate, so the entries open at every line end
            register_fifo #(
                .WIDTH       (12),
                .DEPTH       (16),
                .INDEX_WIDTH (4)
            ) u_lines (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_enable  (scan_enable),
                .entry_enable (line_end),
                .entry_clock  (),
                .push         (line_end & ~bypass_word & (flight_core == CORE)),
                .push_data    (line_entry),
                .pop          (return_line_done & return_grant[core]),
                .head         (line_heads[12*core +: 12]),
                .empty        (line_empty[core]),
                .full         ()
            );

            reg [1:0] core_credit;
            reg [1:0] core_word;

            wire sent = return_grant[core] | (bypass_word & (flight_core == CORE));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    core_credit <= 2'd3;
                    core_word <= 2'd0;
                end else begin
                    if (sent && !return_pop[core]) begin
                        core_credit <= core_credit - 2'd1;
                    end else if (return_pop[core] && !sent) begin
                        core_credit <= core_credit + 2'd1;
                    end
                    if (return_grant[core]) begin
                        core_word <= core_word + 2'd1;
                    end
                end
            end

            assign credit[2*core +: 2] = core_credit;
            assign return_word[2*core +: 2] = core_word;
            assign streaming[core] = line_empty[core] & writing_valid & (writing_core == CORE) & (core_word < word_index);
            assign return_request[core] = (~line_empty[core] | streaming[core]) & (core_credit != 2'd0);
        end
    endgenerate

    round_robin u_return_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (return_request),
        .grant   (return_grant)
    );

    // Read line SRAMs, low and high halves
    wire [63:0] return_read_data;

    sram_2p_256x32 u_read_sram_0 (
        .clk        (clk),
        .a_enable   (read_word_valid),
        .a_write    (1'b1),
        .a_address  ({flight_core, flight_rank, flight_slot, word_index}),
        .a_data_in  (read_word_data[31:0]),
        .a_data_out (),
        .b_enable   (return_read),
        .b_write    (1'b0),
        .b_address  (return_read_address),
        .b_data_in  (32'd0),
        .b_data_out (return_read_data[31:0])
    );

    sram_2p_256x32 u_read_sram_1 (
        .clk        (clk),
        .a_enable   (read_word_valid),
        .a_write    (1'b1),
        .a_address  ({flight_core, flight_rank, flight_slot, word_index}),
        .a_data_in  (read_word_data[63:32]),
        .a_data_out (),
        .b_enable   (return_read),
        .b_write    (1'b0),
        .b_address  (return_read_address),
        .b_data_in  (32'd0),
        .b_data_out (return_read_data[63:32])
    );

    // Read slots: taken at the grant, freed with the last word sent. A slot
    // read out of RL is freed a cycle late to keep the decode off the readout
    // arbiter path; it is granted again only much later.
    wire [5:0] grant_line = {grant_core, grant_rank, grant_slot};
    wire [5:0] bypass_done_line = {flight_core, flight_rank, flight_slot};
    wire       bypass_done = line_end & bypass_word;
    reg        return_done;
    reg  [5:0] return_done_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot_busy <= 64'd0;
            return_done <= 1'b0;
            return_done_line <= 6'd0;
        end else begin
            return_done <= return_line_done;
            return_done_line <= {return_core, return_line[11:10], return_line[9:8]};
            if (read_grant) begin
                read_slot_busy[grant_line] <= 1'b1;
            end
            if (bypass_done) begin
                read_slot_busy[bypass_done_line] <= 1'b0;
            end
            if (return_done) begin
                read_slot_busy[return_done_line] <= 1'b0;
            end
        end
    end

    // RL readout: tags beside the read, SRAM capture, stage toward the ports
    wire [3:0] return_read_error = return_line[3:0];

    reg        issue_valid;
    reg [1:0]  issue_core;
    reg [3:0]  issue_id;
    reg        issue_last;
    reg        issue_error;
    reg        capture_valid;
    reg [1:0]  capture_core;
    reg [3:0]  capture_id;
    reg        capture_last;
    reg        capture_error;
    reg [63:0] capture_data;
    reg        stage_valid;
    reg [1:0]  stage_core;
    reg [3:0]  stage_id;
    reg        stage_last;
    reg        stage_error;
    reg [63:0] stage_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_core <= 2'd0;
            issue_id <= 4'd0;
            issue_last <= 1'b0;
            issue_error <= 1'b0;
            capture_valid <= 1'b0;
            capture_core <= 2'd0;
            capture_id <= 4'd0;
            capture_last <= 1'b0;
            capture_error <= 1'b0;
            capture_data <= 64'd0;
            stage_valid <= 1'b0;
            stage_core <= 2'd0;
            stage_id <= 4'd0;
            stage_last <= 1'b0;
            stage_error <= 1'b0;
            stage_data <= 64'd0;
        end else begin
            issue_valid <= return_read;
            issue_core <= return_core;
            issue_id <= return_line[7:4];
            issue_last <= return_index == 2'd3;
            issue_error <= return_read_error[return_index];
            capture_valid <= issue_valid;
            capture_core <= issue_core;
            capture_id <= issue_id;
            capture_last <= issue_last;
            capture_error <= issue_error;
            capture_data <= return_read_data;
            stage_valid <= capture_valid;
            if (capture_valid) begin
                stage_core <= capture_core;
                stage_id <= capture_id;
                stage_last <= capture_last;
                stage_error <= capture_error;
                stage_data <= capture_data;
            end
        end
    end

    // Per-port return: bypass and readout never serve one core in one cycle
    generate
        for (core = 0; core < 4; core = core + 1) begin : g_return
            localparam [1:0] CORE = core;
            wire from_stage = stage_valid & (stage_core == CORE);

            assign return_valid[core] = bypass_valid[core] | from_stage;
            assign return_data[64*core +: 64] = bypass_valid[core] ? bypass_data : stage_data;
            assign return_id[4*core +: 4] = bypass_valid[core] ? bypass_id : stage_id;
            assign return_last[core] = bypass_valid[core] ? bypass_last : stage_last;
            assign return_error[core] = bypass_valid[core] ? bypass_error : stage_error;
        end
    endgenerate

endmodule
