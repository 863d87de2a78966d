-- Message model of request ordering and DRAM commands in kulan_ddrc

const
  CORE_COUNT: 2;
  RANK_COUNT: 2;
  BANK_COUNT: 2;
  LINE_COUNT: 2;
  LOOKAHEAD: 2;
  DEPTH: 3;
  TAG_RANGE: 8;
  BUDGET: 4;
  STEAL_LIMIT: 1;

  -- Weakened rules. Each is false in the design and true only to show
  -- that a check can fail.
  WRAPPING_COMPARE: false;
  NO_RESERVATION: false;
  NO_INIT_GATE: false;

type
  core_t: scalarset(CORE_COUNT);
  rank_t: scalarset(RANK_COUNT);
  bank_t: scalarset(BANK_COUNT);
  line_t: scalarset(LINE_COUNT);
  dir_t: enum { READ, WRITE };
  tag_t: 0..TAG_RANGE - 1;
  index_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  budget_t: 0..BUDGET;
  order_index_t: 0..2 * DEPTH - 1;
  order_count_t: 0..2 * DEPTH;
  steal_t: 0..STEAL_LIMIT + 1;

  -- A write carries its version, the count of writes of its core to its
  -- line so far. A read carries the version it must see.
  entry_t: record
    bank: bank_t;
    line: line_t;
    tag: tag_t;
    version: budget_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [index_t] of entry_t;
  end;

  -- acceptance order of the pending requests of one core and rank
  order_t: record
    count: order_count_t;
    dir: array [order_index_t] of dir_t;
  end;

  refresh_t: enum { NO_REFRESH, DUE, LOCKED };
  dram_bank_t: enum { IDLE, ACTIVE, PRECHARGE };

  value_t: record
    writer: core_t;
    version: budget_t;
  end;

  column_t: record
    core: core_t;
    rank: rank_t;
    dir: dir_t;
    entry: entry_t;
  end;

var
  init_done: boolean;

  -- requests the cores may still send, common to all cores
  budget: budget_t;

  -- controller
  queue: array [core_t] of array [rank_t] of array [dir_t] of queue_t;
  accepted: array [core_t] of array [rank_t] of array [dir_t] of tag_t;
  issued: array [core_t] of array [rank_t] of array [dir_t] of tag_t;
  bank_busy: array [rank_t] of array [bank_t] of boolean;
  reserved: array [rank_t] of array [bank_t] of core_t;
  refresh: array [rank_t] of refresh_t;
  column_valid: boolean;
  column: column_t;

  -- DRAM
  dram_bank: array [rank_t] of array [bank_t] of dram_bank_t;
  dram_refresh: array [rank_t] of boolean;
  memory: array [rank_t] of array [bank_t] of array [line_t] of value_t;

  -- checker
  order: array [core_t] of array [rank_t] of order_t;
  written: array [core_t] of array [rank_t] of array [bank_t] of array [line_t] of budget_t;
  landed: array [core_t] of array [rank_t] of array [bank_t] of array [line_t] of budget_t;
  steals: array [core_t] of array [rank_t] of steal_t;

function opposite(d: dir_t): dir_t;
begin
  if d = READ then
    return WRITE;
  else
    return READ;
  endif;
end;

-- Tag compare

function tag_reached(tag: tag_t; count: tag_t): boolean;
begin
  if WRAPPING_COMPARE then
    return (count + TAG_RANGE - tag) % TAG_RANGE < TAG_RANGE / 2;
  else
    return count = tag;
  endif;
end;

function order_ready(c: core_t; r: rank_t; d: dir_t): boolean;
begin
  return queue[c][r][d].count > 0
       & tag_reached(queue[c][r][d].entry[0].tag, issued[c][r][opposite(d)]);
end;

function reserved_by_other(c: core_t; r: rank_t; b: bank_t): boolean;
begin
  return !isundefined(reserved[r][b]) & reserved[r][b] != c;
end;

-- Look-ahead window: the oldest entry with the head's tag whose bank is
-- free. DEPTH means no candidate.
function candidate(c: core_t; r: rank_t; d: dir_t): count_t;
begin
  for i: index_t do
    if i < LOOKAHEAD & i < queue[c][r][d].count then
      if queue[c][r][d].entry[i].tag = queue[c][r][d].entry[0].tag
       & !bank_busy[r][queue[c][r][d].entry[i].bank]
       & !reserved_by_other(c, r, queue[c][r][d].entry[i].bank) then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function eligible(c: core_t; r: rank_t; d: dir_t): boolean;
begin
  return (init_done | NO_INIT_GATE)
       & refresh[r] = NO_REFRESH
       & !column_valid
       & order_ready(c, r, d)
       & candidate(c, r, d) < DEPTH;
