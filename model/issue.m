-- Cycle model of the kulan_ddrc issue pipeline, one step per tCK

const
  CORE_COUNT: 2;
  RANK_COUNT: 2;
  BANK_COUNT: 2;
  LOOKAHEAD: 2;
  DEPTH: 2;
  READ_SLOTS: 2;
  PORT_STALLS: false;
  MAX_PENDING: 2;
  REFRESH_BUDGET: 1;
  PASS_LIMIT: 8;
  IDLE_LIMIT: 9;
  REFRESH_LIMIT: 12;

  -- DRAM timing at reset values, in tCK
  CL: 3;
  T_RCD: 1;
  T_RAS: 2;
  T_RC: 2;
  T_WR: 1;
  T_RP: 1;
  T_WTR: 1;
  T_RFC: 3;
  BURST: 4;

  -- Rank engine and scheduler. Offsets count from the decision tCK, whose
  -- burst owns the next four tCKs for commands and the four after for data.
  SPACING: 5;
  READ_ACTIVATE_AT: 1 + 4 - CL - T_RCD;
  READ_COMMAND_AT: 1 + 4 - CL;
  WRITE_ACTIVATE_AT: 1 + 3 - T_RCD;
  WRITE_COMMAND_AT: 1 + 3;
  READ_TO_ACTIVATE: 6;
  WRITE_TO_ACTIVATE: 8;
  WRITE_TO_READ: 8;

  -- Weakened rules, all false for the design
  NO_RESERVATION: false;
  NO_WRITE_HOLD: false;
  LATE_SAMPLE: false;
  WINNER_NOT_PASSED: false;
  NO_WRITE_TO_READ: false;

  -- Alternative rule, false for the design: a read passes the head only
  -- while a second read slot is free
  KEEP_HEAD_SLOT: false;

type
  core_t: scalarset(CORE_COUNT);
  rank_t: scalarset(RANK_COUNT);
  bank_t: scalarset(BANK_COUNT);
  dir_t: enum { READ, WRITE };
  index_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  order_index_t: 0..2 * DEPTH - 1;
  order_count_t: 0..2 * DEPTH;
  wait_t: 0..WRITE_COMMAND_AT + WRITE_TO_ACTIVATE;
  age_t: 0..SPACING;
  slot_t: 0..READ_SLOTS;
  watch_kind_t: enum { NOTHING, REQUEST, REFRESH };
  watch_count_t: 0..REFRESH_LIMIT + 1;

  -- The order tag is kept as the number of older requests of the other
  -- direction still queued. That is the distance between the RTL's tag and
  -- the other direction's issued count, so the equality compare becomes a
  -- test for zero and the counters' absolute values drop out of the state.
  entry_t: record
    bank: bank_t;
    ahead: count_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [index_t] of entry_t;
  end;

  order_t: record
    count: order_count_t;
    dir: array [order_index_t] of dir_t;
  end;

  flight_t: record
    rank: rank_t;
    bank: bank_t;
    dir: dir_t;
  end;

  dram_bank_t: record
    active: boolean;
    since_activate: 0..T_RC;
    idle_wait: 0..8;
  end;

  candidate_t: record
    valid: boolean;
    dir: dir_t;
    index: index_t;
  end;

  watch_t: record
    kind: watch_kind_t;
    rank: rank_t;
    core: core_t;
    count: watch_count_t;
  end;

  -- head of a core and rank as the rank engine samples it in the decision tCK
  head_t: record
    bank_waiting: boolean;
    turnaround_waiting: boolean;
    bank: bank_t;
    dir: dir_t;
  end;

  heads_t: array [rank_t] of array [core_t] of head_t;

var
  -- cores and init sequence
  init_done: boolean;
  refresh_budget: 0..REFRESH_BUDGET;

  -- queue manager and line store
  queue: array [core_t] of array [rank_t] of array [dir_t] of queue_t;
  read_slots: array [core_t] of array [rank_t] of slot_t;

  -- rank engines
  activate_wait: array [rank_t] of array [bank_t] of wait_t;
  read_wait: array [rank_t] of 0..WRITE_TO_READ;
  refresh_due: array [rank_t] of boolean;
  refresh_next: array [rank_t] of boolean;
  refresh_lock: array [rank_t] of 0..T_RFC + 1;
  reserved: array [rank_t] of array [bank_t] of core_t;
  write_hold: array [rank_t] of core_t;

  -- scheduler and command block
  last_rank: rank_t;
  last_core: array [rank_t] of core_t;
  decision_age: age_t;
  flight: flight_t;
  refresh_rank: rank_t;

  -- DRAM
  dram: array [rank_t] of array [bank_t] of dram_bank_t;
  dram_read_wait: array [rank_t] of 0..1 + BURST + T_WTR;
  dram_refresh_wait: array [rank_t] of 0..T_RFC;
  dram_bus_wait: 0..CL + BURST + 1;

  -- checker
  order: array [core_t] of array [rank_t] of order_t;
  watch: watch_t;
  idle: 0..IDLE_LIMIT + 1;

