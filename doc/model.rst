Models of ordering and issue
============================

Ordering across directions and the DRAM command rules are the main job of
``kulan_ddrc``, so we check both in Murphi before the scheduler RTL is written.
There are two models, each at the smallest size at which requests collide.
``model/ordering.m`` works at the level of messages: cores send requests, the
controller queues them with order tags and issues them, and a DRAM holds line
data and rejects any command that its state does not expect. ``model/issue.m``
is the issue pipeline, one step per tCK, with the eligibility registers, the
round robin, the bank timers, tWTR, reservation and refresh. Both run with
rumur (Debian package ``rumur``).

Message model
-------------

Two cores, two ranks, two banks per rank and two lines per bank. Each core and
rank has a read and a write queue of three entries, the first two forming the
look-ahead window. An entry carries bank, line, the order tag and the version
of the line that it writes or must read. Tags count modulo 8. The cores may
send four requests in total, in any order and to any address, so every
interleaving of up to four requests is covered.

The controller grants any eligible core and rank, not only the one the round
robin would pick. Ordering and data must hold for every arbiter, and the
freedom lets us reduce the state space by symmetry over cores, ranks, banks
and lines. A grant sends ACTIVATE, a later step sends READ or WRITE with
auto-precharge, and one burst is in flight at a time. Refresh falls due at any
moment, is granted only with every bank idle, and ends after its lock.

The DRAM rejects ACTIVATE before init, to a bank that is not idle or inside
tRFC, READ or WRITE to a bank that is not active, and REFRESH with a bank not
idle. The checker asserts:

* no entry issues while an older request of the other direction of its core
  and rank is still queued;
* a read returns exactly the writes of its own core to its line that were
  accepted before it, and writes of one core to one line land in order;
* a core loses the bank of its oldest request to another core at most once
  (``STEAL_LIMIT``), which is what reservation guarantees for any arbiter;
* when nothing is in flight (no busy bank, no burst, no refresh) and init is
  done, a pending request is eligible, so no state can deadlock.

A second configuration has one core, one rank, queues of three and a tag range
of four, so the queues hold more than half of the tag range. The core may send
six requests, which takes both counters past the wrap.

Issue pipeline model
--------------------

One step is one tCK. The decision in tCK T uses the eligibility bits and
candidates computed at the end of tCK T-1, then the burst owns tCK T+1 to
T+4 for commands and T+5 to T+8 for data (ACTIVATE at T+1 and READ at T+2, or
ACTIVATE at T+3 and WRITE at T+4). The rank engine keeps per bank the tCKs
until the next ACTIVATE (6 after a read's ACTIVATE, 8 after a write's) and
per rank the tCKs until a read decision is allowed after a write (8). The
scheduler decides at most once in 5 tCK, takes the rank after the one it
granted last and then the core after the one it granted last there. In a tCK
without a burst decision it can grant a refresh whose rank has every bank
idle, if the next tCK holds no command of the burst in flight. Refresh falls
due on a tCK boundary, after the bits of that decision were registered, so a
burst granted in that tCK is covered.

The DRAM side is a separate model of each bank built from the DRAM's own
parameters (CL 3, tRCD 1, tRAS 2, tRC 2, tWR 1, tRP 1, tWTR 1, tRFC 3, BL8).
It checks every ACTIVATE, READ, WRITE and REFRESH against the bank state and
these timings, and that data slots never overlap and always have a free tCK
between them. The checker also asserts the acceptance order across directions
and that no entry passes an older one to the same bank.

Starvation is measured in bursts. A watched request, the oldest of its core
and rank, counts the bursts granted to anyone else while it is line-ready and
its rank has no refresh due or in tRFC. A second counter holds the tCKs in
which no burst is granted although some oldest request is line-ready. A third
counts the tCKs from a refresh falling due to its grant. Together they rule
out deadlock and starvation.

Both models use a look-ahead window of two entries, which covers the window
rules. The RTL is built with ``LOOKAHEAD`` of 1, so every configuration also
runs with a window of one. The model runs in two configurations:

========================= ================================================================
configuration             contents
========================= ================================================================
``issue``                 2 ranks, 2 cores, 2 banks, at most 2 requests queued, ports always
                          take read data
``issue_port_stall``      1 rank, 2 cores, 3 banks, at most 3 requests queued, 2 read-line
                          slots per core and rank, ports that stop taking read data at will
========================= ================================================================

Results
-------