end;

-- Checker views

function pending(c: core_t; r: rank_t): boolean;
begin
  return order[c][r].count > 0;
end;

function oldest_bank(c: core_t; r: rank_t): bank_t;
begin
  return queue[c][r][order[c][r].dir[0]].entry[0].bank;
end;

function any_pending(): boolean;
begin
  return exists c: core_t do exists r: rank_t do pending(c, r) endexists endexists;
end;

function anything_in_flight(): boolean;
begin
  return column_valid
       | (exists r: rank_t do refresh[r] != NO_REFRESH endexists)
       | (exists r: rank_t do exists b: bank_t do bank_busy[r][b] endexists endexists);
end;

function any_eligible(): boolean;
begin
  return exists c: core_t do exists r: rank_t do exists d: dir_t do
           eligible(c, r, d)
         endexists endexists endexists;
end;

-- DRAM commands

procedure dram_activate(r: rank_t; b: bank_t);
begin
  assert init_done "DRAM: ACTIVATE before init";
  assert !dram_refresh[r] "DRAM: ACTIVATE during tRFC";
  assert dram_bank[r][b] = IDLE "DRAM: ACTIVATE to a bank that is not idle";
  dram_bank[r][b] := ACTIVE;
end;

procedure dram_refresh_command(r: rank_t);
begin
  assert init_done "DRAM: REFRESH before init";
  assert !dram_refresh[r] "DRAM: REFRESH during tRFC";
  for b: bank_t do
    assert dram_bank[r][b] = IDLE "DRAM: REFRESH with a bank not idle";
  endfor;
  dram_refresh[r] := true;
end;

-- Acceptance order check and removal of the issued entry. An entry that is
-- the i-th pending one of its direction must have no older request of the
-- other direction ahead of it.
procedure check_order(c: core_t; r: rank_t; d: dir_t; i: index_t);
var
  position: order_count_t;
begin
  for k: order_index_t do
    if k <= i then
      assert order[c][r].dir[k] = d "request passes an older one of the other direction";
    endif;
  endfor;
  position := i;
  for k: order_index_t do
    if k >= position & k < order[c][r].count - 1 then
      order[c][r].dir[k] := order[c][r].dir[k + 1];
    endif;
  endfor;
  order[c][r].count := order[c][r].count - 1;
  undefine order[c][r].dir[order[c][r].count];
end;

procedure dequeue(c: core_t; r: rank_t; d: dir_t; i: index_t);
begin
  for k: index_t do
    if k >= i & k < queue[c][r][d].count - 1 then
      queue[c][r][d].entry[k] := queue[c][r][d].entry[k + 1];
    endif;
  endfor;
  queue[c][r][d].count := queue[c][r][d].count - 1;
  undefine queue[c][r][d].entry[queue[c][r][d].count];
end;

-- Reservation after a grant to core c on bank b of rank r. The granted bank
-- already counts as busy here.
procedure reserve(c: core_t; r: rank_t; b: bank_t);
var
  head_bank: bank_t;
begin
  if !isundefined(reserved[r][b]) then
    if reserved[r][b] = c then
      undefine reserved[r][b];
    endif;
  endif;
  if !NO_RESERVATION then
    for other: core_t do
      if other != c then
        for d: dir_t do
          if order_ready(other, r, d) then
            head_bank := queue[other][r][d].entry[0].bank;
            if bank_busy[r][head_bank] & isundefined(reserved[r][head_bank]) then
              reserved[r][head_bank] := other;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;
end;

startstate
begin
  init_done := false;
  budget := BUDGET;
  column_valid := false;
  undefine column;
  for c: core_t do
    for r: rank_t do
      for d: dir_t do
        queue[c][r][d].count := 0;
        undefine queue[c][r][d].entry;
        accepted[c][r][d] := 0;
        issued[c][r][d] := 0;
      endfor;
      order[c][r].count := 0;
      undefine order[c][r].dir;
      steals[c][r] := 0;
      for b: bank_t do
        for l: line_t do
          written[c][r][b][l] := 0;
          landed[c][r][b][l] := 0;
        endfor;
      endfor;
    endfor;
  endfor;
  for r: rank_t do
    refresh[r] := NO_REFRESH;
    dram_refresh[r] := false;
    for b: bank_t do
      bank_busy[r][b] := false;
      undefine reserved[r][b];
      dram_bank[r][b] := IDLE;
      for l: line_t do
        undefine memory[r][b][l].writer;
        memory[r][b][l].version := 0;
      endfor;
    endfor;
  endfor;
end;

-- Cores