function other_dir(d: dir_t): dir_t;
begin
  if d = READ then
    return WRITE;
  else
    return READ;
  endif;
end;

function activate_at(d: dir_t): 0..WRITE_COMMAND_AT;
begin
  if d = READ then
    return READ_ACTIVATE_AT;
  else
    return WRITE_ACTIVATE_AT;
  endif;
end;

function command_at(d: dir_t): 0..WRITE_COMMAND_AT;
begin
  if d = READ then
    return READ_COMMAND_AT;
  else
    return WRITE_COMMAND_AT;
  endif;
end;

-- Readiness, seen from the end of one tCK for a decision in the next

function bank_ready(r: rank_t; b: bank_t; d: dir_t): boolean;
begin
  return activate_wait[r][b] <= 1 + activate_at(d);
end;

function reserved_by_other(c: core_t; r: rank_t; b: bank_t): boolean;
begin
  return !isundefined(reserved[r][b]) & reserved[r][b] != c;
end;

function order_ready(c: core_t; r: rank_t; d: dir_t): boolean;
begin
  return queue[c][r][d].count > 0 & queue[c][r][d].entry[0].ahead = 0;
end;

-- Write data are taken to arrive with the request, because a late write
-- only stays ineligible and cannot reserve a bank.
function line_ready(c: core_t; r: rank_t; d: dir_t): boolean;
begin
  return d = WRITE | read_slots[c][r] < READ_SLOTS;
end;

function head_ready(c: core_t; r: rank_t): boolean;
begin
  return exists d: dir_t do order_ready(c, r, d) & line_ready(c, r, d) endexists;
end;

function head_only(c: core_t; r: rank_t): boolean;
begin
  return (exists b: bank_t do !isundefined(reserved[r][b]) & reserved[r][b] = c endexists)
       | (!isundefined(write_hold[r]) & write_hold[r] = c);
end;

-- While the write hold is set, a write may use only a reserved bank
function bank_open(c: core_t; r: rank_t; b: bank_t; d: dir_t): boolean;
begin
  return bank_ready(r, b, d)
       & !reserved_by_other(c, r, b)
       & (d = READ | isundefined(write_hold[r]) | !isundefined(reserved[r][b]));
end;

-- Look-ahead window
function window_pick(c: core_t; r: rank_t; d: dir_t): count_t;
begin
  for i: index_t do
    if i < LOOKAHEAD & i < queue[c][r][d].count then
      if queue[c][r][d].entry[i].ahead = queue[c][r][d].entry[0].ahead
       & bank_open(c, r, queue[c][r][d].entry[i].bank, d)
       & (i = 0 | !head_only(c, r))
       & (i = 0 | d = WRITE | !KEEP_HEAD_SLOT | read_slots[c][r] + 2 <= READ_SLOTS) then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function rank_open(r: rank_t; d: dir_t): boolean;
begin
  if refresh_due[r] then
    return false;
  elsif d = READ then
    return NO_WRITE_TO_READ | read_wait[r] <= 1;
  else
    return true;
  endif;
end;

-- Checker views

function pending(c: core_t; r: rank_t): boolean;
begin
  return order[c][r].count > 0;
end;

function pending_total(): 0..CORE_COUNT * RANK_COUNT * 2 * DEPTH;
var
  total: 0..CORE_COUNT * RANK_COUNT * 2 * DEPTH;
begin
  total := 0;
  for c: core_t do
    for r: rank_t do
      total := total + order[c][r].count;
    endfor;
  endfor;
  return total;
end;

function oldest_line_ready(c: core_t; r: rank_t): boolean;
begin
  return line_ready(c, r, order[c][r].dir[0]);
end;

