`timescale 1ns/1ps
// Shared types, settings and helpers of the kulan_ddrc testbench
package kulan_tb_pkg;

  localparam int CORES = 4;
  localparam int RANKS = 4;
  localparam int BANKS = 4;
  localparam int LANES = 5;
  localparam int IDS = 16;

  // Register numbers
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_TIMING0 = 8'h02;
  localparam bit [7:0] REG_TIMING1 = 8'h03;
  localparam bit [7:0] REG_GATE = 8'h04;
  localparam bit [7:0] REG_EMRS = 8'h05;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h08;
  localparam bit [7:0] REG_ECC_UNCORRECTED = 8'h09;
  localparam bit [7:0] REG_ECC_ADDRESS = 8'h0A;
  localparam bit [7:0] REG_STROBE_ERRORS = 8'h0B;
  localparam bit [7:0] REG_ERROR_CLEAR = 8'h0C;

  typedef struct packed {
    bit [1:0]  rank;
    bit [1:0]  bank;
    bit [12:0] row;
    bit [5:0]  column;
  } line_key_t;

  typedef struct packed {
    bit         write;
    bit [31:0]  address;
    bit [255:0] data;
  } request_t;

  // Strobe faults injected on one lane of a read burst
  typedef enum bit [2:0] {
    STROBE_CLEAN,
    STROBE_MISSING_HIGH,
    STROBE_MISSING_LOW,
    STROBE_EXTRA_INSIDE,
    STROBE_EXTRA_PREAMBLE,
    STROBE_EXTRA_AFTER
  } strobe_fault_t;

  // What a read with a strobe fault must show: a clean line, a realigned line
  // (rd_error, zeros for the missing word, counted), a line with no defined data
  // that is not counted, or a line whose count is not defined either
  typedef enum bit [1:0] {
    OUTCOME_CLEAN,
    OUTCOME_REALIGNED,
    OUTCOME_UNCOUNTED,
    OUTCOME_UNDEFINED
  } strobe_outcome_t;

  typedef struct packed {
    bit [319:0]      beat_mask;
    int              round_trip_ps;
    strobe_fault_t   strobe_fault;
    bit [2:0]        strobe_lane;
    bit [1:0]        strobe_pulse;
    strobe_outcome_t strobe_outcome;
  } injection_t;

  typedef struct packed {
    int cl;
    int trcd;
    int trp;
    int tras;
    int twr;
    int twtr;
    int tmrd;
    int trc;
    int trfc;
    int trefi;
    int init_wait;
    bit [15:0] gate;
    bit [12:0] emrs;
  } timing_t;

  // Run state shared by all bench modules
  timing_t timing;
  real core_period_ns = 7.2727;
  real core_rise_ns;
  longint core_cycle;
  int error_count;
  int failures_by_rule [string];
  bit finishing;
  bit init_start_written;

  // DRAM model settings: round trip to the strobe pins, undriven bus levels,
  // DQ valid only 2.2 ns around each strobe edge, and faults by line
  real round_trip_ns [RANKS];
  bit undriven_random;
  bit narrow_eye;
  injection_t injection [line_key_t];

  // Core driver settings and progress
  // READY_COUNTED takes the number of words in words_to_take, then stalls
  typedef enum bit [1:0] {READY_ALWAYS, READY_RANDOM, READY_STALLED, READY_COUNTED} ready_mode_t;
  ready_mode_t read_ready_mode [CORES];
  int words_to_take [CORES];
  int request_gap_percent [CORES];
  int data_gap_percent [CORES];
  bit early_write_data [CORES];
  bit present_from_release;
  request_t request_queue [CORES][$];
  int lines_received [CORES];
  int requests_accepted [CORES];
  bit driver_idle [CORES];

  // Register accesses, served one at a time by the register driver
  typedef struct packed {
    bit        write;
    bit        check;
    bit [7:0]  address;
    bit [31:0] data;
  } register_access_t;

  register_access_t register_requests [$];
  bit [31:0] register_result;
  int register_completed;
  int register_queued;

  function automatic void queue_register(bit write, bit check, bit [7:0] address, bit [31:0] data);
    register_access_t request;
    request.write = write;
    request.check = check;
    request.address = address;
    request.data = data;
    register_requests.push_back(request);
    register_queued++;
  endfunction

  function automatic void queue_write(bit [7:0] address, bit [31:0] value);
    queue_register(1'b1, 1'b0, address, value);
  endfunction

  // The register driver reads the register and compares
  function automatic void queue_expect(bit [7:0] address, bit [31:0] expected);
    queue_register(1'b0, 1'b1, address, expected);
  endfunction

  function automatic void fail(string rule, string text);
    error_count++;
    if (failures_by_rule.exists(rule))
      failures_by_rule[rule]++;
    else
      failures_by_rule[rule] = 1;
    if (error_count <= 60)
      $display("BENCH FAIL %s at %0.3f ns: %s", rule, $realtime, text);
    else if (error_count == 61)
      $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Hsiao columns: data bit j has B rotated left by j mod 8, with B set by j / 8
  function automatic bit [255:0] make_columns();
    bit [255:0] columns;
    bit [7:0] base;
    bit [15:0] doubled;
    for (int j = 0; j < 32; j++) begin
      case (j / 8)
        0: base = 8'h07;
        1: base = 8'h0B;
        2: base = 8'h13;
        default: base = 8'h25;
      endcase
      doubled = {base, base} << (j % 8);
      columns[8*j +: 8] = doubled[15:8];
    end
    return columns;
  endfunction

  localparam bit [255:0] HSIAO_COLUMNS = make_columns();

  class ecc_code;

    static function bit [7:0] check_byte(bit [31:0] data);
      bit [7:0] check;
      check = '0;
      for (int j = 0; j < 32; j++)
        if (data[j])
          check ^= HSIAO_COLUMNS[8*j +: 8];
      return check;
    endfunction

    static function bit [39:0] encode_beat(bit [31:0] data);
      return {check_byte(data), data};
    endfunction

    // Outcome of one received beat: 0 clean, 1 corrected, 2 uncorrectable
    static function int decode_beat(bit [39:0] received, output bit [31:0] data);
      bit [7:0] syndrome;
      syndrome = received[39:32] ^ check_byte(received[31:0]);
      data = received[31:0];
      if (syndrome == 0)
        return 0;
      for (int j = 0; j < 32; j++) begin
        if (syndrome == HSIAO_COLUMNS[8*j +: 8]) begin
          data[j] = ~data[j];
          return 1;
        end
      end
      if ($countones(syndrome) == 1)
        return 1;
      return 2;
    endfunction

  endclass

  function automatic line_key_t key_of(bit [31:0] address);
    line_key_t key;
    key.rank = address[6:5];
    key.bank = address[8:7];
    key.column = address[14:9];
    key.row = address[27:15];
    return key;
  endfunction

  function automatic bit [31:0] address_of(line_key_t key, bit [3:0] upper, bit [4:0] lower);
    return {upper, key.row, key.column, key.bank, key.rank, lower};
  endfunction

  function automatic bit [31:0] line_address(line_key_t key);
    return address_of(key, 4'h0, 5'h00);
  endfunction

  function automatic string key_text(line_key_t key);
    return $sformatf("rank %0d bank %0d row 0x%04h column %0d", key.rank, key.bank, key.row, key.column);
  endfunction

  // Rows are split by owner: row[12] marks lines shared by all cores, row[11:10] names
  // the owning core of a private line and row[9:7] the reset epoch.
  function automatic bit [12:0] private_row(int core, int epoch, bit [6:0] low);
    return {1'b0, 2'(core), 3'(epoch), low};
  endfunction

  function automatic bit [12:0] shared_row(int epoch, bit [6:0] low);
    return {1'b1, 2'b00, 3'(epoch), low};
  endfunction

  function automatic bit is_shared(line_key_t key);
    return key.row[12];
  endfunction

  function automatic int owner_of(line_key_t key);
    return int'(key.row[11:10]);
  endfunction

  class line_content;

    // Content of a line that was never written
    static function bit [39:0] initial_beat(line_key_t key, int beat);
      bit [31:0] value;
      value = {key, beat[2:0], 6'h2b} * 32'h9E3779B1;
      value ^= value >> 15;
      value *= 32'h85EBCA6B;
      value ^= value >> 13;
      return ecc_code::encode_beat(value);
    endfunction

    static function bit [255:0] initial_line(line_key_t key);
      bit [255:0] line;
      for (int beat = 0; beat < 8; beat++)
        line[32*beat +: 32] = initial_beat(key, beat)[31:0];
      return line;
    endfunction

    static function bit [255:0] random_line();
      bit [255:0] line;
      for (int i = 0; i < 8; i++)
        line[32*i +: 32] = $urandom;
      return line;
    endfunction

  endclass

  // Request streams for the core drivers
  class stimulus;

    static int epoch;
    static line_key_t recent [CORES][$];
    static int deck [CORES][$];

    static function line_key_t private_key(int core, int rank, int bank);
      line_key_t key;
      key.rank = 2'(rank);
      key.bank = 2'(bank);
      key.row = private_row(core, epoch, 7'($urandom));
      key.column = 6'($urandom);
      return key;
    endfunction

    // Eight lines shared by all cores, two per rank
    static function line_key_t shared_key(int index);
      line_key_t key;
      key.rank = 2'(index);
      key.bank = 2'(index / 4);
      key.row = shared_row(epoch, 7'(index));
      key.column = 6'(5*index);
      return key;
    endfunction

    // Upper address bits and the byte offset are random, since the controller ignores them
    static function void push(int core, bit write, line_key_t key);
      request_t request;
      request.write = write;
      request.address = address_of(key, 4'($urandom), 5'($urandom));
      request.data = line_content::random_line();
      request_queue[core].push_back(request);
      if (!is_shared(key)) begin
        recent[core].push_back(key);
        if (recent[core].size() > 12)
          void'(recent[core].pop_front());
      end
    endfunction

    // Ranks come from a shuffled deck of the allowed ones, so every rank gets its share
    static function int pick_rank(int core, bit [3:0] mask);
      int rank;
      if (deck[core].size() == 0) begin
        for (int r = 0; r < RANKS; r++)
          if (mask[r])
            deck[core].push_back(r);
        deck[core].shuffle();
      end
      rank = deck[core].pop_front();
      if (!mask[rank])
        return pick_rank(core, mask);
      return rank;
    endfunction

    // Fresh private lines, the core's own recent lines again, and shared lines
    static function void random_traffic(int core, int count, int write_percent, bit [3:0] rank_mask,
                                        int reuse_percent, int shared_percent);
      line_key_t key;
      int roll;
      for (int i = 0; i < count; i++) begin
        roll = $urandom % 100;
        if (roll < shared_percent)
          key = shared_key($urandom % 8);
        else if (roll < shared_percent + reuse_percent && recent[core].size() != 0)
          key = recent[core][$urandom % recent[core].size()];
        else
          key = private_key(core, pick_rank(core, rank_mask), $urandom % BANKS);
        if (!rank_mask[key.rank])
          key = private_key(core, pick_rank(core, rank_mask), $urandom % BANKS);
        push(core, $urandom % 100 < write_percent, key);
      end
    endfunction

    // Lines touched before a core reset may hold lost writes, so later requests use new rows
    static function void next_epoch();
      epoch++;
      for (int c = 0; c < CORES; c++) begin
        recent[c].delete();
        request_queue[c].delete();
        deck[c].delete();
      end
    endfunction

  endclass

  function automatic bit [31:0] timing0_value(timing_t t);
    bit [31:0] value;
    value = '0;
    value[1:0] = 2'(t.cl);
    value[3:2] = 2'(t.trcd);
    value[5:4] = 2'(t.trp);
    value[8:6] = 3'(t.tras);
    value[10:9] = 2'(t.twr);
    value[12:11] = 2'(t.twtr);
    value[14:13] = 2'(t.tmrd);
    value[18:15] = 4'(t.trc);
    value[22:19] = 4'(t.trfc);
    return value;
  endfunction

  function automatic bit [31:0] timing1_value(timing_t t);
    return {16'(t.init_wait), 16'(t.trefi)};
  endfunction

  function automatic timing_t reset_timing();
    timing_t t;
    t.cl = 3;
    t.trcd = 1;
    t.trp = 1;
    t.tras = 2;
    t.twr = 1;
    t.twtr = 1;
    t.tmrd = 2;
    t.trc = 2;
    t.trfc = 3;
    t.trefi = 268;
    t.init_wait = 6875;
    t.gate = 16'h4444;
    t.emrs = 13'h0000;
    return t;
  endfunction

  // Register sequences queued for the register driver
  class register_plan;

    static function timing_t standard_timing();
      timing_t t;
      t = reset_timing();
      t.init_wait = 8;
      t.emrs = 13'($urandom);
      return t;
    endfunction

    static function void program_timing(timing_t t);
      timing = t;
      queue_write(REG_TIMING0, timing0_value(t));
      queue_write(REG_TIMING1, timing1_value(t));
      queue_write(REG_GATE, {16'h0, t.gate});
      queue_write(REG_EMRS, {19'h0, t.emrs});
      check_timing(t);
    endfunction

    static function void check_timing(timing_t t);
      queue_expect(REG_TIMING0, timing0_value(t));
      queue_expect(REG_TIMING1, timing1_value(t));
      queue_expect(REG_GATE, {16'h0, t.gate});
      queue_expect(REG_EMRS, {19'h0, t.emrs});
    endfunction

    static function void check_errors(int corrected, int uncorrected, int strobe);
      queue_expect(REG_ECC_CORRECTED, 32'(corrected));
      queue_expect(REG_ECC_UNCORRECTED, 32'(uncorrected));
      queue_expect(REG_STROBE_ERRORS, 32'(strobe));
    endfunction

  endclass

endpackage
