Models of ordering and issue
============================

Ordering across directions and the DRAM command rules are the main job of
``kulan_ddrc``, so we check both in Murphi.
There are two models, each at the smallest size at which requests collide.
``model/ordering.m`` works at the level of messages: cores send requests, the
controller queues them with order tags and issues them, and a DRAM holds line
data and rejects any command that its state does not expect. ``model/issue.m``
is the issue pipeline, one step per tCK, with the eligibility registers, the
round robin, the bank timers, tWTR, bank reservation, the write hold and
refresh, following the rules of ``rank_engine`` and ``queue_window``. Both run with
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

Each rank keeps the bank reservations and the write hold of the RTL. At a
burst grant of a rank, a core is passed over if it lies strictly between the
core granted last on that rank and the winner in round-robin order (every
other core if the winner wins twice in a row), and the winner is passed over
when it issues an entry other than its head. A core's head is the oldest
entry of its order-ready queue on the rank, and it is ready when its tag and
line allow it. The claims use the heads as they were in the decision tCK,
from the same state as the eligibility bits:

* a passed-over core whose ready head waits for its bank timer reserves that
  bank if no core holds it, unless the write hold is set and its head is a
  write;
* a passed-over core whose ready head is a read waiting for tWTR sets the
  rank's write hold if none is set;
* when several cores claim, the first after the winner in round-robin order
  wins.

A reservation ends when its owner is granted a burst to that bank, or in any
tCK in which the owner's head is not ready. The write hold ends when its
holder is granted a read on the rank, or in any tCK in which the holder's
head is not ready or is a write. A bank reserved by another core is not
eligible, and while the write hold is set a write is eligible only to a
reserved bank. A core that owns a reservation or the write hold offers only
its head. The model has two cores, for which the passed-over set and the
round-robin order reduce to comparisons with the winner and the last core.

Starvation is measured in bursts. A watched request, the oldest of its core
and rank, counts the bursts granted to anyone else while it is line-ready and
its rank has no refresh due or in tRFC. A second counter holds the tCKs in
which no burst is granted although some oldest request is line-ready. A third
counts the tCKs from a refresh falling due to its grant. Together they rule
out deadlock and starvation.

Both models use a look-ahead window of two entries, which covers the window
rules. The RTL is built with ``LOOKAHEAD`` of 1 and refuses a larger value, so
every configuration also runs with a window of one. The model runs in two
configurations:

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
It fails if any run of the design fails or cannot run, if ``issue_port_stall``
no longer breaks its burst bound, and if a weakened rule does not break the
property named for it. Every run below was made by one ``make model`` on
these models, which passed in 41 minutes. The machine ran other jobs beside
it, and the seconds depend on that load.

============================================ ====================== ============ =========
run                                          outcome                states       seconds
============================================ ====================== ============ =========
``ordering``                                 passes                 2,361,588    52
``ordering_tag_wrap``                        passes                 790,873      4
``ordering_lookahead_1``                     passes                 2,348,136    37
``issue``                                    passes                 5,078,607    117
``issue_lookahead_1``                        passes                 4,631,193    104
``issue_port_stall_lookahead_1``             passes                 11,214,768   193
``issue_port_stall_head_slot``               passes                 13,186,925   247
``issue_port_stall``                         fails as required      11,491,406   195
``weak_wrapping_compare``                    fails as required      361          0
``weak_steal``                               fails as required      65,739       2
``weak_init_gate``                           fails as required      69           0
``weak_winner_not_passed``                   fails as required      2,578,963    47
``weak_write_to_read``                       fails as required      188,643      3
``weak_spacing``                             fails as required      96,181       1
``weak_no_reservation_lookahead_1``          fails as required      4,844,908    79
``weak_late_sample_lookahead_1``             fails as required      942,947      27
``weak_no_write_hold_lookahead_1``           fails as required      1,397,921    30
============================================ ====================== ============ =========

With ``LOOKAHEAD`` of 1, as the RTL is built, every run of the rules passes.
With a window of two the rules starve a head read behind a slow port (see
Findings), so a window of two is not a configuration of the design. The RTL
stops at elaboration for ``LOOKAHEAD`` above 1 ("Design review", R3-6), and
``issue_port_stall`` is kept as a run that must fail. If a change to the rules
or to the model hides the fault, that run fails and the change has to be
looked at before the window can grow. The run ``issue_port_stall_head_slot``
shows that the rule of keeping a read slot for the head removes the fault.

For a failing run the state count is where the first counterexample was
found. It varies from run to run because four threads search at once, and so
does the counterexample itself. The case file of the finding below keeps the
one analysed, from a run with a limit of 12. Each C compile takes about 30 s.
The limits that the design meets are below. Only the port-stall limit with
the head-slot rule was searched again. The others are the limits of the
earlier rules, which the RTL rules still meet.