function some_request_ready(): boolean;
begin
  return init_done
       & exists c: core_t do exists r: rank_t do
           pending(c, r) & !refresh_due[r] & refresh_lock[r] = 0 & oldest_line_ready(c, r)
         endexists endexists;
end;

-- DRAM commands

procedure dram_activate(r: rank_t; b: bank_t);
begin
  assert init_done "DRAM: ACTIVATE before init";
  assert dram_refresh_wait[r] = 0 "DRAM: ACTIVATE inside tRFC";
  assert !dram[r][b].active "DRAM: ACTIVATE to an active bank";
  assert dram[r][b].idle_wait = 0 "DRAM: ACTIVATE before auto-precharge and tRP end";
  assert dram[r][b].since_activate >= T_RC "DRAM: tRC";
  dram[r][b].active := true;
  dram[r][b].since_activate := 0;
end;

procedure dram_column(r: rank_t; b: bank_t; d: dir_t);
var
  data_at: 0..CL;
begin
  assert dram[r][b].active "DRAM: READ or WRITE to an idle bank";
  assert dram[r][b].since_activate >= T_RCD "DRAM: tRCD";
  if d = READ then
    assert dram_read_wait[r] = 0 "DRAM: tWTR";
    data_at := CL;
  else
    data_at := 1;
  endif;
  assert data_at >= dram_bus_wait "DRAM: data slots overlap or have no free tCK between them";
  dram_bus_wait := data_at + BURST + 1;
  dram[r][b].active := false;
  if d = READ then
    if BURST > T_RAS - dram[r][b].since_activate then
      dram[r][b].idle_wait := BURST + T_RP;
    else
      dram[r][b].idle_wait := T_RAS - dram[r][b].since_activate + T_RP;
    endif;
  else
    dram_read_wait[r] := 1 + BURST + T_WTR;
    if 1 + BURST + T_WR > T_RAS - dram[r][b].since_activate then
      dram[r][b].idle_wait := 1 + BURST + T_WR + T_RP;
    else
      dram[r][b].idle_wait := T_RAS - dram[r][b].since_activate + T_RP;
    endif;
  endif;
end;

procedure dram_refresh(r: rank_t);
begin
  assert init_done "DRAM: REFRESH before init";
  assert dram_refresh_wait[r] = 0 "DRAM: REFRESH inside tRFC";
  for b: bank_t do
    assert !dram[r][b].active & dram[r][b].idle_wait = 0 "DRAM: REFRESH with a bank not idle";
  endfor;
  dram_refresh_wait[r] := T_RFC;
end;

-- Issue of one queue entry

procedure check_order(c: core_t; r: rank_t; d: dir_t; i: index_t);
begin
  for k: order_index_t do
    if k <= i then
      assert order[c][r].dir[k] = d "request passes an older one of the other direction";
    endif;
  endfor;
  for k: index_t do
    if k < i then
      assert queue[c][r][d].entry[k].bank != queue[c][r][d].entry[i].bank
        "request passes an older one to the same bank";
    endif;
  endfor;
  for k: order_index_t do
    if k >= i & k < order[c][r].count - 1 then
      order[c][r].dir[k] := order[c][r].dir[k + 1];
    endif;
  endfor;
  order[c][r].count := order[c][r].count - 1;
  undefine order[c][r].dir[order[c][r].count];
end;

procedure dequeue(c: core_t; r: rank_t; d: dir_t; i: index_t);
var
  other: dir_t;
begin
  for k: index_t do
    if k >= i & k < queue[c][r][d].count - 1 then
      queue[c][r][d].entry[k] := queue[c][r][d].entry[k + 1];
    endif;
  endfor;
  queue[c][r][d].count := queue[c][r][d].count - 1;
  undefine queue[c][r][d].entry[queue[c][r][d].count];

  -- the other direction's issued count moves one step toward every tag
  other := other_dir(d);
  for k: index_t do
    if k < queue[c][r][other].count then
      queue[c][r][other].entry[k].ahead := queue[c][r][other].entry[k].ahead - 1;
    endif;
  endfor;
end;

procedure sample_heads(var seen: heads_t);
var
  head: entry_t;
begin
  for r: rank_t do
    for c: core_t do
      seen[r][c].bank_waiting := false;
      seen[r][c].turnaround_waiting := false;
      for d: dir_t do
        if order_ready(c, r, d) & line_ready(c, r, d) then
          head := queue[c][r][d].entry[0];
          seen[r][c].bank := head.bank;
          seen[r][c].dir := d;
          seen[r][c].bank_waiting := !bank_ready(r, head.bank, d);
          seen[r][c].turnaround_waiting := d = READ & read_wait[r] > 1;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- Passed over at a grant of rank r. Cores strictly between the last granted