``make model`` builds each model with ``rumur --threads 4``, compiles it with
``cc -std=gnu11 -O2 -mcx16`` and runs it, with a limit of five minutes per run.
It fails if any run of the design fails or cannot run, and it also fails if a
weakened rule does not break the property named for it. Every run below was
made on the checked-in models.

=========================================== ====================== ============ =========
run                                         outcome                states       seconds
=========================================== ====================== ============ =========
``ordering``                                passes                 2,361,588    27
``ordering_tag_wrap``                       passes                 790,873      3
``ordering_lookahead_1``                    passes                 2,348,136    29
``issue``                                   passes                 4,950,793    70
``issue_port_stall``                        passes                 12,546,398   119
``issue_lookahead_1``                       passes                 4,246,583    58
``issue_port_stall_lookahead_1``            passes                 10,338,368   104
``weak_wrapping_compare``                   fails as required      1,550        0
``weak_steal``                              fails as required      193,187      1
``weak_init_gate``                          fails as required      63           0
``weak_no_reservation``                     fails as required      2,444,452    23
``weak_reserve_before_grant``               fails as required      3,365,156    30
``weak_last_slot``                          fails as required      5,678,079    46
``weak_turnaround``                         fails as required      5,220,308    42
``weak_write_to_read``                      fails as required      31,307       0
``weak_spacing``                            fails as required      16,673       0
``weak_reserve_before_grant_lookahead_1``   fails as required      2,884,273    28
``weak_turnaround_lookahead_1``             fails as required      8,368,402    80
=========================================== ====================== ============ =========

For a failing run the state count is where the first counterexample was
found. It varies from run to run because four threads search at once, and so
does the counterexample itself. The case files keep the ones analysed below.
Each C compile takes about 30 s, so the whole target takes about 22 minutes.
The limits that the design meets with a window of two, and that are the
smallest that pass, are below. The runs with a window of one pass the same
limits, which we did not tighten for them.

================================================= ============ =====================
property                                          ``issue``    ``issue_port_stall``
================================================= ============ =====================
bursts passing a line-ready oldest request        8            5
tCKs without a burst while a request is ready     9            9 (not tightened)
tCKs from refresh due to its grant                12           12 (not tightened)
================================================= ============ =====================

