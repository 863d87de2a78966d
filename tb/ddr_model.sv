`timescale 1ns/1ps
// Four-rank x40 low-power DDR SDRAM, BL8, with the command rules of the interface and the
// controller's refresh schedule
module ddr_model
  import kulan_tb_pkg::*;
  import reference_model_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        checks_on,
  input  logic        ck_out,
  input  logic [3:0]  ddr_cke,
  input  logic [3:0]  ddr_cs_n,
  input  logic        ddr_ras_n,
  input  logic        ddr_cas_n,
  input  logic        ddr_we_n,
  input  logic [1:0]  ddr_ba,
  input  logic [12:0] ddr_addr,
  input  logic [39:0] dq_out,
  input  logic [4:0]  dm_out,
  input  logic [4:0]  dqs_out,
  input  logic [4:0]  dq_oe,
  input  logic [4:0]  dqs_oe,
  output logic [39:0] dq_in,
  output logic [4:0]  dqs_in
);

  typedef enum int {
    INIT_NO_CKE,
    INIT_WAIT_PRECHARGE,
    INIT_WAIT_REFRESH1,
    INIT_WAIT_REFRESH2,
    INIT_WAIT_MRS,
    INIT_WAIT_EMRS,
    INIT_WAIT_DONE,
    INIT_READY
  } init_state_t;

  typedef struct packed {
    bit [3:0]  cke;
    bit [3:0]  cs_n;
    bit        ras_n;
    bit        cas_n;
    bit        we_n;
    bit [1:0]  ba;
    bit [12:0] addr;
  } pins_t;

  typedef struct packed {
    longint     base_ps;
    bit [319:0] beats;
    bit         injected;
    injection_t inject;
  } read_drive_t;

  typedef struct packed {
    longint    start_cycle;
    line_key_t key;
  } write_start_t;

  localparam longint NEVER = -1000000;

  bit [319:0] memory [line_key_t];

  init_state_t init_state;
  timing_t t;
  longint tck;
  longint cycle;
  longint init_step_tck;
  longint ready_tck;
  bit init_late_reported;

  bit bank_active [RANKS][BANKS];
  bit [12:0] bank_row [RANKS][BANKS];
  longint bank_act_tck [RANKS][BANKS];
  longint bank_ready_tck [RANKS][BANKS];
  longint rank_refresh_due [RANKS];
  longint rank_busy_until [RANKS];
  longint rank_write_end [RANKS];
  bit refresh_late [RANKS];
  int refresh_count [RANKS];
  longint last_slot;

  // Refresh schedule: earliest bus tCK of each rank's next REFRESH, the rank refreshed last,
  // and the bus tCKs of the last few that held a burst command, a burst's D or a REFRESH
  longint schedule_due [RANKS];
  int schedule_turn;
  bit schedule_reported [RANKS];
  bit tck_burst [longint];
  int tck_refresh [longint];
  int schedule_checked;
  int schedule_held [RANKS];

  pins_t pins;
  pins_t previous_pins;
  pins_t last_edge_pins;
  bit last_edge_valid;
  bit previous_ck;
  bit running;
  real last_rise_ns;

  bit [39:0] previous_dq;
  write_start_t write_starts [$];
  int write_offset;
  bit write_known;
  line_key_t write_key;
  bit [319:0] write_beats;
  bit write_reported;

  read_drive_t drive_queue [$];
  bit strobe_driven;
  bit dq_driven;

  function automatic string pins_text(pins_t p);
    return $sformatf("CS_n %b RAS_n %b CAS_n %b WE_n %b BA %0d A 0x%04h",
                     p.cs_n, p.ras_n, p.cas_n, p.we_n, p.ba, p.addr);
  endfunction

  function automatic void clear_banks();
    for (int r = 0; r < RANKS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_active[r][b] = 1'b0;
        bank_act_tck[r][b] = NEVER;
        bank_ready_tck[r][b] = NEVER;
      end
      rank_busy_until[r] = NEVER;
      rank_write_end[r] = NEVER;
      refresh_late[r] = 1'b0;
    end
    last_slot = NEVER;
  endfunction

  function automatic void lose_init();
    init_state = INIT_NO_CKE;
    clear_banks();
    write_starts.delete();
    write_offset = -1;
    last_edge_valid = 1'b0;
    schedule_turn = 0;
  endfunction

  // Number of NOP tCKs between two init steps
  function automatic int step_gap(init_state_t state);
    case (state)
      INIT_WAIT_PRECHARGE: return t.init_wait;
      INIT_WAIT_REFRESH1: return t.trp;
      INIT_WAIT_REFRESH2: return t.trfc;
      INIT_WAIT_MRS: return t.trfc;
      INIT_WAIT_EMRS: return t.tmrd;
      default: return t.tmrd;
    endcase
  endfunction

  function automatic void init_step(init_state_t expected, string name);
    longint gap;
    if (init_state != expected) begin
      fail("init", $sformatf("%s out of sequence (state %s)", name, init_state.name()));
      return;
    end
    gap = tck - init_step_tck - 1;
    if (gap != step_gap(expected))
      fail("init", $sformatf("%s after %0d NOP tCKs, expected %0d", name, gap, step_gap(expected)));
    init_step_tck = tck;
    init_late_reported = 1'b0;
    init_state = init_state_t'(int'(init_state) + 1);
  endfunction

  function automatic void rank_command_checks(int rank, string name);
    if (tck < rank_busy_until[rank])
      fail("tRFC", $sformatf("%s to rank %0d %0d tCK after its REFRESH", name, rank,
           tck - (rank_busy_until[rank] - t.trfc)));
  endfunction

  function automatic bit burst_address_ok(pins_t p, string name);
    if (p.addr[2:0] != 3'b000 || p.addr[9] || p.addr[12:11] != 2'b00 || !p.addr[10]) begin
      fail("command", $sformatf("%s address 0x%04h: A[2:0], A9 and A[12:11] must be 0 and A10 1", name, p.addr));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void activate(int rank, pins_t p);
    int bank;
    bank = p.ba;
    rank_command_checks(rank, "ACTIVATE");
    if (bank_active[rank][bank])
      fail("bank state", $sformatf("ACTIVATE to active rank %0d bank %0d", rank, bank));
    else if (tck < bank_ready_tck[rank][bank])
      fail("tRP", $sformatf("ACTIVATE to rank %0d bank %0d %0d tCK before its precharge ends",
           rank, bank, bank_ready_tck[rank][bank] - tck));
    if (tck < bank_act_tck[rank][bank] + t.trc)
      fail("tRC", $sformatf("ACTIVATE to rank %0d bank %0d %0d tCK after the previous one",
           rank, bank, tck - bank_act_tck[rank][bank]));
    bank_active[rank][bank] = 1'b1;
    bank_row[rank][bank] = p.addr;
    bank_act_tck[rank][bank] = tck;
    tck_burst[tck] = 1'b1;
  endfunction

  function automatic void burst(int rank, pins_t p, bit write);
    int bank;
    string name;
    line_key_t key;
    longint slot;
    longint precharge;
    read_drive_t drive;
    injection_t inject;
    bit injected;
    bank = p.ba;
    name = write ? "WRITE" : "READ";
    rank_command_checks(rank, name);
    if (!burst_address_ok(p, name))
      return;
    if (!bank_active[rank][bank]) begin
      fail("bank state", $sformatf("%s to idle rank %0d bank %0d", name, rank, bank));
      return;
    end
    if (tck < bank_act_tck[rank][bank] + t.trcd)
      fail("tRCD", $sformatf("%s to rank %0d bank %0d %0d tCK after ACTIVATE", name, rank, bank,
           tck - bank_act_tck[rank][bank]));
    else if (tck != bank_act_tck[rank][bank] + t.trcd)
      fail("burst placement", $sformatf("%s %0d tCK after its ACTIVATE, expected tRCD = %0d", name,
           tck - bank_act_tck[rank][bank], t.trcd));
    if (!write && tck < rank_write_end[rank] + t.twtr)
      fail("tWTR", $sformatf("READ to rank %0d %0d tCK after its last write beat", rank,
           tck - rank_write_end[rank]));

    slot = write ? tck + 1 : tck + t.cl;
    tck_burst[tck] = 1'b1;
    tck_burst[slot - 4] = 1'b1;
    if (slot < last_slot + 5)
      fail("bus", $sformatf("%s data slot %0d tCK after the previous burst's", name, slot - last_slot));
    last_slot = slot;

    key.rank = 2'(rank);
    key.bank = 2'(bank);
    key.row = bank_row[rank][bank];
    key.column = p.addr[8:3];
    bank_active[rank][bank] = 1'b0;
    if (write) begin
      precharge = tck + 5 + t.twr;
      rank_write_end[rank] = tck + 5;
    end else begin
      precharge = tck + 4;
    end
    if (precharge < bank_act_tck[rank][bank] + t.tras)
      precharge = bank_act_tck[rank][bank] + t.tras;
    bank_ready_tck[rank][bank] = precharge + t.trp;

    scoreboard.burst_issued(key, write, slot);
    if (write) begin
      write_starts.push_back('{start_cycle: cycle + 2, key: key});
      return;
    end

    // Read data leave the DRAM CL tCK after the READ and reach the pins one round trip later
    injected = 1'b0;
    inject = '0;
    if (injection.exists(key)) begin
      inject = injection[key];
      injection.delete(key);
      injected = 1'b1;
    end
    if (memory.exists(key))
      drive.beats = memory[key];
    else
      for (int beat = 0; beat < 8; beat++)
        drive.beats[40*beat +: 40] = line_content::initial_beat(key, beat);
    drive.beats ^= inject.beat_mask;
    drive.base_ps = longint'((last_rise_ns + 4.0*t.cl*core_period_ns +
                              (inject.round_trip_ps > 0 ? inject.round_trip_ps / 1000.0 : round_trip_ns[rank])) * 1000.0);
    drive.injected = injected;
    drive.inject = inject;
    drive_queue.push_back(drive);
    scoreboard.read_burst_driven(key, injected, inject, drive.base_ps + longint'(14.0*core_period_ns*1000.0));
  endfunction

  function automatic void refresh(int rank);
    rank_command_checks(rank, "REFRESH");
    for (int b = 0; b < BANKS; b++) begin
      if (bank_active[rank][b])
        fail("bank state", $sformatf("REFRESH to rank %0d with bank %0d active", rank, b));
      else if (tck < bank_ready_tck[rank][b])
        fail("tRP", $sformatf("REFRESH to rank %0d %0d tCK before bank %0d is precharged",
             rank, bank_ready_tck[rank][b] - tck, b));
    end
    rank_busy_until[rank] = tck + t.trfc;
    rank_refresh_due[rank] = tck + t.trefi + 16;
    refresh_late[rank] = 1'b0;
    refresh_count[rank]++;
    scoreboard.last_refresh_tck = tck;
    tck_refresh[tck] = rank;
  endfunction

  function automatic int next_in_turn(bit [3:0] request, int last);
    for (int step = 1; step <= RANKS; step++)
      if (request[(last + step) % RANKS])
        return (last + step) % RANKS;
    return -1;
  endfunction

  // Every REFRESH must come in exactly the bus tCK that the refresh timer, the rank's precharge
  // and the free command slots give. Rank r falls due (r + 1) * tREFI / 4 tCK after the first
  // tCK that a burst may use, and tREFI + 1 tCK after its previous REFRESH, because the timer
  // reloads in the grant's tCK, one before the REFRESH. A due rank waits until every bank has
  // ended its precharge and tRP, then takes the next tCK that holds no burst command and is no
  // burst's D. Ranks that wait together go in turn after the one refreshed last. A burst's D
  // shows only with its READ or WRITE, up to 3 tCK later, so we judge each tCK 3 tCK late.
  function automatic void check_refresh_schedule();
    longint judged;
    longint idle [RANKS];
    bit [3:0] waiting;
    int expected;
    int seen;
    judged = tck - 3;
    if (init_state != INIT_READY || judged < ready_tck)
      return;

    waiting = '0;
    for (int r = 0; r < RANKS; r++) begin
      idle[r] = ready_tck;
      for (int b = 0; b < BANKS; b++)
        if (bank_ready_tck[r][b] > idle[r])
          idle[r] = bank_ready_tck[r][b];
      waiting[r] = schedule_due[r] <= judged && idle[r] <= judged;
    end
    expected = tck_burst.exists(judged) ? -1 : next_in_turn(waiting, schedule_turn);
    seen = tck_refresh.exists(judged) ? tck_refresh[judged] : -1;

    if (seen != expected) begin
      if (seen < 0) begin
        if (!schedule_reported[expected])
          fail("refresh schedule", $sformatf("no REFRESH in tCK %0d, expected rank %0d (due in tCK %0d, banks idle from %0d)",
               judged - ready_tck, expected, schedule_due[expected] - ready_tck, idle[expected] - ready_tck));
        schedule_reported[expected] = 1'b1;
      end else begin
        fail("refresh schedule", $sformatf("REFRESH to rank %0d in tCK %0d, due in tCK %0d, banks idle from %0d, %s",
             seen, judged - ready_tck, schedule_due[seen] - ready_tck, idle[seen] - ready_tck,
             expected < 0 ? "expected none" : $sformatf("expected rank %0d", expected)));
      end
    end
    if (seen >= 0) begin
      if (idle[seen] > schedule_due[seen])
        schedule_held[seen]++;
      schedule_due[seen] = judged + t.trefi + 1;
      schedule_turn = seen;
      schedule_reported[seen] = 1'b0;
      schedule_checked++;
    end
    tck_burst.delete(judged);
    tck_refresh.delete(judged);
  endfunction

  // One ck_out rising edge, with the pins as they were just before it
  function automatic void clock_edge(pins_t p);
    int rank;
    bit [2:0] command;
    tck++;

    // A NOP has RAS_n, CAS_n and WE_n high as well as every CS_n
    if (p.cs_n == 4'hF && {p.ras_n, p.cas_n, p.we_n} != 3'b111)
      fail("command", $sformatf("NOP with a command pin low: %s", pins_text(p)));

    if (p.cke == 4'h0) begin
      if (p.cs_n != 4'hF)
        fail("init", $sformatf("command while CKE is low: %s", pins_text(p)));
      last_edge_pins = p;
      last_edge_valid = 1'b1;
      return;
    end
    if (init_state == INIT_NO_CKE) begin
      if (!init_start_written)
        fail("init", "CKE rose before INIT_START was written");
      t = timing;
      init_state = INIT_WAIT_PRECHARGE;
      init_step_tck = tck;
      init_late_reported = 1'b0;
      clear_banks();
    end

    // At least tMRD + 1 NOPs follow EMRS; staggered refresh counts from there
    if (init_state == INIT_WAIT_DONE && tck >= init_step_tck + t.tmrd + 2) begin
      init_state = INIT_READY;
      ready_tck = tck;
      for (int r = 0; r < RANKS; r++) begin
        rank_refresh_due[r] = tck + ((r + 1)*t.trefi)/4 + 16;
        schedule_due[r] = tck + ((r + 1)*t.trefi)/4;
        schedule_reported[r] = 1'b0;
      end
      tck_burst.delete();
      tck_refresh.delete();
      scoreboard.init_finished();
    end
    if (init_state == INIT_READY)
      scoreboard.check_idle_heads();
    if (init_state != INIT_READY && init_state != INIT_WAIT_DONE && !init_late_reported &&
        tck > init_step_tck + step_gap(init_state) + 1) begin
      fail("init", $sformatf("next init step missing %0d tCK after the previous one (state %s)",
           tck - init_step_tck, init_state.name()));
      init_late_reported = 1'b1;
    end
    if (init_state == INIT_READY) begin
      for (int r = 0; r < RANKS; r++) begin
        if (!refresh_late[r] && tck > rank_refresh_due[r]) begin
          fail("refresh", $sformatf("rank %0d REFRESH overdue (tREFI %0d)", r, t.trefi));
          refresh_late[r] = 1'b1;
        end
      end
    end

    command = {p.ras_n, p.cas_n, p.we_n};
    if (p.cs_n == 4'hF) begin
      if (last_edge_valid && (p.ba != last_edge_pins.ba || p.addr != last_edge_pins.addr))
        fail("command", $sformatf("BA or A changed on a NOP: %s", pins_text(p)));
      last_edge_pins = p;
      last_edge_valid = 1'b1;
      return;
    end
    if (init_state == INIT_WAIT_DONE)
      fail("init", $sformatf("command %0d tCK after EMRS, before tMRD + 1 NOPs: %s", tck - init_step_tck, pins_text(p)));

    if (p.cs_n == 4'h0) begin
      case (command)
        3'b010: begin
          if (!p.addr[10])
            fail("init", "PRECHARGE without A10");
          init_step(INIT_WAIT_PRECHARGE, "PRECHARGE all");
        end
        3'b001: begin
          if (last_edge_valid && (p.ba != last_edge_pins.ba || p.addr != last_edge_pins.addr))
            fail("command", $sformatf("BA or A changed on a REFRESH: %s", pins_text(p)));
          init_step(init_state == INIT_WAIT_REFRESH1 ? INIT_WAIT_REFRESH1 : INIT_WAIT_REFRESH2, "REFRESH");
        end
        3'b000: begin
          if (p.ba == 2'b00) begin
            if (p.addr != {7'b0, 2'(t.cl), 1'b0, 3'b011})
              fail("init", $sformatf("MRS value 0x%04h, expected CL %0d, sequential BL8", p.addr, t.cl));
            init_step(INIT_WAIT_MRS, "MRS");
          end else if (p.ba == 2'b10) begin
            if (p.addr != t.emrs)
              fail("init", $sformatf("EMRS value 0x%04h, expected 0x%04h", p.addr, t.emrs));
            init_step(INIT_WAIT_EMRS, "EMRS");
          end else begin
            fail("command", $sformatf("mode register set with BA %0d", p.ba));
          end
        end
        default: fail("command", $sformatf("illegal command to all ranks: %s", pins_text(p)));
      endcase
    end else if ($countones(~p.cs_n) == 1) begin
      rank = 0;
      for (int r = 0; r < RANKS; r++)
        if (!p.cs_n[r])
          rank = r;
      if (init_state != INIT_READY)
        fail("init", $sformatf("rank command before the init sequence finished: %s", pins_text(p)));
      else begin
        case (command)
          3'b011: activate(rank, p);
          3'b101: burst(rank, p, 1'b0);
          3'b100: burst(rank, p, 1'b1);
          3'b001: begin
            if (last_edge_valid && (p.ba != last_edge_pins.ba || p.addr != last_edge_pins.addr))
              fail("command", $sformatf("BA or A changed on a REFRESH: %s", pins_text(p)));
            refresh(rank);
          end
          default: fail("command", $sformatf("illegal command: %s", pins_text(p)));
        endcase
      end
    end else begin
      fail("command", $sformatf("CS_n selects several ranks: %s", pins_text(p)));
    end
    last_edge_pins = p;
    last_edge_valid = 1'b1;
  endfunction

  // Write lanes against the expected burst waveform, one core cycle at a time
  function automatic void write_lanes();
    bit in_beats;
    bit strobe_high;
    bit [4:0] want_dqs_oe;
    bit [4:0] want_dq_oe;
    bit [4:0] want_dm;
    bit [4:0] want_dqs;
    int beat;

    if (write_offset >= 0)
      write_offset++;
    if (write_offset > 17)
      write_offset = -1;

    if (write_offset < 0 && dqs_oe != 5'h00) begin
      write_offset = 0;
      write_reported = 1'b0;
      write_known = 1'b0;
      if (write_starts.size() != 0 && write_starts[0].start_cycle == cycle) begin
        write_key = write_starts[0].key;
        write_known = 1'b1;
        void'(write_starts.pop_front());
      end else begin
        fail("write lanes", "dqs_oe rose with no WRITE whose data slot follows");
      end
    end
    if (write_starts.size() != 0 && write_starts[0].start_cycle < cycle) begin
      fail("write lanes", $sformatf("WRITE to %s without its data burst", key_text(write_starts[0].key)));
      void'(write_starts.pop_front());
    end

    if (write_offset < 0) begin
      if (dq_oe != 5'h00 || dqs_out != 5'h00 || dm_out != 5'h1F)
        fail("write lanes", $sformatf("outside a write burst: dq_oe %b dqs_out %b dm_out %b", dq_oe, dqs_out, dm_out));
      previous_dq = dq_out;
      return;
    end

    in_beats = write_offset >= 1 && write_offset <= 16;
    strobe_high = write_offset >= 2 && write_offset <= 15 && ((write_offset / 2) % 2 == 1);
    want_dqs_oe = 5'h1F;
    want_dq_oe = in_beats ? 5'h1F : 5'h00;
    want_dm = in_beats ? 5'h00 : 5'h1F;
    want_dqs = strobe_high ? 5'h1F : 5'h00;
    if (!write_reported && (dqs_oe != want_dqs_oe || dq_oe != want_dq_oe || dm_out != want_dm || dqs_out != want_dqs)) begin
      fail("write lanes", $sformatf("cycle %0d of a write burst: dqs_oe %b dq_oe %b dm_out %b dqs_out %b, expected %b %b %b %b",
           write_offset, dqs_oe, dq_oe, dm_out, dqs_out, want_dqs_oe, want_dq_oe, want_dm, want_dqs));
      write_reported = 1'b1;
    end

    // Beat k is taken at the k-th strobe edge and must be held in the cycle before it
    if (write_offset >= 2 && write_offset <= 16 && write_offset % 2 == 0) begin
      beat = write_offset / 2 - 1;
      for (int lane = 0; lane < LANES; lane++)
        if (dq_out[8*lane +: 8] != previous_dq[8*lane +: 8] && !write_reported) begin
          fail("write lanes", $sformatf("lane %0d beat %0d changed at its strobe edge", lane, beat));
          write_reported = 1'b1;
        end
      write_beats[40*beat +: 40] = dq_out;
      if (write_offset == 16 && write_known) begin
        bit [255:0] data;
        for (int b = 0; b < 8; b++) begin
          data[32*b +: 32] = write_beats[40*b +: 32];
          if (write_beats[40*b + 32 +: 8] != ecc_code::check_byte(write_beats[40*b +: 32]))
            fail("write data", $sformatf("%s beat %0d check byte 0x%02h, expected 0x%02h", key_text(write_key),
                 b, write_beats[40*b + 32 +: 8], ecc_code::check_byte(write_beats[40*b +: 32])));
        end
        memory[write_key] = write_beats;
        scoreboard.write_captured(write_key, data);
      end
    end
    previous_dq = dq_out;
  endfunction

  always @(posedge clk_core)
    last_rise_ns = $realtime;

  always @(negedge clk_core) begin
    cycle++;
    pins = '{cke: ddr_cke, cs_n: ddr_cs_n, ras_n: ddr_ras_n, cas_n: ddr_cas_n, we_n: ddr_we_n,
             ba: ddr_ba, addr: ddr_addr};
    if (!checks_on || !rst_core_n) begin
      if (init_state != INIT_NO_CKE)
        lose_init();
      running = 1'b0;
    end else begin
      if (pins.cke != 4'h0 && pins.cke != 4'hF)
        fail("init", $sformatf("CKE differs between ranks: %b", pins.cke));
      if (init_state != INIT_NO_CKE && pins.cke == 4'h0 && previous_pins.cke == 4'hF && running) begin
        fail("init", "CKE fell while rst_core_n was high");
        lose_init();
      end
      if (running && ck_out && !previous_ck) begin
        clock_edge(previous_pins);
        check_refresh_schedule();
      end
      if (running)
        write_lanes();
      else
        previous_dq = dq_out;
      running = 1'b1;
    end
    previous_ck = ck_out;
    previous_pins = pins;
  end

  // Read bursts at the pins: preamble, eight strobe edges centred on DQ, postamble
  typedef enum int {SET_STROBE, SET_DQ, RELEASE_STROBE, RELEASE_DQ} drive_kind_t;

  real event_time [$];
  drive_kind_t event_kind [$];
  bit [39:0] event_value [$];
  bit [4:0] event_lanes [$];

  function automatic void add_event(real at, drive_kind_t kind, bit [39:0] value, bit [4:0] lanes);
    int position;
    position = event_time.size();
    while (position > 0 && event_time[position - 1] > at)
      position--;
    event_time.insert(position, at);
    event_kind.insert(position, kind);
    event_value.insert(position, value);
    event_lanes.insert(position, lanes);
  endfunction

  function automatic bit [39:0] undriven_dq();
    return undriven_random ? {8'($urandom), 32'($urandom)} : 40'h0;
  endfunction

  function automatic bit [4:0] undriven_strobe();
    return undriven_random ? 5'($urandom) : 5'h00;
  endfunction

  task automatic drive_burst(read_drive_t drive);
    real base;
    real period;
    real start;
    bit [4:0] all_lanes;
    bit [4:0] faulty;
    int pulse;
    int skip_first;
    real at;

    base = drive.base_ps / 1000.0;
    period = core_period_ns;
    all_lanes = 5'h1F;
    faulty = drive.injected && drive.inject.strobe_fault != STROBE_CLEAN ? 5'(1 << drive.inject.strobe_lane) : 5'h00;
    pulse = drive.injected ? int'(drive.inject.strobe_pulse) : 0;
    skip_first = -1;
    if (faulty != 0 && drive.inject.strobe_fault == STROBE_MISSING_HIGH)
      skip_first = 2*pulse;
    if (faulty != 0 && drive.inject.strobe_fault == STROBE_MISSING_LOW)
      skip_first = 2*(pulse % 3) + 1;

    event_time.delete();
    event_kind.delete();
    event_value.delete();
    event_lanes.delete();
    add_event(base - 4.0*period, SET_STROBE, 40'h0, all_lanes);
    for (int k = 0; k < 8; k++) begin
      if (narrow_eye) begin
        add_event(base + 2.0*k*period - 2.2, SET_DQ, drive.beats[40*k +: 40], all_lanes);
        add_event(base + 2.0*k*period + 2.2, SET_DQ, {8'($urandom), 32'($urandom)}, all_lanes);
      end else begin
        add_event(base + (2.0*k - 1.0)*period, SET_DQ, drive.beats[40*k +: 40], all_lanes);
      end
      if (skip_first >= 0 && (k == skip_first || k == skip_first + 1))
        add_event(base + 2.0*k*period, SET_STROBE, 40'(k % 2 == 0), all_lanes & ~faulty);
      else
        add_event(base + 2.0*k*period, SET_STROBE, 40'(k % 2 == 0), all_lanes);
    end
    if (faulty != 0) begin
      case (drive.inject.strobe_fault)
        STROBE_EXTRA_INSIDE: begin
          at = base + 4.0*pulse*period;
          add_event(at + 0.5*period, SET_STROBE, 40'h0, faulty);
          add_event(at + 1.2*period, SET_STROBE, 40'h1, faulty);
        end
        STROBE_EXTRA_PREAMBLE: begin
          add_event(base - 1.0*period, SET_STROBE, 40'h1, faulty);
          add_event(base - 0.4*period, SET_STROBE, 40'h0, faulty);
        end
        STROBE_EXTRA_AFTER: begin
          add_event(base + 17.0*period, SET_STROBE, 40'h1, faulty);
          add_event(base + 17.6*period, SET_STROBE, 40'h0, faulty);
        end
        default: ;
      endcase
    end
    add_event(base + 15.0*period, RELEASE_DQ, 40'h0, all_lanes);
    add_event(base + (faulty != 0 && drive.inject.strobe_fault == STROBE_EXTRA_AFTER ? 18.0 : 16.0)*period,
              RELEASE_STROBE, 40'h0, all_lanes);

    start = $realtime;
    for (int i = 0; i < event_time.size(); i++) begin
      if (event_time[i] > $realtime)
        #(event_time[i] - $realtime);
      case (event_kind[i])
        SET_STROBE: begin
          for (int lane = 0; lane < LANES; lane++)
            if (event_lanes[i][lane])
              dqs_in[lane] = event_value[i][0];
          strobe_driven = 1'b1;
        end
        SET_DQ: begin
          dq_in = event_value[i];
          dq_driven = 1'b1;
        end
        RELEASE_DQ: begin
          dq_driven = 1'b0;
          dq_in = undriven_dq();
        end
        RELEASE_STROBE: begin
          // The next burst's preamble may already have begun at the pins
          if (drive_queue.size() == 0 || drive_queue[0].base_ps / 1000.0 - 4.0*period > $realtime) begin
            strobe_driven = 1'b0;
            dqs_in = undriven_strobe();
          end
        end
      endcase
    end
  endtask

  initial begin
    dq_in = '0;
    dqs_in = '0;
    init_state = INIT_NO_CKE;
    write_offset = -1;
    clear_banks();
    forever begin
      while (drive_queue.size() == 0)
        @(posedge clk_core);
      drive_burst(drive_queue.pop_front());
    end
  end

  // Undriven strobe and DQ float to random levels when asked
  initial begin
    forever begin
      if (undriven_random) begin
        #(1.0 + ($urandom % 7000) / 1000.0);
        if (!strobe_driven)
          dqs_in = 5'($urandom);
        if (!dq_driven)
          dq_in = {8'($urandom), 32'($urandom)};
      end else begin
        @(posedge clk_core);
      end
    end
  end

endmodule