-- core and the winner reduce to the other core when the winner wins twice
-- in a row, which is exact for the two cores of every configuration.
function passed_over(c: core_t; r: rank_t; winner: core_t; position: index_t): boolean;
begin
  if c = winner then
    return !WINNER_NOT_PASSED & position != 0;
  else
    return winner = last_core[r];
  endif;
end;

function claims_bank(c: core_t; r: rank_t; winner: core_t; position: index_t;
                     b: bank_t; head: head_t): boolean;
begin
  return passed_over(c, r, winner, position)
       & head.bank_waiting
       & head.bank = b
       & !(!isundefined(write_hold[r]) & head.dir = WRITE);
end;

function claims_hold(c: core_t; r: rank_t; winner: core_t; position: index_t;
                     head: head_t): boolean;
begin
  return passed_over(c, r, winner, position) & head.turnaround_waiting;
end;

-- Claims at a grant, from the heads seen in the decision tCK. The first
-- claimant after the winner in turn wins, so the winner itself comes last.
procedure claim(r: rank_t; winner: core_t; position: index_t; seen: heads_t);
begin
  if !NO_RESERVATION then
    for b: bank_t do
      if isundefined(reserved[r][b]) then
        for c: core_t do
          if c != winner & claims_bank(c, r, winner, position, b, seen[r][c]) then
            reserved[r][b] := c;
          endif;
        endfor;
        if isundefined(reserved[r][b])
         & claims_bank(winner, r, winner, position, b, seen[r][winner]) then
          reserved[r][b] := winner;
        endif;
      endif;
    endfor;
  endif;

  if !NO_WRITE_HOLD & isundefined(write_hold[r]) then
    for c: core_t do
      if c != winner & claims_hold(c, r, winner, position, seen[r][c]) then
        write_hold[r] := c;
      endif;
    endfor;
    if isundefined(write_hold[r]) & claims_hold(winner, r, winner, position, seen[r][winner]) then
      write_hold[r] := winner;
    endif;
  endif;
end;

-- Reservation and write hold end in any tCK in which their head cannot go
procedure release();
begin
  for r: rank_t do
    for b: bank_t do
      if !isundefined(reserved[r][b]) then
        if !head_ready(reserved[r][b], r) then
          undefine reserved[r][b];
        endif;
      endif;
    endfor;
    if !isundefined(write_hold[r]) then
      if !head_ready(write_hold[r], r) | order_ready(write_hold[r], r, WRITE) then
        undefine write_hold[r];
      endif;
    endif;
  endfor;
end;

procedure grant(c: core_t; r: rank_t; d: dir_t; i: index_t);
var
  b: bank_t;
begin
  b := queue[c][r][d].entry[i].bank;

  if watch.kind = REQUEST then
    if watch.rank = r & watch.core = c & order[c][r].dir[0] = d & i = 0 then
      watch.kind := NOTHING;
      undefine watch.rank;
      undefine watch.core;
      watch.count := 0;
    elsif !refresh_due[watch.rank] & refresh_lock[watch.rank] = 0
        & oldest_line_ready(watch.core, watch.rank) then
      watch.count := watch.count + 1;
    endif;
  endif;

  check_order(c, r, d, i);
  dequeue(c, r, d, i);
  if d = READ & PORT_STALLS then
    read_slots[c][r] := read_slots[c][r] + 1;
  endif;

  -- bank timer, reservation and write hold
  if !isundefined(reserved[r][b]) then
    if reserved[r][b] = c then
      undefine reserved[r][b];
    endif;
  endif;
  if !isundefined(write_hold[r]) then
    if write_hold[r] = c & d = READ then
      undefine write_hold[r];
    endif;
  endif;
  if d = READ then
    activate_wait[r][b] := READ_ACTIVATE_AT + READ_TO_ACTIVATE;
  else
    activate_wait[r][b] := WRITE_ACTIVATE_AT + WRITE_TO_ACTIVATE;
    read_wait[r] := WRITE_TO_READ;
  endif;

  last_rank := r;
  last_core[r] := c;
  decision_age := 0;
  flight.rank := r;
  flight.bank := b;
  flight.dir := d;