The 9 tCK are a write followed by a read of the same bank (the read's
decision comes 10 tCK after the write's). A refresh is granted at most 12 tCK
after it falls due and its REFRESH follows in the next tCK, so the rank gets
it within 13 tCK, inside the 16 tCK that the interface allows.

Decisions
---------

These are the points where the plan left a choice. Each is modelled as stated
here and must be stated the same way in the specification.

* Reservation looks at bank readiness after the grant, so the bank just
  granted counts as busy. A core whose oldest request lost its bank in this
  very grant reserves it at once.
* A read in the look-ahead window may pass the head only while a second read
  slot of its core and rank is free. The head therefore keeps its slot, and a
  reservation is never held by a request that has lost its line readiness.
* While another core's order-ready, line-ready read on a rank waits only for
  tWTR (its bank is ready and not reserved by someone else), that rank offers
  no write of the other cores. We call this the turnaround hold. It needs no
  state of its own.
* Reservation ignores rank-wide conditions (refresh, tWTR). They hold up every
  core of the rank alike.
* A REFRESH is granted in a decision tCK without a burst and goes out in the
  next tCK. When both ranks ask, the one not granted last goes first. The
  refresh grant does not move the round robin.
* Eligibility predicts readiness for the ACTIVATE position of its own
  direction (tCK T+1 for reads, T+3 for writes), so a bank becomes ready for
  a write decision 2 tCK before it is ready for a read decision.
* A burst may be granted in the tCK in which refresh falls due, because its
  bit was registered before. The REFRESH then waits for that burst's bank.

Findings
--------

Three rules of the plan had to change before the models passed. The case
files named here, in ``tests/cases``, replay each sequence.

**Reservation before the grant.** If reservation looks at bank readiness
before the grant, the core whose oldest write to bank 1 loses that bank in the
grant does not reserve it. Its window then issues its other writes while the
other core takes bank 1 again at every turn, and the other core even reserves
bank 1 for itself when its own head waits. The oldest write is passed for
ever (``model_reserve_after_grant.txt``, run ``weak_reserve_before_grant``).
Without any reservation the same pattern appears with the window alone
(``model_window_steal.txt``, run ``weak_no_reservation``).

The fault remains with a window of one (run
``weak_reserve_before_grant_lookahead_1``). A bank is ready for a write
decision 2 tCK before it is ready for a read decision, because the write's
ACTIVATE comes 2 tCK later. Core 0 writes bank 2 again at the first decision
at which the bank is ready for it, and in that decision core 1's read of bank
2 is neither eligible nor, before the grant, waiting for a busy bank. It never
reserves and waits for ever (``model_reserve_write_offset.txt``). The
specification must say that the granted bank counts as busy when reservations
are made.

**A passing read takes the head's last slot.** With both read ports stalled,
core 1's head read of bank 0 reserves that bank when core 0 is granted it.
Core 1's window then issues a read of bank 1 into its last free read-line
slot. The head is no longer line-ready, but it still holds bank 0, so core 0's
read of bank 0 is never eligible and the bus stays idle while core 0 is ready
(``model_read_slot.txt``, run ``weak_last_slot``). One stalled port thus
blocks another core, which is what DR-5 rules out. The plan's argument that a
reserving head cannot lose its readiness holds only against other cores. The
specification must keep a slot for the head as in the decisions above. With
``LOOKAHEAD`` of 1 no read passes the head and the rule has no effect.

**tWTR starves reads.** Core 0 writes to rank 0 every 5 tCK, alternating
between banks 0 and 2, while core 1's read of bank 1 waits. Every write
restarts the 8 tCK before a read of that rank may be decided, so the read is
never eligible at a decision (``model_turnaround.txt``, run
``weak_turnaround``). Bank reservation does not help, because the read's bank
is ready. With only two banks the writer needs the read's bank every other
time, and the reservation of that bank bounds the stream, so the run uses
three. The fault does not depend on the window (run
``weak_turnaround_lookahead_1``). The specification must add the turnaround
hold to the eligibility.

The remaining runs confirm rules of the plan. Each one breaks its property as
soon as the rule is weakened:

========================== ============================== ===============================================
run                        weakened rule                  sequence found (case file)
========================== ============================== ===============================================
``weak_wrapping_compare``  tag compared as a wrapping     three reads of a line and then a write of it,
                           less-than (DR-4)               and the write issues first. The RTL-scale cases are
                                                          ``model_tag_wrap_read.txt`` (35 writes, then a
                                                          read of the last line) and
                                                          ``model_tag_wrap_write.txt``.
``weak_steal``             no reservation, free arbiter   core 1 takes bank 1 twice while core 0's read
                                                          of it waits (``model_bank_steal.txt``). Round
                                                          robin alone serves core 0 second here.
``weak_init_gate``         eligibility without            a write accepted before init issues an
                           ``init_done`` (DR-2)           ACTIVATE (``model_init_gate.txt``)
``weak_write_to_read``     no tWTR in the eligibility     a read of a rank decided 5 tCK after a write to
                                                          it breaks tWTR (``model_write_to_read.txt``)
``weak_spacing``           4 tCK between bursts           two reads of different ranks leave no free tCK
                                                          between their data (``model_bus_spacing.txt``)
========================== ============================== ===============================================

The message model found no fault in the design rules. With the equality
compare, queues of three and a tag range of four, order and data hold through
the counter wrap. This is the small case of the argument in the plan, by
which the 6-bit tag stays exact while fewer than 64 requests of one direction
are outstanding.

Case files
----------

A case file has one request per line: core, rank, bank, line, direction
(``read`` or ``write``) and the tCK in which the port offers it. Line is a
free index within the bank, to be mapped to any row and column. The tCK counts
from the first tCK after ``init_done`` is set, and a negative value means
before it. A line ``stall C T`` means that core C stops taking read data from
tCK T on. The first comment line states what the testbench must see.

The models leave out the port, skid buffer, enqueue arbiter and window refill
latencies, so the tCKs give the order and rough spacing of the stimulus, not
exact cycles. The cases also assume that after reset the round robin grants
core 0 and rank 0 first.

What the models leave out
-------------------------

The models are cut down to run in minutes, and these parts are not checked:

* four cores, four ranks and four banks, and queues of 32 entries;
* the skid buffer, and a window refill slower than 5 tCK;
* write data as a stream of their own, since writes arrive with their data,
  so the eight-write limit and slot reuse after the write four places
  earlier are absent;
* tREFI, since refresh falls due at any time (once per run in the issue
  model);
* the read return path, the init command sequence, timing register writes
  and a core reset in mid-traffic;
* time in the message model, and data and lines in the issue model;
* read-port stalls with two ranks, and more than two (``issue``) or three
  (``issue_port_stall``) queued requests at once.

The starvation bounds hold for these sizes. At full size they grow with the
number of cores and ranks, and the testbench must measure them there.
