`timescale 1ns/1ps
// Self-checking top-level testbench of kulan_ddrc
module kulan_ddrc_tb;
  import kulan_tb_pkg::*;
  import reference_model_pkg::*;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic checks_on = 1'b0;

  logic        core_req_valid [CORES];
  logic        core_req_ready [CORES];
  logic        core_req_write [CORES];
  logic [31:0] core_req_addr [CORES];
  logic [3:0]  core_req_id [CORES];
  logic        core_wr_valid [CORES];
  logic        core_wr_ready [CORES];
  logic [63:0] core_wr_data [CORES];
  logic        core_rd_valid [CORES];
  logic        core_rd_ready [CORES];
  logic [63:0] core_rd_data [CORES];
  logic [3:0]  core_rd_id [CORES];
  logic        core_rd_last [CORES];
  logic        core_rd_error [CORES];

  logic        ck_out;
  logic [3:0]  ddr_cke;
  logic [3:0]  ddr_cs_n;
  logic        ddr_ras_n;
  logic        ddr_cas_n;
  logic        ddr_we_n;
  logic [1:0]  ddr_ba;
  logic [12:0] ddr_addr;
  logic [39:0] dq_out;
  logic [39:0] dq_in;
  logic [4:0]  dm_out;
  logic [4:0]  dq_oe;
  logic [4:0]  dqs_oe;
  logic [4:0]  dqs_out;
  logic [4:0]  dqs_in;

  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [13:0] scan_out;

  kulan_ddrc dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .core0_req_valid (core_req_valid[0]),
    .core0_req_ready (core_req_ready[0]),
    .core0_req_write (core_req_write[0]),
    .core0_req_addr  (core_req_addr[0]),
    .core0_req_id    (core_req_id[0]),
    .core0_wr_valid  (core_wr_valid[0]),
    .core0_wr_ready  (core_wr_ready[0]),
    .core0_wr_data   (core_wr_data[0]),
    .core0_rd_valid  (core_rd_valid[0]),
    .core0_rd_ready  (core_rd_ready[0]),
    .core0_rd_data   (core_rd_data[0]),
    .core0_rd_id     (core_rd_id[0]),
    .core0_rd_last   (core_rd_last[0]),
    .core0_rd_error  (core_rd_error[0]),
    .core1_req_valid (core_req_valid[1]),
    .core1_req_ready (core_req_ready[1]),
    .core1_req_write (core_req_write[1]),
    .core1_req_addr  (core_req_addr[1]),
    .core1_req_id    (core_req_id[1]),
    .core1_wr_valid  (core_wr_valid[1]),
    .core1_wr_ready  (core_wr_ready[1]),
    .core1_wr_data   (core_wr_data[1]),
    .core1_rd_valid  (core_rd_valid[1]),
    .core1_rd_ready  (core_rd_ready[1]),
    .core1_rd_data   (core_rd_data[1]),
    .core1_rd_id     (core_rd_id[1]),
    .core1_rd_last   (core_rd_last[1]),
    .core1_rd_error  (core_rd_error[1]),
    .core2_req_valid (core_req_valid[2]),
    .core2_req_ready (core_req_ready[2]),
    .core2_req_write (core_req_write[2]),
    .core2_req_addr  (core_req_addr[2]),
    .core2_req_id    (core_req_id[2]),
    .core2_wr_valid  (core_wr_valid[2]),
    .core2_wr_ready  (core_wr_ready[2]),
    .core2_wr_data   (core_wr_data[2]),
    .core2_rd_valid  (core_rd_valid[2]),
    .core2_rd_ready  (core_rd_ready[2]),
    .core2_rd_data   (core_rd_data[2]),
    .core2_rd_id     (core_rd_id[2]),
    .core2_rd_last   (core_rd_last[2]),
    .core2_rd_error  (core_rd_error[2]),
    .core3_req_valid (core_req_valid[3]),
    .core3_req_ready (core_req_ready[3]),
    .core3_req_write (core_req_write[3]),
    .core3_req_addr  (core_req_addr[3]),
    .core3_req_id    (core_req_id[3]),
    .core3_wr_valid  (core_wr_valid[3]),
    .core3_wr_ready  (core_wr_ready[3]),
    .core3_wr_data   (core_wr_data[3]),
    .core3_rd_valid  (core_rd_valid[3]),
    .core3_rd_ready  (core_rd_ready[3]),
    .core3_rd_data   (core_rd_data[3]),
    .core3_rd_id     (core_rd_id[3]),
    .core3_rd_last   (core_rd_last[3]),
    .core3_rd_error  (core_rd_error[3]),
    .ck_out          (ck_out),
    .ddr_cke         (ddr_cke),
    .ddr_cs_n        (ddr_cs_n),
    .ddr_ras_n       (ddr_ras_n),
    .ddr_cas_n       (ddr_cas_n),
    .ddr_we_n        (ddr_we_n),
    .ddr_ba          (ddr_ba),
    .ddr_addr        (ddr_addr),
    .dq_out          (dq_out),
    .dq_in           (dq_in),
    .dm_out          (dm_out),
    .dq_oe           (dq_oe),
    .dqs_oe          (dqs_oe),
    .dqs_out         (dqs_out),
    .dqs_in          (dqs_in),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_mode       (1'b0),
    .scan_enable     (1'b0),
    .scan_in         (14'h0000),
    .scan_out        (scan_out)
  );

  for (genvar c = 0; c < CORES; c++) begin : g_core
    core_driver #(.CORE(c)) u_driver (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .checks_on  (checks_on),
      .req_valid  (core_req_valid[c]),
      .req_ready  (core_req_ready[c]),
      .req_write  (core_req_write[c]),
      .req_addr   (core_req_addr[c]),
      .req_id     (core_req_id[c]),
      .wr_valid   (core_wr_valid[c]),
      .wr_ready   (core_wr_ready[c]),
      .wr_data    (core_wr_data[c]),
      .rd_valid   (core_rd_valid[c]),
      .rd_ready   (core_rd_ready[c]),
      .rd_data    (core_rd_data[c]),
      .rd_id      (core_rd_id[c]),
      .rd_last    (core_rd_last[c]),
      .rd_error   (core_rd_error[c])
    );
  end

  ddr_model u_dram (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .checks_on  (checks_on),
    .ck_out     (ck_out),
    .ddr_cke    (ddr_cke),
    .ddr_cs_n   (ddr_cs_n),
    .ddr_ras_n  (ddr_ras_n),
    .ddr_cas_n  (ddr_cas_n),
    .ddr_we_n   (ddr_we_n),
    .ddr_ba     (ddr_ba),
    .ddr_addr   (ddr_addr),
    .dq_out     (dq_out),
    .dm_out     (dm_out),
    .dqs_out    (dqs_out),
    .dq_oe      (dq_oe),
    .dqs_oe     (dqs_oe),
    .dq_in      (dq_in),
    .dqs_in     (dqs_in)
  );

  ddr_phase_checker u_phase (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .checks_on  (checks_on),
    .ck_out     (ck_out),
    .ddr_cke    (ddr_cke),
    .ddr_cs_n   (ddr_cs_n),
    .ddr_ras_n  (ddr_ras_n),
    .ddr_cas_n  (ddr_cas_n),
    .ddr_we_n   (ddr_we_n),
    .ddr_ba     (ddr_ba),
    .ddr_addr   (ddr_addr),
    .dq_out     (dq_out),
    .dm_out     (dm_out),
    .dqs_out    (dqs_out),
    .dq_oe      (dq_oe),
    .dqs_oe     (dqs_oe)
  );

  reg_driver u_reg (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .checks_on  (checks_on),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Clocks
  real half_period_ns;

  initial begin
    real period;
    period = 7.2727;
    void'($value$plusargs("period_ns=%f", period));
    half_period_ns = $floor(period * 500.0 + 0.5) / 1000.0;
    core_period_ns = 2.0 * half_period_ns;
    forever begin
      #(half_period_ns);
      core_rise_ns = $realtime;
      clk_core = 1'b1;
      #(half_period_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(13.0);
    forever #(20.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    core_cycle++;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait until the given ports are idle and, for all four, nothing is left in flight
  task automatic wait_drained(bit [3:0] cores, string what, int stall_limit = 8000);
    scoreboard.start_wait();
    do
      @(posedge clk_core);
    while (!scoreboard.wait_over(cores, what, stall_limit));
    // Let the last write bursts reach the DRAM
    wait_cycles(60);
  endtask

  // Wait until every queued request has been on the bus, then give the last read lines time to
  // reach the store. Every port must then be offering a word.
  task automatic wait_requests_issued();
    int waiting;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      waiting = 0;
      for (int c = 0; c < CORES; c++)
        waiting += request_queue[c].size() + !driver_idle[c];
      foreach (scoreboard.order_list[i])
        waiting += scoreboard.order_list[i].size();
    end while (waiting != 0 && waited < 8000);
    if (waiting != 0)
      fail("watchdog", $sformatf("%0d requests still off the bus after %0d core cycles", waiting, waited));
    wait_cycles(100);
    for (int c = 0; c < CORES; c++)
      if (core_rd_valid[c] !== 1'b1)
        fail("stall", $sformatf("core %0d offers no read word with its lines waiting", c));
  endtask

  // All ports stalled with six lines each waiting in the store
  task automatic hold_lines();
    for (int c = 0; c < CORES; c++) begin
      read_ready_mode[c] = READY_STALLED;
      for (int i = 0; i < 6; i++)
        stimulus::push(c, 1'b0, stimulus::private_key(c, i % RANKS, $urandom % BANKS));
    end
    wait_requests_issued();
  endtask

  task automatic wait_words_taken();
    int left;
    repeat (200) begin
      @(posedge clk_core);
      left = 0;
      for (int c = 0; c < CORES; c++)
        left += words_to_take[c];
      if (left == 0)
        return;
    end
    fail("watchdog", $sformatf("%0d read words not taken in 200 core cycles", left));
  endtask

  // Register accesses through the register driver
  task automatic registers_done();
    while (register_completed < register_queued)
      @(posedge clk_reg);
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] value);
    queue_register(1'b0, 1'b0, address, 32'h0);
    registers_done();
    value = register_result;
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] value);
    queue_write(address, value);
    registers_done();
  endtask

  // Resets
  task automatic power_on(bit requests_at_release = 1'b0);
    // Both resets stay released for six clk_reg cycles before they are asserted. Random-start and
    // gate-level runs begin with random flops, and an asynchronous reset acts only on its falling
    // edge, so the reset nets must settle high first to reach the idle strobe domains too.
    repeat (6) @(posedge clk_reg);
    #(1.0);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_core);
    checks_on = 1'b1;
    repeat (3) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    release_core(requests_at_release);
  endtask

  // Release rst_core_n on a clk_core edge; with requests, the ports see them from that same edge
  task automatic release_core(bit with_requests);
    @(negedge clk_core);
    present_from_release = with_requests;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(negedge clk_core);
    present_from_release = 1'b0;
  endtask

  // rst_core_n falls at a random point of a core cycle
  task automatic assert_core_reset();
    #(0.1 + ($urandom % 7000) / 1000.0);
    rst_core_n = 1'b0;
    note("rst_core_n asserted");
    scoreboard.core_reset();
    stimulus::next_epoch();
    injection.delete();
    init_start_written = 1'b0;
  endtask

  // Register programming and init
  task automatic start_init();
    init_start_written = 1'b1;
    write_register(REG_CONTROL, 32'h1);
  endtask

  task automatic wait_init_done();
    bit [31:0] status;
    longint deadline;
    deadline = core_cycle + 4*timing.init_wait + 4*(timing.trp + 2*timing.trfc + 2*timing.tmrd) + 3000;
    forever begin
      read_register(REG_STATUS, status);
      if (status[0]) begin
        if (status[1])
          fail("register", "STATUS shows init_done and init_busy together");
        if (u_dram.init_state != u_dram.INIT_READY && u_dram.init_state != u_dram.INIT_WAIT_DONE)
          fail("init", $sformatf("init_done read while the DRAM is in %s", u_dram.init_state.name()));
        break;
      end
      if (core_cycle > deadline) begin
        fail("init", $sformatf("init_done not set (STATUS 0x%08h)", status));
        break;
      end
    end
  endtask

  task automatic program_and_init(timing_t t);
    register_plan::program_timing(t);
    registers_done();
    start_init();
    wait_init_done();
  endtask

  task automatic check_error_registers();
    register_plan::check_errors(scoreboard.expect_corrected, scoreboard.expect_uncorrected, scoreboard.expect_strobe);
    registers_done();
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR_CLEAR, 32'h0);
    scoreboard.expect_corrected = 0;
    scoreboard.expect_uncorrected = 0;
    scoreboard.expect_strobe = 0;
    check_error_registers();
  endtask

  task automatic default_settings();
    for (int c = 0; c < CORES; c++) begin
      read_ready_mode[c] = READY_ALWAYS;
      request_gap_percent[c] = 0;
      data_gap_percent[c] = 0;
      early_write_data[c] = 1'b0;
    end
    round_trip_ns[0] = 11.0;
    round_trip_ns[1] = 12.5;
    round_trip_ns[2] = 14.0;
    round_trip_ns[3] = 16.0;
  endtask

  // Tests

  // Byte n of the line holds n, so every beat and lane shows which bytes it carries
  task automatic check_line_layout();
    line_key_t key;
    request_t request;
    bit [319:0] beats;
    key = stimulus::private_key(0, 2, 1);
    request.write = 1'b1;
    request.address = line_address(key);
    for (int n = 0; n < 32; n++)
      request.data[8*n +: 8] = 8'(n);
    request_queue[0].push_back(request);
    stimulus::push(0, 1'b0, key);
    wait_drained(4'hF, "line layout");
    if (!u_dram.memory.exists(key)) begin
      fail("line layout", $sformatf("%s was never written", key_text(key)));
      return;
    end
    beats = u_dram.memory[key];
    for (int beat = 0; beat < 8; beat++)
      for (int lane = 0; lane < 4; lane++)
        if (beats[40*beat + 8*lane +: 8] != 8'(4*beat + lane))
          fail("line layout", $sformatf("beat %0d lane %0d holds byte 0x%02h, expected byte %0d", beat, lane,
               beats[40*beat + 8*lane +: 8], 4*beat + lane));
  endtask

  // All four ranks loaded with one read/write mix
  task automatic test_mix(int write_percent, int per_core, bit workload);
    power_on();
    program_and_init(register_plan::standard_timing());
    early_write_data[1] = workload;
    scoreboard.measure_enable = 1'b1;
    for (int c = 0; c < CORES; c++)
      stimulus::random_traffic(c, per_core, write_percent, 4'hF, workload ? 10 : 0, workload ? 4 : 0);
    wait_drained(4'hF, "loaded traffic");
    scoreboard.measure_enable = 1'b0;
    if (write_percent == 100) begin
      for (int c = 0; c < CORES; c++)
        for (int i = 0; i < 12; i++)
          stimulus::push(c, 1'b0, stimulus::recent[c][i]);
      wait_drained(4'hF, "read-back");
      note("line layout");
      check_line_layout();
    end
    check_error_registers();
    $display("FIGURE burst_interval_cycles %0d", scoreboard.burst_interval_figure());
    if (workload) begin
      $display("FIGURE load_start_ns %0d", int'(scoreboard.load_start_ns));
      $display("FIGURE load_end_ns %0d", int'(scoreboard.load_end_ns));
    end
  endtask

  // Requests accepted at the pins, counted on the rising edge
  int pin_accepts [CORES];

  always @(posedge clk_core)
    for (int c = 0; c < CORES; c++)
      if (core_req_valid[c] === 1'b1 && core_req_ready[c] === 1'b1)
        pin_accepts[c]++;

  // All four cores offer reads to one rank in every cycle while nothing leaves the queues. The
  // ports take their first requests at once, so counting starts 12 cycles in. Each core then
  // has one acceptance in every four cycles and keeps offering, since it has sixteen read IDs.
  task automatic check_enqueue_share(int rank);
    int first [CORES];
    int count;
    bit [3:0] stopped;
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < IDS; i++)
        stimulus::push(c, 1'b0, stimulus::private_key(c, rank, $urandom % BANKS));
    wait_cycles(12);
    @(negedge clk_core);
    for (int c = 0; c < CORES; c++)
      first[c] = pin_accepts[c];
    stopped = '0;
    repeat (32) begin
      @(negedge clk_core);
      for (int c = 0; c < CORES; c++)
        if (core_req_valid[c] !== 1'b1)
          stopped[c] = 1'b1;
    end
    for (int c = 0; c < CORES; c++) begin
      count = pin_accepts[c] - first[c];
      if (stopped[c])
        fail("enqueue", $sformatf("core %0d stopped offering requests to rank %0d (%0d accepted)", c, rank, count));
      else if (count != 8)
        fail("enqueue", $sformatf("core %0d had %0d requests to rank %0d accepted in 32 cycles, expected 8",
             c, count, rank));
    end
  endtask

  // Wait until a core has had the given number of requests accepted in all
  task automatic wait_accepted(int core, int count, string what, int limit = 400);
    repeat (limit) begin
      if (requests_accepted[core] >= count)
        return;
      @(posedge clk_core);
    end
    fail("acceptance", $sformatf("%s: core %0d had %0d requests accepted, expected %0d", what, core,
         requests_accepted[core], count));
  endtask

  // Fifteen reads of one core and rank, a write to the line of one of them and a read of that
  // line. The core has sixteen read IDs, so these reads are as many as it can have outstanding,
  // and the write's order tag runs at most sixteen ahead of the dequeued reads.
  task automatic reads_then_write(int core, int rank, int position, string what);
    line_key_t keys [15];
    int first;
    first = requests_accepted[core];
    for (int i = 0; i < 15; i++) begin
      keys[i] = stimulus::private_key(core, rank, $urandom % BANKS);
      stimulus::push(core, 1'b0, keys[i]);
    end
    stimulus::push(core, 1'b1, keys[position]);
    stimulus::push(core, 1'b0, keys[position]);
    wait_accepted(core, first + 17, what);
  endtask

  // One core streaming to one rank with bank conflicts, hazards on lines, and long queues ahead of a write
  task automatic test_order();
    timing_t t;
    line_key_t pool [4];
    line_key_t key;
    t = register_plan::standard_timing();
    t.cl = 2;
    t.trcd = 2;
    t.trp = 2;
    t.tras = 5;
    t.twr = 2;
    t.twtr = 2;
    t.tmrd = 3;
    t.trc = 8;
    t.trfc = 6;
    t.trefi = 200;
    power_on();
    register_plan::program_timing(t);
    registers_done();

    note("reads queued before init_done, then a write to the first one's line and a read of it");
    reads_then_write(2, 3, 0, "reads queued before init_done");
    start_init();
    wait_init_done();
    wait_drained(4'hF, "reads queued before init_done");

    note("same bank, reads then writes");
    for (int i = 0; i < 24; i++)
      stimulus::push(0, 1'b0, stimulus::private_key(0, 1, 2));
    for (int i = 0; i < 24; i++)
      stimulus::push(0, 1'b1, stimulus::private_key(0, 1, 3));
    wait_drained(4'hF, "same-bank stream");

    note("alternating banks with hazards on four lines");
    for (int i = 0; i < 4; i++)
      pool[i] = stimulus::private_key(0, 1, i % 2);
    for (int i = 0; i < 80; i++) begin
      if ($urandom % 3 == 0)
        key = stimulus::private_key(0, 1, i % 2);
      else
        key = pool[$urandom % 4];
      stimulus::push(0, $urandom % 2, key);
    end
    wait_drained(4'hF, "alternating banks");

    note("35 writes to one rank, then a read of the last line");
    for (int c = 0; c < 2; c++)
      stimulus::random_traffic(c, 120, 50, 4'b0111, 0, 0);
    stimulus::random_traffic(3, 120, 50, 4'b0111, 0, 0);
    wait_cycles(200);
    for (int i = 0; i < 35; i++) begin
      key = stimulus::private_key(2, 3, $urandom % BANKS);
      stimulus::push(2, 1'b1, key);
    end
    stimulus::push(2, 1'b0, key);
    key = stimulus::private_key(2, 3, 1);
    for (int i = 0; i < 35; i++)
      stimulus::push(2, 1'b1, key);
    stimulus::push(2, 1'b0, key);
    wait_drained(4'hF, "35 writes");

    // With the twenty reads below, core 2 has sent more than 32 reads and 64 writes to rank 3,
    // so the write's order tag is past half its range and the reads' tags have wrapped
    note("reads held by a stalled port, then a write to a queued read's line and a read of it");
    for (int i = 0; i < 20; i++)
      stimulus::push(2, 1'b0, stimulus::private_key(2, 3, $urandom % BANKS));
    wait_drained(4'hF, "reads of rank 3");
    read_ready_mode[2] = READY_STALLED;
    reads_then_write(2, 3, 6, "reads held by a stalled port");
    wait_cycles(400);
    read_ready_mode[2] = READY_ALWAYS;
    wait_drained(4'hF, "reads held by a stalled port");

    replay_cases();
  endtask

  // Counterexamples of the issue and ordering models, replayed at the ports
  typedef struct {
    bit stall;
    int core;
    int rank;
    int bank;
    int line;
    bit write;
    int tck;
  } case_step_t;

  case_step_t case_steps [$];
  string case_comment;

  // Decimal field of a case line. %d would also take x and z digits.
  function automatic bit case_number(string word, output int value);
    value = word.atoi();
    if (word.len() == 0 || word == "-")
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (!(word[i] >= "0" && word[i] <= "9") && !(i == 0 && word[i] == "-"))
        return 1'b0;
    return 1'b1;
  endfunction

  // Words of a line split at blanks. Verilator's $sscanf returns -1 on a short line instead of the
  // count of fields read, so the count comes from here.
  function automatic void split_words(string text, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == "\t") begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
  endfunction

  // One request or stall per line after the comments; anything else fails the case
  function automatic bit read_case(string path);
    int file;
    int number;
    bit valid;
    string text;
    string field [$];
    case_step_t step;
    case_steps.delete();
    case_comment = "";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("replay", $sformatf("cannot open %s", path));
      return 1'b0;
    end
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"))
        text = text.substr(0, text.len() - 2);
      split_words(text, field);
      if (field.size() == 0)
        continue;
      if (field[0][0] == "#") begin
        if (case_comment == "")
          case_comment = text.substr(2, text.len() - 1);
        continue;
      end
      step = '{default: 0};
      if (field[0] == "stall") begin
        step.stall = 1'b1;
        valid = field.size() == 3 && case_number(field[1], step.core) && case_number(field[2], step.tck) &&
                step.core >= 0 && step.core < CORES;
      end else begin
        step.write = field.size() > 4 && field[4] == "write";
        valid = field.size() == 6 && case_number(field[0], step.core) && case_number(field[1], step.rank) &&
                case_number(field[2], step.bank) && case_number(field[3], step.line) &&
                case_number(field[5], step.tck) && (field[4] == "read" || field[4] == "write") &&
                step.core >= 0 && step.core < CORES && step.rank >= 0 && step.rank < RANKS &&
                step.bank >= 0 && step.bank < BANKS && step.line >= 0 && step.line < 128;
      end
      if (!valid) begin
        fail("replay", $sformatf("%s line %0d is no request: %s", path, number, text));
        $fclose(file);
        return 1'b0;
      end
      case_steps.push_back(step);
    end
    $fclose(file);

    // Lines are private to a core, so that the reference model knows the expected data
    foreach (case_steps[i])
      foreach (case_steps[j])
        if (!case_steps[i].stall && !case_steps[j].stall && case_steps[i].core != case_steps[j].core &&
            case_steps[i].rank == case_steps[j].rank && case_steps[i].bank == case_steps[j].bank &&
            case_steps[i].line == case_steps[j].line) begin
          fail("replay", $sformatf("%s: line %0d of rank %0d bank %0d is used by two cores", path,
               case_steps[i].line, case_steps[i].rank, case_steps[i].bank));
          return 1'b0;
        end
    if (case_steps.size() == 0) begin
      fail("replay", $sformatf("%s holds no request", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each case line gets its own row, and each replay of a case its own column
  function automatic line_key_t case_key(int number, int shift, case_step_t step);
    line_key_t key;
    key.rank = 2'(step.rank + shift);
    key.bank = 2'(step.bank);
    key.row = private_row((step.core + shift) % CORES, stimulus::epoch, 7'(step.line));
    key.column = 6'(2*number + shift);
    return key;
  endfunction

  function automatic void queue_init_start();
    init_start_written = 1'b1;
    queue_write(REG_CONTROL, 32'h1);
  endfunction

  // Lists that can still reach the bus: all but those whose oldest request is a read of a stalled
  // port with every line slot of its rank full
  function automatic int lists_issuable(bit [3:0] stalled);
    int count;
    int list;
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int r = 0; r < RANKS; r++) begin
        list = c*RANKS + r;
        if (scoreboard.order_list[list].size() != 0 &&
            !(stalled[c] && !scoreboard.order_list[list][0].write && scoreboard.lines_held[list] >= READ_SLOTS))
          count++;
      end
    end
    return count;
  endfunction

  // The case starts from a core reset. The cases expect the round robins to serve core 0 and rank 0
  // first, which the interface leaves open, so each case runs as written and with its cores and
  // ranks renumbered one up (shift 1). Requests with a negative tCK are offered before INIT_START,
  // the others at their tCK after the DRAM model finished init. Each request waits for the one
  // before it in the file to be accepted. If that takes 40 cycles before init, the queues are full
  // and init is started to let them drain.
  task automatic replay_case(int number, int shift, string name);
    case_step_t step;
    int core;
    bit [3:0] stalled;
    bit init_queued;
    int errors_before;
    int accepted;
    int waited;
    int previous_tck;

    errors_before = error_count;
    assert_core_reset();
    wait_cycles(20);
    release_core(1'b0);
    for (int c = 0; c < CORES; c++)
      read_ready_mode[c] = READY_ALWAYS;
    if (!read_case({"tests/cases/", name, ".txt"}))
      return;
    note($sformatf("case %s, shift %0d: %s", name, shift, case_comment));
    register_plan::program_timing(register_plan::standard_timing());
    registers_done();
    scoreboard.head_wait_max = 0;

    stalled = '0;
    init_queued = 1'b0;
    previous_tck = case_steps[0].tck;
    foreach (case_steps[i]) begin
      step = case_steps[i];
      if (step.tck < 0) begin
        wait_cycles(4*(step.tck - previous_tck));
      end else begin
        if (!init_queued)
          queue_init_start();
        init_queued = 1'b1;
        waited = 0;
        while (u_dram.init_state != u_dram.INIT_READY || u_dram.tck < u_dram.ready_tck + step.tck) begin
          @(posedge clk_core);
          waited++;
          if (waited > 4*step.tck + 4000) begin
            fail("replay", $sformatf("%s: tCK %0d after init not reached", name, step.tck));
            return;
          end
        end
      end
      previous_tck = step.tck;

      core = (step.core + shift) % CORES;
      if (step.stall) begin
        read_ready_mode[core] = READY_STALLED;
        stalled[core] = 1'b1;
        continue;
      end
      accepted = requests_accepted[core];
      stimulus::push(core, step.write, case_key(number, shift, step));
      waited = 0;
      while (requests_accepted[core] == accepted) begin
        @(posedge clk_core);
        waited++;
        if (waited == 40 && !init_queued) begin
          queue_init_start();
          init_queued = 1'b1;
        end
        if (waited > 8000) begin
          fail("replay", $sformatf("%s: request %0d not accepted in %0d core cycles", name, i, waited));
          return;
        end
      end
    end
    if (!init_queued)
      queue_init_start();
    wait_init_done();

    // A stalled port resumes once everything else has reached the bus
    if (stalled != 0) begin
      waited = 0;
      while (lists_issuable(stalled) != 0 && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited == 4000)
        fail("replay", $sformatf("%s: %0d cores and ranks still hold requests that could issue with ports stalled",
             name, lists_issuable(stalled)));
      wait_cycles(100);
      for (int c = 0; c < CORES; c++)
        if (stalled[c])
          read_ready_mode[c] = READY_ALWAYS;
    end
    wait_drained(4'hF, name);
    note($sformatf("case %s, shift %0d: %0d failures, longest wait of a line-ready oldest request %0d bursts of its rank",
         name, shift, error_count - errors_before, scoreboard.head_wait_max));
  endtask

  task automatic replay_cases();
    string names [11] = '{"model_bank_steal", "model_bus_spacing", "model_init_gate", "model_read_slot",
                          "model_reserve_after_grant", "model_reserve_write_offset", "model_tag_wrap_read",
                          "model_tag_wrap_write", "model_turnaround", "model_window_steal", "model_write_to_read"};
    scoreboard.head_wait_bound = 12;
    foreach (names[i])
      for (int shift = 0; shift < 2; shift++)
        replay_case(i, shift, names[i]);
    scoreboard.head_wait_bound = 0;
  endtask

  // Requests before init and from the first cycle after reset; the init sequence itself
  task automatic test_init();
    timing_t t;
    line_key_t key;
    bit [31:0] value;
    timing_t reset_values;

    for (int i = 0; i < 35; i++) begin
      key = stimulus::private_key(0, 0, $urandom % BANKS);
      stimulus::push(0, 1'b1, key);
      if (i == 20)
        stimulus::push(0, 1'b0, key);
    end
    stimulus::push(0, 1'b0, key);
    for (int c = 1; c < CORES; c++)
      stimulus::random_traffic(c, 24, 50, 4'hF, 30, 5);
    power_on(1'b1);
    wait_cycles(300);
    if (u_dram.init_state != u_dram.INIT_NO_CKE || scoreboard.bursts_seen != 0)
      fail("init", "DRAM activity before INIT_START");

    note("register reset values");
    reset_values = reset_timing();
    register_plan::check_timing(reset_values);
    queue_expect(REG_STATUS, 32'h0);
    check_error_registers();
    write_register(8'h06, 32'hFFFF_FFFF);
    queue_expect(8'h06, 32'h0);
    queue_expect(8'h07, 32'h0);
    queue_expect(8'h0D, 32'h0);
    queue_expect(8'hFF, 32'h0);

    note("init with the reset INIT_WAIT");
    t = reset_values;
    t.emrs = 13'($urandom);
    register_plan::program_timing(t);
    registers_done();
    start_init();
    wait_cycles(2000);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b10)
      fail("register", $sformatf("STATUS 0x%08h during INIT_WAIT, expected init_busy", value));
    write_register(REG_CONTROL, 32'h1);
    wait_init_done();

    note("RW-I fields after init_done");
    write_register(REG_TIMING0, timing0_value(register_plan::standard_timing()) ^ 32'h0000_0003);
    write_register(REG_TIMING1, 32'h0010_0020);
    write_register(REG_GATE, 32'h3333);
    write_register(REG_EMRS, 32'h1ABC);
    write_register(REG_CONTROL, 32'h1);
    register_plan::check_timing(t);
    queue_expect(REG_STATUS, 32'h1);
    wait_drained(4'hF, "requests queued before init");
  endtask

  // rst_core_n alone, then rst_reg_n alone, each in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    bit done;
    bit abandoned;
    timing_t t;
    longint bursts_before;
    int taken;
    int raced;
    bit close;
    real dropped_ns;

    t = register_plan::standard_timing();
    power_on();
    program_and_init(t);

    note("rst_core_n in mid-traffic");
    for (int c = 0; c < CORES; c++)
      stimulus::random_traffic(c, 150, 50, 4'hF, 10, 5);
    wait_cycles(1500);
    fork
      begin
        assert_core_reset();
        wait_cycles(40);
        for (int c = 0; c < CORES; c++)
          stimulus::random_traffic(c, 60, 50, 4'hF, 20, 5);
        release_core(1'b1);
      end
      begin
        @(negedge rst_core_n);
        repeat (3) @(posedge clk_reg);
        read_register(REG_TIMING0, value);
        if (rst_core_n !== 1'b1)
          fail("register port", "register read completed during the core reset");
        if (value != timing0_value(reset_timing()))
          fail("register", $sformatf("TIMING0 read across the core reset is 0x%08h, expected the reset value", value));
      end
    join
    wait_cycles(400);
    if (u_dram.init_state != u_dram.INIT_NO_CKE)
      fail("init", "DRAM left uninitialized state after rst_core_n without INIT_START");
    t = register_plan::standard_timing();
    program_and_init(t);
    wait_drained(4'hF, "traffic after rst_core_n");

    note("rst_reg_n in mid-traffic");
    for (int c = 0; c < CORES; c++)
      stimulus::random_traffic(c, 150, 50, 4'hF, 10, 5);
    wait_cycles(800);
    bursts_before = scoreboard.bursts_seen;
    abandoned = 1'b0;
    fork
      begin
        u_reg.access(1'b0, REG_GATE, 32'h0, value, done);
        abandoned = !done;
      end
      begin
        repeat (3) @(posedge clk_reg);
        #(0.1 + ($urandom % 39000) / 1000.0);
        rst_reg_n = 1'b0;
        note("rst_reg_n asserted");
      end
    join
    if (!abandoned)
      note("register access finished before rst_reg_n");
    repeat (6) @(posedge clk_reg);
    u_reg.reg_write <= 1'b0;
    u_reg.reg_addr <= REG_GATE;
    u_reg.reg_wdata <= 32'h0;
    repeat (2) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    u_reg.reg_req <= 1'b1;
    u_reg.complete(value, done);
    if (!done || value != {16'h0, t.gate})
      fail("register", $sformatf("GATE read raised with the rst_reg_n release: done %b value 0x%08h", done, value));
    if (scoreboard.bursts_seen == bursts_before)
      fail("resets", "DRAM traffic stopped during rst_reg_n");

    note("a write abandoned by rst_reg_n");
    fork
      u_reg.access(1'b1, REG_ERROR_CLEAR, 32'h0, value, done);
      begin
        repeat (2) @(posedge clk_reg);
        #(0.1 + ($urandom % 39000) / 1000.0);
        rst_reg_n = 1'b0;
      end
    join
    repeat (4) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    register_plan::check_timing(t);
    queue_expect(REG_STATUS, 32'h1);
    wait_drained(4'hF, "traffic across rst_reg_n");

    // The ports stall with lines waiting, take one to three words each and then see rst_core_n.
    // After it the ports stall again, so that lines are returned from the store.
    for (int round = 0; round < 3; round++) begin
      note($sformatf("rst_core_n while every port is inside a line (round %0d)", round));
      hold_lines();
      for (int c = 0; c < CORES; c++) begin
        words_to_take[c] = 1 + (c + round) % 3;
        read_ready_mode[c] = READY_COUNTED;
      end
      wait_words_taken();
      wait_cycles($urandom % 8);
      assert_core_reset();
      wait_cycles(20);
      release_core(1'b0);
      program_and_init(t);
      hold_lines();
      for (int c = 0; c < CORES; c++) begin
        read_ready_mode[c] = READY_RANDOM;
        stimulus::random_traffic(c, 60, 40, 4'hF, 10, 0);
      end
      wait_drained(4'hF, "traffic after rst_core_n inside lines");
    end
    for (int c = 0; c < CORES; c++)
      read_ready_mode[c] = READY_ALWAYS;

    // A GATE write raised during the core reset reaches the core a few cycles after the release.
    // rst_reg_n falls one to three core cycles after the release, and the requester drops reg_req
    // and puts other data on reg_wdata at once. The abandoned write may take effect with its own
    // data or not at all, never with the later data. Each try moves the release by one core cycle
    // against clk_reg, so that in some tries a clk_reg edge comes before the core takes the write.
    note("GATE write raised in the core reset, abandoned by rst_reg_n as other data arrive");
    taken = 0;
    raced = 0;
    for (int delay = 1; delay <= 3; delay++) begin
      for (int phase = 0; phase < 11; phase++) begin
        assert_core_reset();
        @(posedge clk_reg);
        u_reg.reg_write <= 1'b1;
        u_reg.reg_addr <= REG_GATE;
        u_reg.reg_wdata <= 32'h0000_5555;
        @(posedge clk_reg);
        u_reg.reg_req <= 1'b1;
        repeat (2) @(posedge clk_reg);
        wait_cycles(phase);
        release_core(1'b0);
        wait_cycles(delay);
        #(0.5);
        rst_reg_n = 1'b0;
        dropped_ns = $realtime;
        #(0.5);
        u_reg.reg_req = 1'b0;
        u_reg.reg_wdata = 32'h0000_6666;
        @(posedge clk_reg);
        close = $realtime - dropped_ns < 2.0*core_period_ns;
        repeat (2) @(posedge clk_reg);
        rst_reg_n <= 1'b1;
        read_register(REG_GATE, value);
        if (value == 32'h0000_5555) begin
          taken++;
          raced += close;
        end else if (value != {16'h0, reset_timing().gate})
          fail("register port", $sformatf("GATE reads 0x%08h after a write of 0x5555 abandoned by rst_reg_n %0d core cycles after rst_core_n rose",
               value, delay));
      end
    end
    note($sformatf("the abandoned GATE write took effect in %0d of 33 tries, %0d of them with a clk_reg edge within two core cycles of rst_reg_n",
         taken, raced));
    if (raced == 0)
      fail("register port", "no abandoned GATE write took effect with a clk_reg edge within two core cycles of rst_reg_n");
  endtask

  // Single-bit and double-bit errors injected on read data, in data and check bits
  function automatic bit [319:0] beat_mask(int beat, int bit_a, int bit_b = -1);
    bit [319:0] mask;
    mask = '0;
    mask[40*beat + bit_a] = 1'b1;
    if (bit_b >= 0)
      mask[40*beat + bit_b] = 1'b1;
    return mask;
  endfunction

  task automatic inject_and_read(int core, line_key_t key, bit [319:0] mask, bit write_first);
    injection_t inject;
    inject = '0;
    inject.beat_mask = mask;
    injection[key] = inject;
    if (write_first)
      stimulus::push(core, 1'b1, key);
    stimulus::push(core, 1'b0, key);
  endtask

  task automatic test_ecc();
    bit [319:0] cases [$];
    bit [319:0] mask;
    bit [31:0] value;
    line_key_t key;
    int beat;

    power_on();
    program_and_init(register_plan::standard_timing());
    for (int c = 1; c < CORES; c++) begin
      request_gap_percent[c] = 40;
      stimulus::random_traffic(c, 150, 50, 4'hF, 10, 0);
    end

    cases.push_back(beat_mask(0, 5));
    cases.push_back(beat_mask(7, 35));
    cases.push_back(beat_mask(2, 31) | beat_mask(5, 16));
    cases.push_back(beat_mask(3, 0, 9));
    cases.push_back(beat_mask(6, 20, 33));
    cases.push_back(beat_mask(0, 32, 39));
    cases.push_back(beat_mask(1, 8, 15) | beat_mask(4, 38));
    cases.push_back(beat_mask(7, 30, 31));
    foreach (cases[i]) begin
      inject_and_read(0, stimulus::private_key(0, i % RANKS, $urandom % BANKS), cases[i], i % 2 == 0);
      wait_drained(4'b0001, "ECC case");
      if (i == 3 || i == 7) begin
        queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
        registers_done();
      end
    end
    wait_drained(4'hF, "ECC cases");
    check_error_registers();
    queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
    clear_errors();

    note("random single and double errors");
    for (int c = 1; c < CORES; c++)
      stimulus::random_traffic(c, 100, 50, 4'hF, 10, 0);
    for (int i = 0; i < 48; i++) begin
      key = stimulus::private_key(0, $urandom % RANKS, $urandom % BANKS);
      beat = $urandom % 8;
      case ($urandom % 3)
        0: mask = '0;
        1: mask = beat_mask(beat, $urandom % 40);
        default: mask = beat_mask(beat, $urandom % 20, 20 + $urandom % 20);
      endcase
      inject_and_read(0, key, mask, $urandom % 2);
    end
    wait_drained(4'hF, "random ECC errors");
    check_error_registers();
    queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
    clear_errors();
  endtask

  // Small tREFI under load
  task automatic test_refresh();
    timing_t t;
    longint start_tck;
    int least;
    int held;
    t = register_plan::standard_timing();
    t.trefi = 40;
    t.trfc = 4;
    power_on();
    program_and_init(t);
    read_ready_mode[3] = READY_RANDOM;
    early_write_data[1] = 1'b1;
    data_gap_percent[2] = 30;
    request_gap_percent[0] = 20;
    start_tck = u_dram.tck;
    for (int c = 0; c < CORES; c++)
      stimulus::random_traffic(c, 300, 50, 4'hF, 10, 4);
    wait_drained(4'hF, "traffic with refresh");
    least = int'((u_dram.tck - start_tck) / (t.trefi + 16)) - 1;
    for (int r = 0; r < RANKS; r++)
      if (u_dram.refresh_count[r] < least)
        fail("refresh", $sformatf("rank %0d got %0d REFRESH commands, expected at least %0d",
             r, u_dram.refresh_count[r], least));

    // A rank's last read before its refresh has its D at least 9 tCK ahead of the due tCK. With
    // CL 2, tRAS 7 and tRP 3 that read's bank is idle only 11 tCK after its D, so a REFRESH of
    // rank 1 often waits on its precharge. Rank 0 keeps the bus busy meanwhile, so that the last
    // read lands at a different distance from the due tCK in each tREFI.
    note("reads of rank 1 beside traffic of rank 0, with CL 2, tRAS 7 and tRP 3");
    assert_core_reset();
    wait_cycles(20);
    release_core(1'b0);
    t.cl = 2;
    t.tras = 7;
    t.trp = 3;
    program_and_init(t);
    held = u_dram.schedule_held[1];
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 60; i++) begin
        stimulus::push(c, 1'b0, stimulus::private_key(c, 1, $urandom % BANKS));
        stimulus::push(c, $urandom % 2, stimulus::private_key(c, 0, $urandom % BANKS));
      end
    end
    wait_drained(4'hF, "reads of rank 1");
    note($sformatf("%0d REFRESH commands of rank 1 waited on its precharge", u_dram.schedule_held[1] - held));
    if (u_dram.schedule_held[1] == held)
      fail("refresh", "no REFRESH of rank 1 waited on its precharge");
  endtask

  // One port holds rd_ready low while the others go on
  task automatic test_stall();
    int first;
    int lines;
    power_on();
    program_and_init(register_plan::standard_timing());
    read_ready_mode[1] = READY_STALLED;
    for (int i = 0; i < 40; i++)
      stimulus::push(1, 1'b0, stimulus::private_key(1, i % RANKS, $urandom % BANKS));
    wait_cycles(400);
    for (int c = 0; c < CORES; c++)
      if (c != 1)
        stimulus::random_traffic(c, 300, 40, 4'hF, 10, 0);
    wait_drained(4'b1101, "cores beside the stalled port", 12000);
    if (lines_received[1] != 0)
      fail("stall", "the stalled port took a line");
    note($sformatf("stalled port holds %0d reads", scoreboard.reads_outstanding(1)));
    read_ready_mode[1] = READY_ALWAYS;
    wait_drained(4'hF, "stalled port released");

    // Core 0's oldest read to bank 0 has no free line slot, so it must never hold the bank
    // for itself. Cores 2 and 3 keep rank 0 busy on the other banks so that waits are counted.
    note("core 0 stalled with reads of rank 0 bank 0, core 1 reading rank 0 bank 0");
    read_ready_mode[0] = READY_STALLED;
    lines = lines_received[0];
    first = requests_accepted[0];
    for (int i = 0; i < 8; i++)
      stimulus::push(0, 1'b0, stimulus::private_key(0, 0, 0));
    wait_accepted(0, first + 8, "stalled reads of bank 0");
    scoreboard.oldest_wait_core = 1;
    scoreboard.oldest_wait_rank = 0;
    scoreboard.oldest_wait_max = 0;
    scoreboard.oldest_wait_bound = 12;
    for (int i = 0; i < 60; i++) begin
      stimulus::push(1, 1'b0, stimulus::private_key(1, 0, 0));
      stimulus::push(2, 1'b0, stimulus::private_key(2, 0, 1 + i % 3));
      stimulus::push(2, 1'b0, stimulus::private_key(2, 0, 1 + (i + 1) % 3));
      stimulus::push(3, 1'b0, stimulus::private_key(3, 0, 1 + (i + 2) % 3));
      stimulus::push(3, 1'b0, stimulus::private_key(3, 0, 1 + i % 3));
    end
    wait_drained(4'b0010, "core 1 beside the stalled port");
    scoreboard.oldest_wait_bound = 0;
    note($sformatf("core 1: longest wait of its oldest read %0d bursts of rank 0", scoreboard.oldest_wait_max));
    if (lines_received[0] != lines)
      fail("stall", "the stalled port took a line");
    read_ready_mode[0] = READY_ALWAYS;
    wait_drained(4'hF, "stalled port released");

    // Core 0 sends more reads of two banks than it has line slots for rank 0, so a bank that
    // it reserved while it still had slots must be given up once its head can no longer issue
    for (int b = 0; b < BANKS; b += 2) begin
      note($sformatf("core 0 stalled with reads of rank 0 banks %0d and %0d, core 1 reading them", b, b + 1));
      read_ready_mode[0] = READY_STALLED;
      lines = lines_received[0];
      scoreboard.oldest_wait_core = 1;
      scoreboard.oldest_wait_rank = 0;
      scoreboard.oldest_wait_max = 0;
      scoreboard.oldest_wait_bound = 12;
      for (int i = 0; i < 10; i++)
        stimulus::push(0, 1'b0, stimulus::private_key(0, 0, b + i % 2));
      for (int i = 0; i < 60; i++)
        stimulus::push(1, 1'b0, stimulus::private_key(1, 0, b + i % 2));
      wait_drained(4'b0010, "core 1 beside the stalled port");
      scoreboard.oldest_wait_bound = 0;
      note($sformatf("core 1: longest wait of its oldest read %0d bursts of rank 0", scoreboard.oldest_wait_max));
      if (lines_received[0] != lines)
        fail("stall", "the stalled port took a line");
      read_ready_mode[0] = READY_ALWAYS;
      wait_drained(4'hF, "stalled port released");
    end

    // Each port in turn holds rd_ready low while the other three read and write on all ranks
    for (int stalled = 0; stalled < CORES; stalled++) begin
      note($sformatf("core %0d stalled, the others loaded", stalled));
      read_ready_mode[stalled] = READY_STALLED;
      lines = lines_received[stalled];
      for (int i = 0; i < 24; i++)
        stimulus::push(stalled, 1'b0, stimulus::private_key(stalled, i % RANKS, $urandom % BANKS));
      for (int c = 0; c < CORES; c++)
        if (c != stalled)
          stimulus::random_traffic(c, 80, 40, 4'hF, 10, 0);
      wait_drained(4'hF & ~(4'b0001 << stalled), "cores beside the stalled port", 12000);
      if (lines_received[stalled] != lines)
        fail("stall", $sformatf("stalled core %0d took a line", stalled));
      read_ready_mode[stalled] = READY_ALWAYS;
      wait_drained(4'hF, "stalled port released");
    end
  endtask

  // DR-1: strobe delay across the gate window and a missing pulse on one lane
  task automatic test_strobe();
    timing_t t;
    real delays [5] = '{16.5, 22.0, 29.0, 35.5, 41.5};
    injection_t inject;
    line_key_t faulty;
    t = register_plan::standard_timing();
    t.gate = 16'h6666;
    for (int r = 0; r < RANKS; r++)
      round_trip_ns[r] = 29.0;
    undriven_random = 1'b1;
    narrow_eye = 1'b1;
    power_on();
    program_and_init(t);
    for (int c = 1; c < CORES; c++) begin
      request_gap_percent[c] = 60;
      stimulus::random_traffic(c, 80, 50, 4'hF, 10, 0);
    end

    note("strobe delay across the gate window");
    for (int r = 0; r < RANKS; r++) begin
      foreach (delays[i]) begin
        faulty = stimulus::private_key(0, r, $urandom % BANKS);
        inject = '0;
        inject.round_trip_ps = int'(delays[i] * 1000.0);
        injection[faulty] = inject;
        stimulus::push(0, 1'b0, faulty);
        wait_drained(4'b0001, "strobe delay sweep");
      end
    end

    note("missing strobe pulse on one lane, then clean reads");
    for (int r = 0; r < RANKS; r++) begin
      for (int kind = 0; kind < 2; kind++) begin
        faulty = stimulus::private_key(0, r, $urandom % BANKS);
        inject = '0;
        inject.strobe_fault = kind == 0 ? STROBE_MISSING_HIGH : STROBE_MISSING_LOW;
        inject.strobe_lane = 3'((r + 2*kind) % LANES);
        inject.strobe_pulse = 2'(r);
        inject.strobe_outcome = OUTCOME_REALIGNED;
        injection[faulty] = inject;
        stimulus::push(0, 1'b0, faulty);
        stimulus::push(0, 1'b0, stimulus::private_key(0, r, (faulty.bank + 1) % BANKS));
        stimulus::push(0, 1'b0, stimulus::private_key(0, (r + 1) % RANKS, $urandom % BANKS));
        wait_drained(4'b0001, "missing strobe pulse");
      end
    end
    wait_drained(4'hF, "strobe runs");
    queue_expect(REG_STROBE_ERRORS, 32'(scoreboard.expect_strobe));
    registers_done();
  endtask

  // DR-1 outside the window and extra strobe edges, one read at a time on core 0
  task automatic strobe_case(int rank, real delay, strobe_fault_t fault, int lane, int pulse,
                             strobe_outcome_t outcome);
    injection_t inject;
    line_key_t key;
    bit [31:0] count;
    key = stimulus::private_key(0, rank, $urandom % BANKS);
    inject = '0;
    inject.round_trip_ps = int'(delay * 1000.0);
    inject.strobe_fault = fault;
    inject.strobe_lane = 3'(lane);
    inject.strobe_pulse = 2'(pulse);
    inject.strobe_outcome = outcome;
    injection[key] = inject;
    note($sformatf("faulty line %s, then a clean read of the same rank", key_text(key)));
    stimulus::push(0, 1'b0, key);
    stimulus::push(0, 1'b0, stimulus::private_key(0, rank, (key.bank + 1) % BANKS));
    wait_drained(4'b0001, "strobe case");
    read_register(REG_STROBE_ERRORS, count);
    if (outcome == OUTCOME_UNDEFINED && (count == scoreboard.expect_strobe || count == scoreboard.expect_strobe + 1)) begin
      note($sformatf("STROBE_ERRORS %0d after a read with an undefined outcome", count));
      scoreboard.expect_strobe = int'(count);
    end else if (count != scoreboard.expect_strobe) begin
      fail("strobe", $sformatf("STROBE_ERRORS %0d, expected %0d", count, scoreboard.expect_strobe));
      scoreboard.expect_strobe = int'(count);
    end
  endtask

  task automatic test_strobe_faults();
    timing_t t;
    t = register_plan::standard_timing();
    t.gate = 16'h6666;
    for (int r = 0; r < RANKS; r++)
      round_trip_ns[r] = 29.0;
    power_on();
    program_and_init(t);
    for (int c = 1; c < CORES; c++) begin
      request_gap_percent[c] = 60;
      stimulus::random_traffic(c, 60, 50, 4'hF, 10, 0);
    end
    for (int r = 0; r < RANKS; r++) begin
      note($sformatf("rank %0d: gate opens just after the first strobe edge", r));
      strobe_case(r, 13.0, STROBE_CLEAN, 0, 0, OUTCOME_UNDEFINED);
      note($sformatf("rank %0d: gate opens just before the preamble", r));
      strobe_case(r, 45.0, STROBE_CLEAN, 0, 0, OUTCOME_UNDEFINED);
      note($sformatf("rank %0d: extra strobe pulse inside the burst", r));
      strobe_case(r, 29.0, STROBE_EXTRA_INSIDE, r, r, OUTCOME_UNCOUNTED);
      note($sformatf("rank %0d: extra strobe pulse in the preamble", r));
      strobe_case(r, 29.0, STROBE_EXTRA_PREAMBLE, 4, 0, OUTCOME_UNCOUNTED);
      note($sformatf("rank %0d: strobe pulse after the postamble", r));
      strobe_case(r, 29.0, STROBE_EXTRA_AFTER, (r + 1) % LANES, 0, OUTCOME_CLEAN);
    end
    wait_drained(4'hF, "strobe faults");
  endtask

  // Rank and core service bounds
  task automatic test_fairness();
    line_key_t key;
    int reader;
    power_on();
    note("enqueue slot of rank 0 shared by four cores before init");
    check_enqueue_share(0);
    program_and_init(register_plan::standard_timing());
    wait_drained(4'hF, "reads queued before init");

    note("four ranks of reads, rank 0 alternating between two banks");
    scoreboard.rank_window_bound = 8;
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 200; i++) begin
        key = stimulus::private_key(c, $urandom % RANKS, $urandom % BANKS);
        if (key.rank == 0)
          key.bank = 2'(i % 2);
        stimulus::push(c, 1'b0, key);
      end
    end
    wait_drained(4'hF, "rank fairness");
    scoreboard.rank_window_bound = 0;

    note("rank 0 only: cores 0 and 3 on bank 0, core 1 on bank 1, core 2 on bank 2");
    scoreboard.core_wait_bound = 16;
    scoreboard.core_wait_mask = 4'hF;
    for (int i = 0; i < 100; i++) begin
      stimulus::push(0, 1'b0, stimulus::private_key(0, 0, 0));
      stimulus::push(1, 1'b0, stimulus::private_key(1, 0, 1));
      stimulus::push(2, 1'b0, stimulus::private_key(2, 0, 2));
      stimulus::push(3, 1'b0, stimulus::private_key(3, 0, 0));
    end
    wait_drained(4'hF, "bank reservation");
    scoreboard.core_wait_bound = 0;
    note($sformatf("longest core waits in bursts: %0d %0d %0d %0d",
         scoreboard.core_wait_max[0], scoreboard.core_wait_max[1], scoreboard.core_wait_max[2], scoreboard.core_wait_max[3]));

    // Core 1 stays idle, so each grant of core 3 follows one of core 0 and passes over core 2,
    // whose bank core 0 has just taken. Without its reservation core 2 would wait until core 0
    // runs out of reads.
    note("rank 3 only: cores 0 and 2 on bank 0, core 3 on bank 1");
    scoreboard.core_wait_bound = 16;
    scoreboard.core_wait_mask = 4'hF;
    scoreboard.core_wait_max = '{default: 0};
    for (int i = 0; i < 100; i++) begin
      stimulus::push(0, 1'b0, stimulus::private_key(0, 3, 0));
      stimulus::push(2, 1'b0, stimulus::private_key(2, 3, 0));
      stimulus::push(3, 1'b0, stimulus::private_key(3, 3, 1));
    end
    wait_drained(4'hF, "bank reservation on rank 3");
    scoreboard.core_wait_bound = 0;
    note($sformatf("longest core waits in bursts: %0d %0d %0d %0d",
         scoreboard.core_wait_max[0], scoreboard.core_wait_max[1], scoreboard.core_wait_max[2], scoreboard.core_wait_max[3]));

    // With one rank alone a read of a bank must wait 6 tCK after the previous read of it, and bursts
    // come every 5 tCK. Without its reservation the second core of a bank would meet the bank busy
    // at each of its turns while the first core takes it again in between.
    note("each rank alone: cores 0 and 1 on one bank, cores 2 and 3 on its neighbour");
    scoreboard.core_wait_bound = 12;
    scoreboard.core_wait_mask = 4'hF;
    scoreboard.core_wait_max = '{default: 0};
    for (int r = 0; r < RANKS; r++) begin
      for (int b = 0; b < BANKS; b += 2) begin
        for (int i = 0; i < 25; i++)
          for (int c = 0; c < CORES; c++)
            stimulus::push(c, 1'b0, stimulus::private_key(c, r, b + c / 2));
        wait_drained(4'hF, "shared banks");
      end
    end
    scoreboard.core_wait_bound = 0;
    note($sformatf("longest core waits in bursts: %0d %0d %0d %0d",
         scoreboard.core_wait_max[0], scoreboard.core_wait_max[1], scoreboard.core_wait_max[2], scoreboard.core_wait_max[3]));

    // Every write burst restarts tWTR for the reader, so without the write hold its reads could wait
    // indefinitely. The reading core differs by rank (2, 1, 0 and 3) and the next two cores write.
    for (int r = 0; r < RANKS; r++) begin
      reader = (6 - r) % CORES;
      note($sformatf("rank %0d alone: cores %0d and %0d writing, core %0d reading", r, (reader + 1) % CORES,
           (reader + 2) % CORES, reader));
      scoreboard.oldest_wait_core = reader;
      scoreboard.oldest_wait_rank = r;
      scoreboard.oldest_wait_max = 0;
      scoreboard.oldest_wait_bound = 12;
      for (int i = 0; i < 80; i++) begin
        stimulus::push((reader + 1) % CORES, 1'b1, stimulus::private_key((reader + 1) % CORES, r, $urandom % BANKS));
        stimulus::push((reader + 2) % CORES, 1'b1, stimulus::private_key((reader + 2) % CORES, r, $urandom % BANKS));
        if (i % 2 == 0)
          stimulus::push(reader, 1'b0, stimulus::private_key(reader, r, $urandom % BANKS));
      end
      wait_drained(4'hF, "write hold");
      scoreboard.oldest_wait_bound = 0;
      note($sformatf("core %0d: longest wait of its oldest read %0d bursts of rank %0d", reader,
           scoreboard.oldest_wait_max, r));
    end
  endtask

  // Verdict
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    scoreboard.final_check();
    note($sformatf("%0d bursts, %0d lines checked, %0d write bursts checked, refreshes %0d %0d %0d %0d, %0d checked against the schedule",
         scoreboard.bursts_seen, scoreboard.lines_checked, scoreboard.writes_checked, u_dram.refresh_count[0], u_dram.refresh_count[1],
         u_dram.refresh_count[2], u_dram.refresh_count[3], u_dram.schedule_checked));
    note($sformatf("most requests of one core and rank not yet on the bus: %0d when a read was accepted, %0d after a write",
         scoreboard.deepest_read, scoreboard.deepest_write));
    if (scoreboard.interval_count > 0)
      note($sformatf("loaded window: %0d intervals, mean %0.3f core cycles, longest %0d, %0d longer than 5 tCK (%0d with a REFRESH in the gap)",
           scoreboard.interval_count, real'(scoreboard.interval_sum) / scoreboard.interval_count, scoreboard.interval_max,
           scoreboard.interval_long, scoreboard.interval_long_refresh));
    if (scoreboard.read_return_count > 0)
      $display("FIGURE read_return_cycles %0d", scoreboard.read_return_max);
    $display("FIGURE cycles %0d", core_cycle);
    foreach (failures_by_rule[rule])
      note($sformatf("%0d failures of rule %s", failures_by_rule[rule], rule));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", error_count);
    $finish;
  endtask

  string test_name = "workload";
  longint limit_cycles = 150000;
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    default_settings();
    note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "workload": test_mix(50, 700, 1'b1);
      "reads": test_mix(0, 500, 1'b0);
      "writes": test_mix(100, 500, 1'b0);
      "order": test_order();
      "init": test_init();
      "resets": test_resets();
      "ecc": test_ecc();
      "refresh": test_refresh();
      "stall": test_stall();
      "strobe": test_strobe();
      "strobe_faults": test_strobe_faults();
      "fairness": test_fairness();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    registers_done();
    finish_run();
  end

  // Watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    #(1.0);
    #(real'(limit_cycles) * core_period_ns);
    fail("watchdog", $sformatf("test %s still running after %0d core cycles", test_name, limit_cycles));
    finish_run();
  end

endmodule