end;

procedure grant_refresh(r: rank_t);
begin
  refresh_rank := r;
  refresh_due[r] := false;
  refresh_lock[r] := 1 + T_RFC;
  for b: bank_t do
    activate_wait[r][b] := 1 + T_RFC;
  endfor;
  if watch.kind = REFRESH then
    if watch.rank = r then
      watch.kind := NOTHING;
      undefine watch.rank;
      watch.count := 0;
    endif;
  endif;
end;

ruleset r0: rank_t; c0: core_t do
  startstate
  begin
    init_done := false;
    last_rank := r0;
    decision_age := SPACING;
    undefine flight;
    undefine refresh_rank;
    dram_bus_wait := 0;
    watch.kind := NOTHING;
    undefine watch.rank;
    undefine watch.core;
    watch.count := 0;
    idle := 0;
    refresh_budget := REFRESH_BUDGET;
    for r: rank_t do
      last_core[r] := c0;
      read_wait[r] := 0;
      refresh_due[r] := false;
      refresh_next[r] := false;
      refresh_lock[r] := 0;
      undefine write_hold[r];
      dram_read_wait[r] := 0;
      dram_refresh_wait[r] := 0;
      for b: bank_t do
        activate_wait[r][b] := 0;
        undefine reserved[r][b];
        dram[r][b].active := false;
        dram[r][b].since_activate := T_RC;
        dram[r][b].idle_wait := 0;
      endfor;
      for c: core_t do
        read_slots[c][r] := 0;
        order[c][r].count := 0;
        undefine order[c][r].dir;
        for d: dir_t do
          queue[c][r][d].count := 0;
          undefine queue[c][r][d].entry;
        endfor;
      endfor;
    endfor;
  end;
end;

-- Cores, ports and the init sequence

ruleset c: core_t; r: rank_t do
  rule "read line taken by the port"
    read_slots[c][r] > 0
  ==>
  begin
    read_slots[c][r] := read_slots[c][r] - 1;
  end;

  rule "watch oldest request"
    watch.kind = NOTHING & pending(c, r)
  ==>
  begin
    watch.kind := REQUEST;
    watch.rank := r;
    watch.core := c;
    watch.count := 0;
  end;
end;

rule "init done"
  !init_done
==>
begin
  init_done := true;
end;

-- Refresh falls due on a tCK boundary, after the eligibility bits were
-- registered.
ruleset r: rank_t do
  rule "refresh falls due"
    init_done & refresh_budget > 0
    & !refresh_due[r] & !refresh_next[r] & refresh_lock[r] = 0
  ==>
  begin
    refresh_next[r] := true;
    refresh_budget := refresh_budget - 1;
  end;

  rule "watch refresh"
    watch.kind = NOTHING & refresh_next[r]
  ==>
  begin
    watch.kind := REFRESH;
    watch.rank := r;
    watch.count := 0;
  end;
end;

-- One tCK

procedure accept(c: core_t; r: rank_t; d: dir_t; b: bank_t);
var
  n: count_t;
begin
  n := queue[c][r][d].count;
  queue[c][r][d].entry[n].bank := b;
  queue[c][r][d].entry[n].ahead := queue[c][r][other_dir(d)].count;
  queue[c][r][d].count := n + 1;
  order[c][r].dir[order[c][r].count] := d;
  order[c][r].count := order[c][r].count + 1;
end;

procedure tck();
var
  eligible: array [rank_t] of array [core_t] of candidate_t;
  refresh_request: array [rank_t] of boolean;
  seen: heads_t;
  pick: count_t;
  rank_pick: rank_t;
  core_pick: core_t;
  granted: boolean;