=============================================== ============ ======================
property                                        ``issue``    ``issue_port_stall``
=============================================== ============ ======================
bursts passing a line-ready oldest request      8            5 (window of one), 7
                                                             (head-slot rule)
tCKs without a burst while a request is ready   9            9 (not tightened)
tCKs from refresh due to its grant              12           12 (not tightened)
=============================================== ============ ======================

The head-slot run fails at 6 bursts (10,467,485 states, 127 s) and passes at
7, 8 and 12. The 9 tCK are a write followed by a read of the same bank (the
read's decision comes 10 tCK after the write's). A refresh is granted at
most 12 tCK after it falls due and its REFRESH follows in the next tCK, so the
rank gets it within 13 tCK, inside the 16 tCK that the interface allows.

Decisions
---------

These are the points of timing and order that the plan does not spell out.
The model follows ``rank_engine`` and ``queue_window`` in each, and the
specification must state them the same way.

* Claims use the heads of the decision tCK. A head whose bank was ready in
  that tCK does not claim it, even when the winner takes that bank in the
  same grant. It claims at a later grant at which it is passed over while
  the bank is busy.
* A read in the look-ahead window may take the last free read slot of its
  core and rank. The head then stops being ready, and a reservation that
  its core claimed in the same grant ends at once.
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

**A passing read takes the head's last slot.** This fault needs a window of
two and a port that takes read data slowly. Core 0's head read of bank 0
waits while core 1 takes bank 0 at every other decision. At each of core 0's
own turns bank 0 is still busy, so its window issues a younger read. Core 0
is then passed over and reserves bank 0, but the younger read has taken its
last free read slot, so the head is no longer ready and the reservation ends
in the same tCK. The port takes one line before core 1's next turn, the head
is ready again, and core 1 takes bank 0 once more. The sequence repeats
without end. The run fails at a limit of 5 bursts, and separate runs of the
same configuration failed at 6 (9,416,738 states, 112 s), 8 (13,881,814
states, 175 s) and 12 (14,124,788 states, 185 s), the largest limit that the
watch counter holds. The case is ``model_head_slot_release.txt``. Its second
comment line gives the tCKs at which the ports take read lines, because the
bench can only stop a port for good. The bench does not replay it, since the
RTL refuses ``LOOKAHEAD`` above 1, and with a window of one no read passes
the head.

The rule that the RTL applies to owners (only the head is offered) comes one
grant too late here, because the reservation and the younger read's grant
fall in the same decision. With ``KEEP_HEAD_SLOT``, a read passes the head
only while a second read slot of its core and rank is free. The head then
keeps its slot, and the run passes with a limit of 7. The RTL needs that
rule, or one with the same effect, before its stop on ``LOOKAHEAD`` above 1
can be lifted.

Every other run of the RTL rules passes. Each weakened run breaks its
property, so each part of the rules is needed at these sizes:

=================================== ======================================== ============================
run                                 weakened rule                            property broken
=================================== ======================================== ============================
``weak_winner_not_passed``          the winner is not passed over when it    bursts passing the oldest
                                    issues a younger entry                   request
``weak_no_reservation_lookahead_1`` no reservation                           bursts passing the oldest
                                                                             request
``weak_late_sample_lookahead_1``    claims look at the bank timers after     bursts passing the oldest
                                    the tCK boundary                         request
``weak_no_write_hold_lookahead_1``  no write hold                            bursts passing the oldest
                                                                             request
``weak_write_to_read``              no tWTR in the eligibility               DRAM tWTR
``weak_spacing``                    4 tCK between bursts                     data slots overlap
``weak_wrapping_compare``           tag compared as a wrapping less-than     request passes an older one
                                    (DR-4)                                   of the other direction
``weak_steal``                      no reservation, free arbiter (message    bank of the oldest request
                                    model)                                   lost twice
``weak_init_gate``                  eligibility without ``init_done``        ACTIVATE before init
                                    (DR-2)
=================================== ======================================== ============================

The counterexamples of the weakened issue runs were not analysed or written
out as case files. The case files from earlier versions
of the rules keep their sequences, and the bench replays them:
``model_reserve_after_grant.txt`` and ``model_window_steal.txt`` (a core
loses its head's bank while its window issues), ``model_reserve_write_offset.txt``
(a write takes a bank 2 tCK before a waiting read can), ``model_read_slot.txt``
(a reserved head loses its read slot to a younger read), ``model_turnaround.txt``
(writes every 5 tCK hold off tWTR), ``model_bank_steal.txt``,
``model_init_gate.txt``, ``model_write_to_read.txt``, ``model_bus_spacing.txt``
and the two tag-wrap cases (35 writes and then a read of the last line, and
its write counterpart).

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
