// kulan_ddrc: four-core, four-rank low-power DDR memory controller.
// The top only wires the units. Request flow runs north to south: ports,
// queue manager, rank scheduler and engines, command block and lanes. Read
// data come back from the lanes through ECC decode and the line store.

module kulan_ddrc (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,

    input  wire         core0_req_valid,
    output wire         core0_req_ready,
    input  wire         core0_req_write,
    input  wire [31:0]  core0_req_addr,
    input  wire [3:0]   core0_req_id,
    input  wire         core0_wr_valid,
    output wire         core0_wr_ready,
    input  wire [63:0]  core0_wr_data,
    output wire         core0_rd_valid,
    input  wire         core0_rd_ready,
    output wire [63:0]  core0_rd_data,
    output wire [3:0]   core0_rd_id,
    output wire         core0_rd_last,
    output wire         core0_rd_error,

    input  wire         core1_req_valid,
    output wire         core1_req_ready,
    input  wire         core1_req_write,
    input  wire [31:0]  core1_req_addr,
    input  wire [3:0]   core1_req_id,
    input  wire         core1_wr_valid,
    output wire         core1_wr_ready,
    input  wire [63:0]  core1_wr_data,
    output wire         core1_rd_valid,
    input  wire         core1_rd_ready,
    output wire [63:0]  core1_rd_data,
    output wire [3:0]   core1_rd_id,
    output wire         core1_rd_last,
    output wire         core1_rd_error,

    input  wire         core2_req_valid,
    output wire         core2_req_ready,
    input  wire         core2_req_write,
    input  wire [31:0]  core2_req_addr,
    input  wire [3:0]   core2_req_id,
    input  wire         core2_wr_valid,
    output wire         core2_wr_ready,
    input  wire [63:0]  core2_wr_data,
    output wire         core2_rd_valid,
    input  wire         core2_rd_ready,
    output wire [63:0]  core2_rd_data,
    output wire [3:0]   core2_rd_id,
    output wire         core2_rd_last,
    output wire         core2_rd_error,

    input  wire         core3_req_valid,
    output wire         core3_req_ready,
    input  wire         core3_req_write,
    input  wire [31:0]  core3_req_addr,
    input  wire [3:0]   core3_req_id,
    input  wire         core3_wr_valid,
    output wire         core3_wr_ready,
    input  wire [63:0]  core3_wr_data,
    output wire         core3_rd_valid,
    input  wire         core3_rd_ready,
    output wire [63:0]  core3_rd_data,
    output wire [3:0]   core3_rd_id,
    output wire         core3_rd_last,
    output wire         core3_rd_error,

    output wire         ck_out,
    output wire [3:0]   ddr_cke,
    output wire [3:0]   ddr_cs_n,
    output wire         ddr_ras_n,
    output wire         ddr_cas_n,
    output wire         ddr_we_n,
    output wire [1:0]   ddr_ba,
    output wire [12:0]  ddr_addr,
    output wire [39:0]  dq_out,
    input  wire [39:0]  dq_in,
    output wire [4:0]   dm_out,
    output wire [4:0]   dq_oe,
    output wire [4:0]   dqs_oe,
    output wire [4:0]   dqs_out,
    input  wire [4:0]   dqs_in,

    input  wire         reg_req,
    output wire         reg_ack,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,

    input  wire         scan_enable,
    input  wire         scan_mode,
    input  wire [13:0]  scan_in,
    output wire [13:0]  scan_out
);

    parameter LOOKAHEAD = 1;

    // Window of one only
    // With a window of two, younger reads can take a stalled port's last read
    // slots while its head read waits, and the issue model starves that head
    // ("Design review", R3-6, and the Murphi run issue_port_stall). The
    // instance below names a module that does not exist, so every tool stops
    // at elaboration with the case in its message.
    generate
        if (LOOKAHEAD > 1) begin : g_lookahead_check
            LOOKAHEAD_above_1_starves_a_head_read_design_review_R3_6_model_run_issue_port_stall u_stop ();
        end
    endgenerate

    // Chains are stitched after synthesis, so the RTL only holds the pins
    assign scan_out = 14'd0;

    // Resets
    wire rst_n;
    wire reg_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // Configuration and status
    wire [1:0]  cfg_cl;
    wire [1:0]  cfg_trcd;
    wire [1:0]  cfg_trp;
    wire [2:0]  cfg_tras;
    wire [1:0]  cfg_twr;
    wire [1:0]  cfg_twtr;
    wire [1:0]  cfg_tmrd;
    wire [3:0]  cfg_trc;
    wire [3:0]  cfg_trfc;
    wire [15:0] cfg_trefi;
    wire [15:0] cfg_init_wait;
    wire [15:0] cfg_gate_offset;
    wire [12:0] cfg_emrs;
    wire        init_start;
    wire        init_done;
    wire        init_busy;
    wire [1:0]  ecc_corrected_count;
    wire [1:0]  ecc_uncorrected_count;
    wire        strobe_error;
    wire        parity_error;
    wire        error_address_valid;
    wire [31:0] error_address;

    register_port u_register (
        .clk_reg               (clk_reg),
        .reg_rst_n             (reg_rst_n),
        .reg_req               (reg_req),
        .reg_ack               (reg_ack),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (reg_rdata),
        .clk                   (clk_core),
        .rst_n                 (rst_n),
        .scan_enable           (scan_enable),
        .cfg_cl                (cfg_cl),
        .cfg_trcd              (cfg_trcd),
        .cfg_trp               (cfg_trp),
        .cfg_tras              (cfg_tras),
        .cfg_twr               (cfg_twr),
        .cfg_twtr              (cfg_twtr),
        .cfg_tmrd              (cfg_tmrd),
        .cfg_trc               (cfg_trc),
        .cfg_trfc              (cfg_trfc),
        .cfg_trefi             (cfg_trefi),
        .cfg_init_wait         (cfg_init_wait),
        .cfg_gate_offset       (cfg_gate_offset),
        .cfg_emrs              (cfg_emrs),
        .init_start            (init_start),
        .init_done             (init_done),
        .init_busy             (init_busy),
        .ecc_corrected_count   (ecc_corrected_count),
        .ecc_uncorrected_count (ecc_uncorrected_count),
        .strobe_error          (strobe_error),
        .parity_error          (parity_error),
        .error_address_valid   (error_address_valid),
        .error_address         (error_address)
    );

    // Requestor ports, packed by core
    wire [3:0]   port_req_valid;
    wire [3:0]   port_req_ready;
    wire [3:0]   port_req_write;
    wire [127:0] port_req_addr;
    wire [15:0]  port_req_id;
    wire [3:0]   port_wr_valid;
    wire [3:0]   port_wr_ready;
    wire [255:0] port_wr_data;
    wire [3:0]   port_rd_valid;
    wire [3:0]   port_rd_ready;
    wire [255:0] port_rd_data;
    wire [15:0]  port_rd_id;
    wire [3:0]   port_rd_last;
    wire [3:0]   port_rd_error;

    assign port_req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
    assign port_req_write = {core3_req_write, core2_req_write, core1_req_write, core0_req_write};
    assign port_req_addr  = {core3_req_addr, core2_req_addr, core1_req_addr, core0_req_addr};
    assign port_req_id    = {core3_req_id, core2_req_id, core1_req_id, core0_req_id};
    assign port_wr_valid  = {core3_wr_valid, core2_wr_valid, core1_wr_valid, core0_wr_valid};
    assign port_wr_data   = {core3_wr_data, core2_wr_data, core1_wr_data, core0_wr_data};
    assign port_rd_ready  = {core3_rd_ready, core2_rd_ready, core1_rd_ready, core0_rd_ready};

    assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = port_req_ready;
    assign {core3_wr_ready, core2_wr_ready, core1_wr_ready, core0_wr_ready} = port_wr_ready;
    assign {core3_rd_valid, core2_rd_valid, core1_rd_valid, core0_rd_valid} = port_rd_valid;
    assign {core3_rd_data, core2_rd_data, core1_rd_data, core0_rd_data} = port_rd_data;
    assign {core3_rd_id, core2_rd_id, core1_rd_id, core0_rd_id} = port_rd_id;
    assign {core3_rd_last, core2_rd_last, core1_rd_last, core0_rd_last} = port_rd_last;
    assign {core3_rd_error, core2_rd_error, core1_rd_error, core0_rd_error} = port_rd_error;

    // Port to queue and line store
    wire [3:0]   enqueue_valid;
    wire [3:0]   enqueue_ready;
    wire [3:0]   enqueue_write;
    wire [7:0]   enqueue_rank;
    wire [7:0]   enqueue_bank;
    wire [51:0]  enqueue_row;
    wire [23:0]  enqueue_column;
    wire [15:0]  enqueue_id;
    wire [3:0]   data_valid;
    wire [3:0]   data_ready;
    wire [255:0] data_word;
    wire [7:0]   data_rank;
    wire [7:0]   data_slot;
    wire [7:0]   data_index;
    wire [63:0]  write_slot_free;
    wire [3:0]   return_valid;
    wire [255:0] return_data;
    wire [15:0]  return_id;
    wire [3:0]   return_last;
    wire [3:0]   return_error;
    wire [3:0]   return_pop;
    wire [3:0]   return_idle;

    genvar core;
    generate
        for (core = 0; core < 4; core = core + 1) begin : g_port
            port_core u_port (
                .clk             (clk_core),
                .rst_n           (rst_n),
                .scan_enable     (scan_enable),
                .req_valid       (port_req_valid[core]),
                .req_ready       (port_req_ready[core]),
                .req_write       (port_req_write[core]),
                .req_addr        (port_req_addr[32*core +: 32]),
                .req_id          (port_req_id[4*core +: 4]),
                .wr_valid        (port_wr_valid[core]),
                .wr_ready        (port_wr_ready[core]),
                .wr_data         (port_wr_data[64*core +: 64]),
                .rd_valid        (port_rd_valid[core]),
                .rd_ready        (port_rd_ready[core]),
                .rd_data         (port_rd_data[64*core +: 64]),
                .rd_id           (port_rd_id[4*core +: 4]),
                .rd_last         (port_rd_last[core]),
                .rd_error        (port_rd_error[core]),
                .enqueue_valid   (enqueue_valid[core]),
                .enqueue_ready   (enqueue_ready[core]),
                .enqueue_write   (enqueue_write[core]),
                .enqueue_rank    (enqueue_rank[2*core +: 2]),
                .enqueue_bank    (enqueue_bank[2*core +: 2]),
                .enqueue_row     (enqueue_row[13*core +: 13]),
                .enqueue_column  (enqueue_column[6*core +: 6]),
                .enqueue_id      (enqueue_id[4*core +: 4]),
                .data_valid      (data_valid[core]),
                .data_ready      (data_ready[core]),
                .data_word       (data_word[64*core +: 64]),
                .data_rank       (data_rank[2*core +: 2]),
                .data_slot       (data_slot[2*core +: 2]),
                .data_index      (data_index[2*core +: 2]),
                .write_slot_free (write_slot_free[16*core +: 16]),
                .return_valid    (return_valid[core]),
                .return_data     (return_data[64*core +: 64]),
                .return_id       (return_id[4*core +: 4]),
                .return_last     (return_last[core]),
                .return_error    (return_error[core]),
                .return_pop      (return_pop[core]),
                .return_idle     (return_idle[core])
            );
        end
    endgenerate

    // Queues and candidates
    wire [15:0]  candidate_valid;
    wire [15:0]  candidate_write;
    wire [31:0]  candidate_bank;
    wire [207:0] candidate_row;
    wire [95:0]  candidate_column;
    wire [63:0]  candidate_id;
    wire [31:0]  candidate_slot;
    wire [31:0]  candidate_position;
    wire [15:0]  head_ready;
    wire [15:0]  head_write;
    wire [31:0]  head_bank;
    wire [15:0]  bank_read_ok;
    wire [15:0]  bank_write_ok;
    wire [3:0]   rank_read_ok;
    wire [3:0]   rank_write_ok;
    wire [15:0]  reserve_valid;
    wire [31:0]  reserve_core;
    wire [15:0]  head_only;
    wire [63:0]  write_line_full;
    wire [15:0]  read_slot_free;

    wire         grant_valid;
    wire [1:0]   grant_rank;
    wire [1:0]   grant_core;
    wire         grant_write;
    wire [1:0]   grant_bank;
    wire [12:0]  grant_row;
    wire [5:0]   grant_column;
    wire [3:0]   grant_id;
    wire [1:0]   grant_slot;
    wire [1:0]   grant_position;
    wire         refresh_grant_valid;
    wire [1:0]   refresh_grant_rank;
    wire [3:0]   refresh_request;
    wire [1:0]   phase;

    queue_manager #(
        .LOOKAHEAD (LOOKAHEAD)
    ) u_queue (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_enable        (scan_enable),
        .enqueue_valid      (enqueue_valid),
        .enqueue_ready      (enqueue_ready),
        .enqueue_write      (enqueue_write),
        .enqueue_rank       (enqueue_rank),
        .enqueue_bank       (enqueue_bank),
        .enqueue_row        (enqueue_row),
        .enqueue_column     (enqueue_column),
        .enqueue_id         (enqueue_id),
        .bank_read_ok       (bank_read_ok),
        .bank_write_ok      (bank_write_ok),
        .rank_read_ok       (rank_read_ok),
        .rank_write_ok      (rank_write_ok),
        .reserve_valid      (reserve_valid),
        .reserve_core       (reserve_core),
        .head_only          (head_only),
        .write_line_full    (write_line_full),
        .read_slot_free     (read_slot_free),
        .grant_valid        (grant_valid),
        .grant_rank         (grant_rank),
        .grant_core         (grant_core),
        .grant_write        (grant_write),
        .grant_position     (grant_position),
        .candidate_valid    (candidate_valid),
        .candidate_write    (candidate_write),
        .candidate_bank     (candidate_bank),
        .candidate_row      (candidate_row),
        .candidate_column   (candidate_column),
        .candidate_id       (candidate_id),
        .candidate_slot     (candidate_slot),
        .candidate_position (candidate_position),
        .head_ready         (head_ready),
        .head_write         (head_write),
        .head_bank          (head_bank),
        .parity_error       (parity_error)
    );

    // Rank engines
    genvar rank;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank
            rank_engine #(
                .RANK (rank)
            ) u_rank (
                .clk                 (clk_core),
                .rst_n               (rst_n),
                .scan_enable         (scan_enable),
                .phase               (phase),
                .init_done           (init_done),
                .cfg_cl              (cfg_cl),
                .cfg_trcd            (cfg_trcd),
                .cfg_trp             (cfg_trp),
                .cfg_tras            (cfg_tras),
                .cfg_twr             (cfg_twr),
                .cfg_twtr            (cfg_twtr),
                .cfg_trc             (cfg_trc),
                .cfg_trfc            (cfg_trfc),
                .cfg_trefi           (cfg_trefi),
                .grant_valid         (grant_valid),
                .grant_rank          (grant_rank),
                .grant_core          (grant_core),
                .grant_write         (grant_write),
                .grant_bank          (grant_bank),
                .grant_position      (grant_position),
                .refresh_grant_valid (refresh_grant_valid),
                .refresh_grant_rank  (refresh_grant_rank),
                .head_ready          (head_ready[4*rank +: 4]),
                .head_write          (head_write[4*rank +: 4]),
                .head_bank           (head_bank[8*rank +: 8]),
                .bank_read_ok        (bank_read_ok[4*rank +: 4]),
                .bank_write_ok       (bank_write_ok[4*rank +: 4]),
                .rank_read_ok        (rank_read_ok[rank]),
                .rank_write_ok       (rank_write_ok[rank]),
                .refresh_request     (refresh_request[rank]),
                .reserve_valid       (reserve_valid[4*rank +: 4]),
                .reserve_core        (reserve_core[8*rank +: 8]),
                .head_only           (head_only[4*rank +: 4])
            );
        end
    endgenerate

    rank_scheduler u_scheduler (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .phase               (phase),
        .init_done           (init_done),
        .cfg_cl              (cfg_cl),
        .cfg_trcd            (cfg_trcd),
        .candidate_valid     (candidate_valid),
        .candidate_write     (candidate_write),
        .candidate_bank      (candidate_bank),
        .candidate_row       (candidate_row),
        .candidate_column    (candidate_column),
        .candidate_id        (candidate_id),
        .candidate_slot      (candidate_slot),
        .candidate_position  (candidate_position),
        .refresh_request     (refresh_request),
        .grant_valid         (grant_valid),
        .grant_rank          (grant_rank),
        .grant_core          (grant_core),
        .grant_write         (grant_write),
        .grant_bank          (grant_bank),
        .grant_row           (grant_row),
        .grant_column        (grant_column),
        .grant_id            (grant_id),
        .grant_slot          (grant_slot),
        .grant_position      (grant_position),
        .refresh_grant_valid (refresh_grant_valid),
        .refresh_grant_rank  (refresh_grant_rank)
    );

    // Command block and burst timeline
    wire        write_line_go;
    wire [1:0]  write_line_core;
    wire [1:0]  write_line_rank;
    wire [1:0]  write_line_slot;
    wire        lane_write_start;
    wire        lane_read_start;
    wire [1:0]  lane_read_rank;

    ddr_command u_command (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .cfg_cl              (cfg_cl),
        .cfg_trcd            (cfg_trcd),
        .cfg_trp             (cfg_trp),
        .cfg_trfc            (cfg_trfc),
        .cfg_tmrd            (cfg_tmrd),
        .cfg_init_wait       (cfg_init_wait),
        .cfg_emrs            (cfg_emrs),
        .init_start          (init_start),
        .init_done           (init_done),
        .init_busy           (init_busy),
        .phase               (phase),
        .grant_valid         (grant_valid),
        .grant_rank          (grant_rank),
        .grant_core          (grant_core),
        .grant_write         (grant_write),
        .grant_bank          (grant_bank),
        .grant_row           (grant_row),
        .grant_column        (grant_column),
        .grant_slot          (grant_slot),
        .refresh_grant_valid (refresh_grant_valid),
        .refresh_grant_rank  (refresh_grant_rank),
        .ck_out              (ck_out),
        .ddr_cke             (ddr_cke),
        .ddr_cs_n            (ddr_cs_n),
        .ddr_ras_n           (ddr_ras_n),
        .ddr_cas_n           (ddr_cas_n),
        .ddr_we_n            (ddr_we_n),
        .ddr_ba              (ddr_ba),
        .ddr_addr            (ddr_addr),
        .write_line_go       (write_line_go),
        .write_line_core     (write_line_core),
        .write_line_rank     (write_line_rank),
        .write_line_slot     (write_line_slot),
        .lane_write_start    (lane_write_start),
        .lane_read_start     (lane_read_start),
        .lane_read_rank      (lane_read_rank)
    );

    // Line store
    wire [63:0] write_word;
    wire        write_word_valid;
    wire        read_word_valid;
    wire [63:0] read_word_data;
    wire        read_word_error;
    wire        read_word_uncorrectable = |ecc_uncorrected_count;
    wire        read_word_last;
    wire        read_line_error;

    line_store u_line (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .data_valid          (data_valid),
        .data_ready          (data_ready),
        .data_word           (data_word),
        .data_rank           (data_rank),
        .data_slot           (data_slot),
        .data_index          (data_index),
        .write_slot_free     (write_slot_free),
        .write_line_full     (write_line_full),
        .write_line_go       (write_line_go),
        .write_line_core     (write_line_core),
        .write_line_rank     (write_line_rank),
        .write_line_slot     (write_line_slot),
        .write_word          (write_word),
        .write_word_valid    (write_word_valid),
        .grant_valid         (grant_valid),
        .grant_write         (grant_write),
        .grant_rank          (grant_rank),
        .grant_core          (grant_core),
        .grant_bank          (grant_bank),
        .grant_row           (grant_row),
        .grant_column        (grant_column),
        .grant_id            (grant_id),
        .read_slot_free      (read_slot_free),
        .read_word_valid     (read_word_valid),
        .read_word_data      (read_word_data),
        .read_word_error     (read_word_error),
        .read_word_uncorrectable (read_word_uncorrectable),
        .read_word_last      (read_word_last),
        .read_line_error     (read_line_error),
        .error_address_valid (error_address_valid),
        .error_address       (error_address),
        .return_valid        (return_valid),
        .return_data         (return_data),
        .return_id           (return_id),
        .return_last         (return_last),
        .return_error        (return_error),
        .return_pop          (return_pop),
        .return_idle         (return_idle)
    );

    // ECC and lanes
    wire [79:0] lane_write_pair;
    wire [4:0]  lane_gate_open;
    wire [79:0] lane_fifo_data;
    wire [14:0] lane_fifo_count;
    wire [4:0]  lane_fifo_pop;
    wire [4:0]  lane_fifo_flush;
    wire        read_pair_valid;
    wire [79:0] read_pair;
    wire        read_pair_error;
    wire        read_pair_last;
    wire        read_pair_line_error;

    ecc_encode u_encode (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .word        (write_word),
        .word_valid  (write_word_valid),
        .lane_pair   (lane_write_pair)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
            ddr_lane u_lane (
                .clk         (clk_core),
                .rst_n       (rst_n),
                .scan_mode   (scan_mode),
                .write_start (lane_write_start),
                .write_pair  (lane_write_pair[16*lane +: 16]),
                .dq_out      (dq_out[8*lane +: 8]),
                .dm_out      (dm_out[lane]),
                .dq_oe       (dq_oe[lane]),
                .dqs_out     (dqs_out[lane]),
                .dqs_oe      (dqs_oe[lane]),
                .dqs_in      (dqs_in[lane]),
                .dq_in       (dq_in[8*lane +: 8]),
                .gate_open   (lane_gate_open[lane]),
                .fifo_data   (lane_fifo_data[16*lane +: 16]),
                .fifo_count  (lane_fifo_count[3*lane +: 3]),
                .fifo_pop    (lane_fifo_pop[lane]),
                .fifo_flush  (lane_fifo_flush[lane])
            );
        end
    endgenerate

    read_control u_read (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .cfg_gate_offset (cfg_gate_offset),
        .read_start      (lane_read_start),
        .read_rank       (lane_read_rank),
        .gate_open       (lane_gate_open),
        .fifo_data       (lane_fifo_data),
        .fifo_count      (lane_fifo_count),
        .fifo_pop        (lane_fifo_pop),
        .fifo_flush      (lane_fifo_flush),
        .pair_valid      (read_pair_valid),
        .pair            (read_pair),
        .pair_error      (read_pair_error),
        .pair_last       (read_pair_last),
        .line_error      (read_pair_line_error),
        .strobe_error    (strobe_error)
    );

    ecc_decode u_decode (
        .clk                   (clk_core),
        .rst_n                 (rst_n),
        .pair_valid            (read_pair_valid),
        .pair                  (read_pair),
        .pair_error            (read_pair_error),
        .pair_last             (read_pair_last),
        .line_error_in         (read_pair_line_error),
        .word_valid            (read_word_valid),
        .word                  (read_word_data),
        .word_error            (read_word_error),
        .word_last             (read_word_last),
        .line_error            (read_line_error),
        .ecc_corrected_count   (ecc_corrected_count),
        .ecc_uncorrected_count (ecc_uncorrected_count)
    );

endmodule