begin
  -- registered at the end of the previous tCK
  for r: rank_t do
    for c: core_t do
      eligible[r][c].valid := false;
      for d: dir_t do
        if init_done & order_ready(c, r, d) & rank_open(r, d) then
          pick := window_pick(c, r, d);
          if pick < DEPTH then
            if line_ready(c, r, d) then
              eligible[r][c].valid := true;
              eligible[r][c].dir := d;
              eligible[r][c].index := pick;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    refresh_request[r] := refresh_due[r]
                        & (forall b: bank_t do activate_wait[r][b] <= 2 endforall);
  endfor;
  sample_heads(seen);

  -- tCK boundary
  for r: rank_t do
    for b: bank_t do
      if activate_wait[r][b] > 0 then
        activate_wait[r][b] := activate_wait[r][b] - 1;
      endif;
      if dram[r][b].since_activate < T_RC then
        dram[r][b].since_activate := dram[r][b].since_activate + 1;
      endif;
      if dram[r][b].idle_wait > 0 then
        dram[r][b].idle_wait := dram[r][b].idle_wait - 1;
      endif;
    endfor;
    if read_wait[r] > 0 then
      read_wait[r] := read_wait[r] - 1;
    endif;
    if refresh_lock[r] > 0 then
      refresh_lock[r] := refresh_lock[r] - 1;
    endif;
    if dram_read_wait[r] > 0 then
      dram_read_wait[r] := dram_read_wait[r] - 1;
    endif;
    if dram_refresh_wait[r] > 0 then
      dram_refresh_wait[r] := dram_refresh_wait[r] - 1;
    endif;
    if refresh_next[r] then
      refresh_due[r] := true;
      refresh_next[r] := false;
    endif;
  endfor;
  if dram_bus_wait > 0 then
    dram_bus_wait := dram_bus_wait - 1;
  endif;
  if decision_age < SPACING then
    decision_age := decision_age + 1;
  endif;

  -- a late sample sees the bank timers after the tCK boundary
  if LATE_SAMPLE then
    sample_heads(seen);
  endif;

  -- commands on the bus in this tCK
  if !isundefined(refresh_rank) then
    dram_refresh(refresh_rank);
    undefine refresh_rank;
  endif;
  if !isundefined(flight.rank) then
    if decision_age = activate_at(flight.dir) then
      dram_activate(flight.rank, flight.bank);
    endif;
    if decision_age = command_at(flight.dir) then
      dram_column(flight.rank, flight.bank, flight.dir);
      undefine flight;
    endif;
  endif;

  -- decision: round robin over ranks, then over cores within the rank
  granted := false;
  if init_done & decision_age = SPACING then
    if exists r: rank_t do exists c: core_t do eligible[r][c].valid endexists endexists then
      rank_pick := last_rank;
      for r: rank_t do
        if r != last_rank & (exists c: core_t do eligible[r][c].valid endexists) then
          rank_pick := r;
        endif;
      endfor;
      core_pick := last_core[rank_pick];
      for c: core_t do
        if c != last_core[rank_pick] & eligible[rank_pick][c].valid then
          core_pick := c;
        endif;
      endfor;
      claim(rank_pick, core_pick, eligible[rank_pick][core_pick].index, seen);
      grant(core_pick, rank_pick,
            eligible[rank_pick][core_pick].dir, eligible[rank_pick][core_pick].index);
      granted := true;
    endif;
  endif;

  -- a refresh takes a decision without a burst, in a tCK free of commands
  if init_done & !granted
   & (exists r: rank_t do refresh_request[r] endexists)
   & (isundefined(flight.rank)
      | (decision_age + 1 != activate_at(flight.dir) & decision_age + 1 != command_at(flight.dir))) then
    rank_pick := last_rank;
    for r: rank_t do
      if r != last_rank & refresh_request[r] then
        rank_pick := r;
      endif;
    endfor;
    if refresh_request[rank_pick] then
      grant_refresh(rank_pick);
    endif;
  endif;

  release();

  -- wait counters
  if watch.kind = REFRESH then
    watch.count := watch.count + 1;
  endif;
  if granted | !some_request_ready() then
    idle := 0;
  else
    idle := idle + 1;
  endif;
end;

-- A core sends at most one request per tCK. It is seen by the eligibility
-- registered at the end of that tCK.
rule "tck"
  true
==>
begin
  tck();
end;

ruleset c: core_t; r: rank_t; d: dir_t; b: bank_t do
  rule "tck with a new request"
    queue[c][r][d].count < DEPTH & pending_total() < MAX_PENDING
  ==>
  begin
    tck();
    accept(c, r, d, b);
  end;
end;

-- Properties

invariant "at most PASS_LIMIT bursts pass the oldest request of a core and rank"
  watch.kind = REQUEST -> watch.count <= PASS_LIMIT;

invariant "the bus stays idle at most IDLE_LIMIT tCK while a request is ready"
  idle <= IDLE_LIMIT;

invariant "a refresh comes at most REFRESH_LIMIT tCK after it falls due"
  watch.kind = REFRESH -> watch.count <= REFRESH_LIMIT;