ruleset c: core_t; r: rank_t; b: bank_t; l: line_t; d: dir_t do
  rule "accept request"
    budget > 0 & queue[c][r][d].count < DEPTH
  ==>
  var
    n: count_t;
  begin
    n := queue[c][r][d].count;
    queue[c][r][d].entry[n].bank := b;
    queue[c][r][d].entry[n].line := l;
    queue[c][r][d].entry[n].tag := accepted[c][r][opposite(d)];
    if d = WRITE then
      written[c][r][b][l] := written[c][r][b][l] + 1;
    endif;
    queue[c][r][d].entry[n].version := written[c][r][b][l];
    queue[c][r][d].count := n + 1;
    accepted[c][r][d] := (accepted[c][r][d] + 1) % TAG_RANGE;
    order[c][r].dir[order[c][r].count] := d;
    order[c][r].count := order[c][r].count + 1;
    budget := budget - 1;
  end;
end;

-- Init sequence

rule "init done"
  !init_done
==>
begin
  init_done := true;
end;

-- Scheduler

ruleset c: core_t; r: rank_t; d: dir_t do
  rule "grant burst"
    eligible(c, r, d)
  ==>
  var
    i: index_t;
    e: entry_t;
  begin
    i := candidate(c, r, d);
    e := queue[c][r][d].entry[i];

    if order[c][r].dir[0] = d & i = 0 then
      steals[c][r] := 0;
    endif;
    for other: core_t do
      if other != c & pending(other, r) then
        if oldest_bank(other, r) = e.bank & steals[other][r] <= STEAL_LIMIT then
          steals[other][r] := steals[other][r] + 1;
        endif;
      endif;
    endfor;

    check_order(c, r, d, i);
    dequeue(c, r, d, i);
    issued[c][r][d] := (issued[c][r][d] + 1) % TAG_RANGE;

    dram_activate(r, e.bank);
    bank_busy[r][e.bank] := true;
    reserve(c, r, e.bank);

    column_valid := true;
    column.core := c;
    column.rank := r;
    column.dir := d;
    column.entry := e;
  end;
end;

-- Read or write with auto-precharge, and the data check

rule "column command"
  column_valid
==>
var
  c: core_t;
  r: rank_t;
  b: bank_t;
  l: line_t;
  value: value_t;
begin
  c := column.core;
  r := column.rank;
  b := column.entry.bank;
  l := column.entry.line;
  assert dram_bank[r][b] = ACTIVE "DRAM: READ or WRITE to a bank that is not active";
  assert !dram_refresh[r] "DRAM: READ or WRITE during tRFC";
  dram_bank[r][b] := PRECHARGE;

  if column.dir = READ then
    value := memory[r][b][l];
    assert landed[c][r][b][l] = column.entry.version
      "read does not see exactly the writes of its core accepted before it";
    if !isundefined(value.writer) then
      if value.writer = c then
        assert value.version = column.entry.version "read returns a stale or later write of its core";
      endif;
    endif;
  else
    assert landed[c][r][b][l] + 1 = column.entry.version "writes of one core to one line land out of order";
    landed[c][r][b][l] := column.entry.version;
    memory[r][b][l].writer := c;
    memory[r][b][l].version := column.entry.version;
  endif;

  column_valid := false;
  undefine column;
end;

-- The bank timer of the rank engine and the DRAM's own precharge end
-- together, because timing is checked in model/issue.m.
ruleset r: rank_t; b: bank_t do
  rule "bank ready"
    bank_busy[r][b] & dram_bank[r][b] = PRECHARGE
  ==>
  begin
    bank_busy[r][b] := false;
    dram_bank[r][b] := IDLE;
  end;
end;

-- Refresh

ruleset r: rank_t do
  rule "refresh due"
    refresh[r] = NO_REFRESH
  ==>
  begin
    refresh[r] := DUE;
  end;

  rule "grant refresh"
    refresh[r] = DUE
    & (init_done | NO_INIT_GATE)
    & !column_valid
    & (forall b: bank_t do !bank_busy[r][b] endforall)
  ==>
  begin
    dram_refresh_command(r);
    refresh[r] := LOCKED;
  end;

  rule "refresh ends"
    refresh[r] = LOCKED
  ==>
  begin
    refresh[r] := NO_REFRESH;
    dram_refresh[r] := false;
  end;
end;

-- Properties

invariant "a core loses the bank of its oldest request at most STEAL_LIMIT times"
  forall c: core_t do forall r: rank_t do steals[c][r] <= STEAL_LIMIT endforall endforall;

-- With nothing in flight, no timer can still make a request eligible, so a
-- pending request must be eligible now.
invariant "pending requests can always issue"
  (any_pending() & init_done & !anything_in_flight()) -> any_eligible();
