kulan_ddrc specification
========================

kulan_ddrc is the memory controller of a quad-core flight-control processor.
Four cores send 32-byte line requests. The controller queues them per core,
rank and direction in SRAM, picks one burst at a time with a round robin over
ranks and then cores, and runs close-page bursts on a x40 DLL-less low-power
DDR SDRAM with four ranks. Every beat carries a SEC-DED check byte on a fifth
lane. The block is one flat partition in IHP SG13G2 at 137.5 MHz, with eight
two-port 256x32 SRAMs. What is seen at the ports and registers is given in
"Interface of kulan_ddrc".

Clock arithmetic
----------------

``clk_core`` runs at 137.5 MHz, a period of 7.2727 ns. The DRAM clock ``ck_out``
is divided by four, so one tCK is 29.091 ns and a beat of data lasts two core
cycles. A BL8 burst moves 32 bytes in 4 tCK, or 16 core cycles.

We space consecutive bursts on the bus by exactly 5 tCK (20 core cycles)
whatever their ranks and directions. That meets the throughput target of one
burst every 20 core cycles and leaves one idle tCK between bursts for a rank
switch or a read-write turnaround. A single spacing also means that every
read has its own preamble tCK, and that every rank becomes eligible for the
same decision, so the rank that used the bus last gets no head start.

At this tCK the DRAM core timings of a typical low-power part are one to three
clocks. The reset values are CL 3, tRCD 1, tRP 1, tRAS 2, tRC 2, tWR 1, tWTR 1,
tMRD 2, tRFC 3 and tREFI 268 (7.8 us).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``port_core``
     - 4
     - pin registers, a skid buffer of two requests, address decode, write-data
       slot tags, a three-word read output queue
   * - ``queue_manager``
     - 1
     - 32 queues in the four queue SRAMs, per-rank enqueue arbiters, order
       tags, the look-ahead windows and the 16 candidates
   * - ``line_store``
     - 1
     - write lines and read lines in the four data SRAMs, merged write-data
       stream, slot allocation, read return with bypass
   * - ``rank_engine``
     - 4
     - bank timers, refresh, tWTR, bank reservation
   * - ``rank_scheduler``
     - 1
     - the one-cycle issue decision and the refresh grant
   * - ``ddr_command``
     - 1
     - tCK phase, ``ck_out``, command register, init sequence, burst timeline
   * - ``ddr_lane``
     - 5
     - write launch, read gate, strobe capture, four-entry strobe-to-core FIFO
   * - ``read_control``
     - 1
     - gate timing, beat-pair assembly over the five lanes, time-up and
       realignment
   * - ``ecc_encode``, ``ecc_decode``
     - 1 each
     - SEC-DED (40,32) per beat
   * - ``register_port``
     - 1
     - request/acknowledge port on ``clk_reg``, its crossing, the register file

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_2p_256x32``, ``clock_gate``, ``sync_bit``, ``sync_gray`` and
``reset_sync``.

Memories
--------

All eight SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um).
Each has two read-write ports with a one-cycle access, about 5.3 ns from clock
to output at the slow corner. That leaves about 1.3 ns of the cycle, so every
read port feeds a register placed beside the pins and nothing else. The
macro has no conflict handling: a word written on an edge can be read on the
next edge at the earliest.

====== ===================== ============================== ===========================
SRAM   use                   address                        word
====== ===================== ============================== ===========================
Q0-Q3  queue of rank r       {core, direction, index[4:0]}  one request
WL0-1  write lines           {core, rank, slot, word}       low and high 32 bits
RL0-1  read lines            {core, rank, slot, word}       low and high 32 bits
====== ===================== ============================== ===========================

A queue entry packs row[12:0], bank[1:0], column[5:0], ID[3:0], the 6-bit
order tag and a parity bit. A parity mismatch on refill sets the sticky
STATUS bit 2. Port A of a queue SRAM enqueues, port B refills the head
entries. Port A of WL0/WL1 takes the merged write data, port B reads lines out
for bursts. Port A of RL0/RL1 takes corrected read words, port B reads them
out for the ports.

Ports and queues
----------------

A port registers its inputs at the pins, so ``req_ready`` and ``wr_ready``
come from flops and the skid buffer of two requests absorbs the cycle of
delay. The port decodes the address into rank, bank, column and row, and
hands the request to the enqueue arbiter of its rank, which writes one entry
per cycle into that rank's queue SRAM with a round robin over cores.

For each core, rank and direction, the queue manager keeps a 6-bit count of
accepted requests and a 6-bit count of issued ones. An accepted request gets
as its order tag the accepted count of the opposite direction. It may issue
only when the issued count of the opposite direction equals its tag, that
is, once every older request of the other direction has issued. We compare
for equality because the issued count cannot pass the tag while the entry
waits. The queue holds 32 entries in SRAM and ``LOOKAHEAD`` in flops, and two
more wait in the enqueue stage and two in the port's skid buffer, so at most
40 requests of one direction can be outstanding, inside the 64 that the tag
can count. Legal traffic stays far below that: a core has 16 read IDs and
may not reuse one before its read returns, and its writes wait for line
slots and data, so at most 16 reads and 12 writes of one core to one rank
are ever outstanding. A wrapping less-than compare would still be wrong
(DR-4): after 35 writes and a read of the last line, (2 - 35) mod 64 = 31
would let the read pass 33 older writes. The Murphi message model checks the
equality compare with queues larger than half the tag range, and the bench
goes as deep as the ID and slot limits allow.

The first ``LOOKAHEAD`` entries of each queue are held in flops and form its
look-ahead window. The window is refilled in order from SRAM, one read per
rank per cycle, and it compacts when an entry leaves from its middle. A queue
offers the oldest entry of its window whose bank is ready and whose tag equals
the head's, and never one that would pass an older entry to the same bank.
So a request to a busy bank does not hold up a later one to another bank, and
two requests to one line keep their order. With ``LOOKAHEAD`` of 1 every queue
is strictly first in, first out.

The window matters when few ranks carry the traffic. Bursts to one bank need
6 tCK between reads and 8 tCK after a write (derived below), against the 5 tCK
spacing of the bus. A core that streams to one rank and alternates two banks
therefore keeps the bus busy only with a window of two or more.

``LOOKAHEAD`` is 1, its lowest legal value, since the window always holds the
head. The first estimate of about 31,000 cells was too low and is corrected
here, not met. The first synthesis, with the planned value of 2, gave 45,874
cells and 52,033 placed instances, of which 8,178 were buffers (run 1). Each
step of the parameter costs about 5,300 cells rather than the 1,000 flops of
that estimate, because IHP has no flip-flop with an enable, so every
window bit also needs a multiplexer, and the candidate logic grows with the
square of the window. At 1 the design has 41,323 standard cells and the eight
SRAMs after synthesis, and 47,190 instances after placement (run 3). With the
clock gates of section Clock gating, the enable logic in front of the groups
that a gate loads exactly is gone, and synthesis gives 38,293 standard cells
(653,001 um2, against 41,323 cells and 677,642 um2 in release 1.1). The table
below is taken from the synthesized netlist of run 27, commit ``e8e642c``.
Cells that synthesis left unnamed inside a flattened unit are counted with the
unit whose cells they drive, or failing that the unit that drives them.

.. include:: unit_table.rst

The window logic, the reservation and the write hold stay in the RTL for any
value from 1 to 4. With 1 the queues are strictly first in, first out, and a
core that streams to one rank with bank conflicts gets one burst every 6 to 8
tCK instead of every 5.

Write data and line slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Each core has four write-line slots per rank. A write's slot is its queue
index modulo four, which the port knows by counting that core's writes to
each rank, because the enqueue arbiter keeps one core's requests in order.
The port accepts the four data words of a write once that slot has been read
out by the burst of the write four places earlier. The four ports' words are
merged into one 64-bit stream into WL0/WL1, since the SRAM takes one word per
cycle anyway. A write becomes eligible when its fourth word is in its slot.

A read takes a free read-line slot of its core and rank when it issues, and is
eligible only while one is free. The slot is released when its line has left
for the port. So a core that stops taking read data fills its own sixteen
slots and then holds up only its own reads.

Issue pipeline
--------------

Eligibility
~~~~~~~~~~~

Every cycle the queue manager registers, for each of the 16 (rank, core)
pairs, an eligibility bit and a candidate. The candidate comes from whichever
of the pair's two queues is order-ready (at most one is), by the window rule
above. The bit includes the line readiness (write data complete, or a free
read slot), the bank readiness and reservation from the rank engine, and the
rank's own state (no refresh pending, tWTR met for a read). Timers change only
on tCK boundaries, so the bit registered in phase 3 is still true for the
decision in the next phase 0.

Decision
~~~~~~~~

The decision cycle is phase 0 of the tCK before the burst's first command
slot. If init is done, 5 tCK have passed since the last burst decision and a
bit is set, the scheduler picks the first rank with a set bit after the rank
it granted last, and within that rank the first core after the core it
granted last there. It registers a one-hot grant and the winning candidate.
The rank engines, queue manager, line store and command block act on the
registered grant in phase 1. Nothing else depends on the decision for at
least 5 tCK, so the grant has four cycles to reach the queue SRAMs and rank
engines, which are placed around the scheduler in the central band.

If no burst is granted, the scheduler can grant a refresh to a rank whose
engine requests one, provided the bus tCK of this decision holds no command of
the burst in flight.

Command placement
~~~~~~~~~~~~~~~~~

A burst decided for bus tCK D owns tCKs D to D+3 for commands and D+4 to D+7
for data. With CL 3 and tRCD 1:

====== ========== ================ =============== ==============
tCK    D          D+1              D+2             D+3
====== ========== ================ =============== ==============
read   ACTIVATE   READ with AP     free            free (preamble)
write  free       free             ACTIVATE        WRITE with AP
====== ========== ================ =============== ==============

In general the read's READ is in D+4-CL and its ACTIVATE tRCD earlier, and
the write's WRITE is in D+3 (write latency 1) and its ACTIVATE tRCD earlier.
Refresh uses the free slots, at least two in every 5 tCK.

Bank timers
~~~~~~~~~~~

Each rank engine keeps, per bank, the number of tCK until an ACTIVATE is
allowed. A read's auto-precharge starts BL/2 = 4 tCK after the READ, or at
tRAS after the ACTIVATE if later, so the next ACTIVATE of the bank comes at
max(tRC, tRCD + 4 + tRP, tRAS + tRP) after this one, which is 6 tCK at reset
values. A write's auto-precharge starts tWR after its last beat, so the next
ACTIVATE comes at max(tRC, tRCD + 1 + 4 + tWR + tRP, tRAS + tRP), which is 8
tCK. Because the ACTIVATE sits at a different offset from D for reads and
writes, the engine offers a bank separately for a read and for a write
decision. A REFRESH needs every bank idle, then holds the rank for tRFC.

Within a rank, a READ must come tWTR after the last write beat. With the 5 tCK
spacing this matters only for a write followed directly by a read of the same
rank, which must wait until D' >= D + 4 + CL + tWTR (8 tCK at reset values).
A read followed by a write of the same rank needs WRITE >= READ + CL + 4, which
the spacing always gives.

Bank reservation and write hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round robin over eligible bits alone can starve a core. Take only rank 0
loaded with reads: cores 0 and 3 want bank 0, core 1 bank 1 and core 2 bank 2.
If core 3 issues to bank 0 at tCK 0, bank 0 is busy at core 0's turn, core 1
and core 2 follow, and core 3 takes bank 0 again at its turn, for ever.

Each rank engine therefore watches the head of every core, that is the oldest
request of the pair's order-ready queue, and whether its order tag and line
allow it (``head_ready``). At a grant of its rank, a core is passed over if the
round robin went past it to reach the winner, or if it is the winner but
issued a younger entry of its window. A core whose head was passed over and
waits only for its bank reserves that bank, if no core holds it. Requests of
other cores to a reserved bank are not eligible, and the reservation ends when
its core issues to that bank. The states are sampled in the decision cycle,
because the bank timers move on at the next tCK boundary.

tWTR can starve a read in the same way. With two cores streaming writes to
rank 0, every decision comes 5 tCK after a write, so a read of rank 0 never
meets tWTR (8 tCK) at its turn. The refresh lockout does the same with short
refresh intervals: a write's ACTIVATE comes later in its burst than a read's,
so after each REFRESH a write clears the lockout CL - 1 tCK before a read and
takes the grant, and the read then waits for tWTR. At tREFI 24 and tRFC 15
the next refresh falls due first, every time. A core whose head read was
passed over while it waited for tWTR or the refresh lockout sets the rank's
write hold, and no write of that rank is eligible until that read has
issued, except a write to a bank that a core already holds. No new write
takes a bank while the hold is set. These are the two rank rules that a
write meets before a read, and bank timing is covered by the reservation.
Like the reservation, the claim must see tWTR and the lockout as the
decision saw them, before the next tCK boundary lowers both counters. At CL
2 a write clears the lockout only one tCK ahead of a read, so a claim that
read the lowered count would find the read ready at exactly the grant that
passed it over.

While a core owns a reservation or the write hold, its window offers only
its head. Otherwise its younger reads could take the read slots that the head
needs, and the bank would be held for a head that cannot go. A reservation
also ends if its head stops being ready, so a core whose port has stopped
never keeps a bank from the others. The bench's fairness run checks both
bounds: the starved core of the example above must be served within 16
bursts (it waited up to 115 before these rules), and a read behind two write
streams within 12 bursts of its rank (it waited up to 30). The second bound is
also checked right after a REFRESH, at CL 3 and at CL 2, with tREFI 24 and
tRFC up to 15.

The Murphi model of the issue pipeline checks these rules at its smaller
size ("Models of ordering and issue"). With ``LOOKAHEAD`` 1, as built, every
run passes. With a window of two and read ports that stop and resume, the
model still finds a head read passed more often than its bound, because the
core's younger reads can use its read slots before it reserves. Raising
``LOOKAHEAD`` therefore needs a further rule first.

Refresh and init
----------------

Nothing is issued, refresh included, before ``init_done``. The init sequence
runs in the command block ("Interface of kulan_ddrc", Init sequence) and uses all ranks
at once. When it ends, rank r's refresh counter starts at (r + 1) x tREFI / 4,
so the four ranks refresh at evenly spread times. A rank with refresh due
offers no new burst, waits for its banks to go idle, and requests the next
free command slot. Its REFRESH comes at most about 10 tCK after it was due,
against the 16 tCK that the interface allows.

The core reset stops ``ck_out`` and lowers CKE, so the DRAM must be initialized
again after it. Timing parameters and gate offsets can be written only while
``init_done`` is low, so no burst ever sees a parameter change in flight.

Write path
----------

Call P the core cycle in which beat 0 of a write reaches ``dq_out``. P is phase
3 of tCK D+3. The command block starts the line-store readout six cycles
before that:

========= =====================================================================
cycle     step
========= =====================================================================
P-6       readout of word 0 from WL0/WL1 starts (address register)
P-5       SRAM access
P-4       capture register beside the SRAM pins
P-3       pipeline stage toward the south band
P-2       ECC encode register; lane write start
P-1       lane beat-pair register
P to P+15 beats 0 to 7, two cycles each; words 1 to 3 follow four cycles apart
========= =====================================================================

``dqs_out`` rises at P+1, together with ``ck_out``, and toggles every two cycles,
so each strobe edge falls in the middle of its beat. ``dqs_oe`` covers P-1 to
P+16 (half a tCK of preamble and postamble) and ``dq_oe`` covers P to P+15. DM
is low only on burst beats. The slot is freed after word 3 has been read.

Read path
---------

Read gate
~~~~~~~~~

The strobe is undriven between bursts, so each lane gates it with a clock
gate. The gate opens GATE_OFFSET core cycles into tCK D+3, in the middle of
the one-tCK preamble, and closes itself on the fourth falling edge, counted in
the strobe domain. The core also drops the gate 18 cycles after it opened. In
normal operation that is two cycles after the fourth falling edge, and its
only purpose is to bound a burst with a missing edge. While the core holds the
gate closed, the lane's edge count is held cleared, so every burst starts from
zero whatever the last one did, and an edge in the first cycle of the opening
is counted like any other.

With the gate opening in the middle of the preamble and a granularity of one
core cycle, the strobe may arrive up to about 9 ns early or late. Within a
rank the strobe timing is fixed, and across ranks it differs by about 3 ns,
so the four offsets may differ by at most one cycle. Otherwise the early close
of one burst could fall after the open of the next, 20 cycles later.

Capture and FIFO
~~~~~~~~~~~~~~~~

Each lane captures the rising-edge beat on the gated strobe and the
falling-edge beat on a local inverted copy of it, since IHP has no
falling-edge flip-flop. On each falling edge the lane writes the beat pair
into a four-entry FIFO. The Gray write pointer crosses to ``clk_core`` through
``sync_gray``. ``read_control`` takes one beat pair from each lane when all five
hold an entry of the current burst, and assembles a 64-bit word with its 16
check bits.

Time-up
~~~~~~~

22 cycles after a gate opened, ``read_control`` checks that every lane has
delivered exactly four entries for that burst. A lane delivers no more,
because its gate closes on the fourth falling edge. So an extra edge after the
burst is ignored, while an extra edge in the preamble after the gate opened
shifts that lane's bytes by one beat pair with the count still at four. That
case is not detected by the lane and is left to ECC, which catches most but
not every such shift. If a lane is short, ``read_control`` empties all five
FIFOs by setting each read pointer to the synchronized write pointer,
supplies the missing words as zeros with ``rd_error``, and counts a strobe
error. If a lane still holds an entry after the four words were taken, it
empties all five FIFOs in the same way and counts nothing, so the entry
cannot become the first beat pair of the next burst. The next burst's gate cannot open before 20 cycles after the previous
one and its first FIFO write comes 4 cycles after that, so the check never
sees the next burst's entries. One bad strobe therefore costs exactly one
line (DR-1).

Read return budget
~~~~~~~~~~~~~~~~~~

The limit is 11 core cycles from the strobe edge that captures a burst's last
beat to that burst's last word on its port, with the port ready.

======================================================== ===========
step                                                     core cycles
======================================================== ===========
FIFO write on the strobe edge, Gray pointer through two
synchronizer stages                                      3
FIFO read into the beat register                         1
SEC-DED decode and correction                            1
beat pair written to the read-line SRAM                  1
read of that word on the next edge                       1
capture beside the SRAM pins                             1
pipeline stage toward the north edge                     1
port output register                                     1
total through the SRAM                                   10
======================================================== ===========

The SRAM path leaves no room for another stage, so a line whose core has
nothing older in the read-line SRAM or on its way, with the port's output
queue and register empty, goes around the SRAM, which takes 8 cycles. A line
that finds older words of its core waiting goes through the SRAM, because the
bypass would otherwise deliver it ahead of them. Every port has a three-word
output queue, and the read-line SRAM is read for a core only when that core's
queue has room (tracked with credits), so a port that stops taking data holds
up only its own lines (DR-5).

ECC
---

The code is (40,32) with eight check bits. The data columns are the eight
rotations of each of 0x07, 0x0B, 0x13 and 0x25, all of weight three, and the
check columns have weight one. Every column is odd, so a double error gives an
even, non-zero syndrome and is never mistaken for a single one. Each check bit
covers exactly twelve data bits, so the eight XOR trees are equal and every
bit of lane 4 carries information. (The first 32 weight-three bytes in
numeric order would leave check bit 7 constant.) The encoder and decoder each take one cycle. A
single-bit error is corrected and counted. A double error is counted, flagged
on its word and on the line's last word, and the address of the first such
line since the core reset or the last clear is kept (Register port).

Register port
-------------

The requester side runs on ``clk_reg``. A request is held in a flop that
crosses to ``clk_core`` through a two-stage ``sync_bit``. The address, data and
direction are held steady while it is pending, so they cross as qualified
data without a synchronizer of their own. The core performs the access, holds
the read data and raises an acknowledge that crosses back the same way. The
requester side raises ``reg_ack`` when it sees it. Both handshakes are
four-phase, so each side returns to idle on its own, and either reset alone
leaves the other side consistent. The core reset also clears the two
``clk_reg`` stages of the acknowledge, so one already on its way cannot raise
``reg_ack`` during the core reset. The acknowledge is low during the core
reset and for several core cycles after it, so the stages hold 0 at either
release.

The ECC address register keeps the first uncorrectable line after the core
reset or the last ERROR_CLEAR, and a flag, ``ecc_address_held`` (STATUS[3]),
says that it holds one. The line store sends a line's address on a beat with
an uncorrectable syndrome only, so the zero filler of a realigned line does
not load it. The ECC decoder gives a line's count one cycle before its
address. The register loads when the address arrives with
the flag clear and no clear written in that cycle. The flag is set by the
address and cleared by ERROR_CLEAR. A line counted in the clear's own cycle
arrives one cycle later, so it is kept, as the counters keep it, while the
address of a line counted just before the clear is dropped with its count.

Resets by domain
----------------

================== ===============================================================
reset              effect
================== ===============================================================
``rst_core_n``     clears the core domain and, through the synchronized core reset, the
                   five strobe domains, whose clocks are idle while it changes. Queues,
                   lines and the DRAM's init state are lost, registers return to their
                   reset values. Ports and the register port do not accept or
                   acknowledge while it is asserted.
``rst_reg_n``      clears only the requester side of the register port; an access in
                   progress is abandoned. The core side completes its half of the
                   handshake and returns to idle.
================== ===============================================================

Both are asserted asynchronously and released through ``reset_sync``, which
``scan_mode`` bypasses.

Modes
-----

``func`` is normal operation. In ``shift``, ``scan_mode`` and ``scan_enable`` are
high, every flip-flop is on one of 14 chains, and each domain shifts on its
own clock port at 25 MHz: chains 0 to 7 on ``clk_core``, 8 on ``clk_reg`` and 9
to 13 on the strobes of lanes 0 to 4. No chain mixes domains. In a lane's
chain the flops on the inverted strobe come first, so they shift on the
falling edge ahead of the rising-edge flops. The read gates take ``scan_mode``
as their test enable, and ``scan_mode`` holds ``dq_oe`` and ``dqs_oe`` low (DR-6).

Port timing
-----------

=================== ===================================================================
interface           budget
=================== ===================================================================
requestor ports     input and output delay 3.3 ns against ``clk_core``
register port       20 ns against ``clk_reg``
command, address    valid 10 ns before and after each ``ck_out`` rising edge. The register
                    updates two core cycles before the edge, which leaves 14.5 ns on each
                    side, so 4.5 ns of margin on each side for the skew between the
                    command flops and the ``ck_out`` flop.
write lanes         DQ, DM and the enables within 0.4 ns of the lane's strobe with the
                    designed one-cycle offset removed, at every corner
read lanes          DQ valid 2.2 ns on each side of the strobe edge at the pins
=================== ===================================================================

The command and write-lane outputs are compared against the forwarded clocks
at their pins, so the skew between a lane's data flops and its strobe flop is
what counts. Both sit in the south band under their pins and are fed by the
same branch of the clock tree.

Floorplan
---------

The outline is sized from the synthesized netlist (``flow/outline.tcl``). It
adds the standard cell area, the area that scan replacement adds and the
eight SRAMs, and divides by the starting utilization of 53% at a 3:2 aspect.
The figures below are those of run 3 in runs/ (LOOKAHEAD 1).

=========================================== =====================
quantity                                    value
=========================================== =====================
standard cells after synthesis              0.678 mm2
scan replacement of 7,649 flops             0.111 mm2
SRAMs, 8 x 702.83 x 136.97 um               0.770 mm2
core at 53%                                 2100.48 x 1402.38 um
east column                                 544.82 um
=========================================== =====================

The SRAMs stand in four rows of two against the west edge, with a channel of
150 um between the two SRAMs of a row. Each SRAM turns its pins towards the
band that reads and writes it. The band heights between the rows follow the
synthesized area of the units in each band, found by instance name. From south
to north:

========================= ================== ==============================================
band or row               height (um)        contents
========================= ================== ==============================================
south band                75.60              five lanes, command block, read control
RL0, RL1 (mirrored)       136.97             read-line SRAMs, pins north
line band                 207.90             line store, ECC encode and decode
WL0, WL1                  136.97             write-line SRAMs, pins south
back-to-back gap          30.00              blocked
Q2, Q3 (mirrored)         136.97             queue SRAMs of ranks 2 and 3, pins north
central band              344.44             queue manager, rank engines, scheduler
Q0, Q1                    136.97             queue SRAMs of ranks 0 and 1, pins south
north band                196.56             four requestor ports
========================= ================== ==============================================

The east column spans all bands and holds the register port and the clock
spine. Each SRAM has a 10 um keep-out, and a soft blockage over each channel
keeps the global placer out of it while repair buffers may still go in.

Crossings
~~~~~~~~~

The SRAMs obstruct Metal1 to Metal4, and Metal5 runs east-west, so a net with
pins on both sides of a macro row must pass it in the channel or in the east
column. A 150 um channel holds 312 tracks on each of Metal2 and Metal4, 624 in
all, and the east column 2,268. The counts are from the placed design of run 3
(``scripts/check_floorplan.tcl``).

============ ============= ========================================
macro row    nets crossing of which all pins west of the east column
============ ============= ========================================
RL0, RL1     161           110
WL0, WL1     262           229
Q2, Q3       277           229
Q0, Q1       351           324
============ ============= ========================================

The worst row, Q0/Q1, would fill about half of its channel even if every net
whose pins all lie west of the east column took the channel. Its crossings are
the four ports' requests into the enqueue stage, the merged write-data stream
and the read return. The enqueue handshake crosses this row only from flop to
flop, since the ready comes from the stage's own flops.

Pins
~~~~

The north edge holds ``core0`` to ``core3`` west to east, each in its quarter
and in the order of the port table, on Metal4. The south edge holds lane 0,
lane 1, command and address with ``ck_out`` in its middle, lane 2, lane 3 and
lane 4, each centred in a sixth of the edge, on Metal4. Within a lane the
order is DQ bits 0 to 3, ``dqs_out``, ``dqs_in``, ``dqs_oe``, ``dm_out``,
``dq_oe``, then DQ bits 4 to 7. The east edge holds, north to south, the
register port, ``clk_reg``, ``rst_reg_n``, ``clk_core`` at the middle of the
edge, ``rst_core_n`` and the scan pins, on Metal3. Signals route on Metal1 to
Metal5, and nothing of the block is on TopMetal2.

Power grid
----------

============ ============ ============ ==============================================
layer        width (um)   pitch (um)   use
============ ============ ============ ==============================================
Metal1       0.44         3.78         rails on every row
Metal5       1.6          37.8         straps, VDD and VSS 17.3 um apart, crossing
                                       every SRAM's Metal4 supply pins
TopMetal1    2.2          50.4         straps and the block's supply pins
============ ============ ============ ==============================================

The Metal5 pitch is set by the SRAMs. Their ``VDD!`` pins cover only the 47 um
of the macro next to its pin edge and ``VDDARRAY!`` the rest, so a pitch under
47 um puts a strap of each supply over both. ``VDDARRAY!`` is joined to VDD.
The block is one level, so the whole 3% static drop budget of each rail is its
own, and the chip's grid must keep its share apart.

Clock distribution
------------------

``clk_core`` enters at the middle of the east edge. A placed spine runs north
and south in the east column, and one branch runs west along each band, so
the farthest registers, at the west ends of the north and south bands, are
about 0.7 mm along the spine and 2.2 mm along a branch from the pin.

=================================================== ===========
part                                                budget (ns)
=================================================== ===========
trunk, about 2.9 mm at 0.5 ns per mm                1.45
leaf trees below the branch taps                    0.75
clock gate, for the flops behind one                0.25
derate, 5% of the above                             0.12
reserve                                             0.13
insertion delay, at most                            2.70
=================================================== ===========

``flow/clock_spine.tcl`` builds the spine and branches before the tool's
tree. A root buffer beside the pin drives two spine drivers at the middle of
the east column, which run north and south with repeaters at most 480 um
apart, and each band's branch driver sits on the spine with a repeated line
west. Tap points lie every 260 um along each band and beside each SRAM row on
the spine. Every sink joins its nearest point, and a point's sinks are split
into taps of at most 48, each an ``sg13g2_buf_8`` at the centre of its sinks,
behind an entry buffer for up to eight taps. A tap of more than 56 sinks would
give the tool's leaf tree a root of more than eight loads. Groups near the pin
get extra buffer stages until each group's tap arrival, plus an allowance for
its leaf tree, matches the latest one at the slow corner. The tool then builds
only the leaf trees below the taps (170 in run 8), and the SRAM clock pins join them as
plain sinks.

On run 8's placement, with placement parasitics, the built tree has 2.015 ns
of insertion and 0.171 ns of skew at the slow corner (1.063 and 0.228 ns
fast), against 3.051 and 0.525 ns for the stock tree on run 7's placement. The
stock tree reached the south-west lane flops through 19 buffer stages by way
of the die's centre. Each lane's strobe tree (read gate, the inverters in
front of the falling-edge capture flops, capture flops) is the tool's own.
The global placer puts the capture groups in the strip along the south edge
below the lowest SRAM row: those of lanes 2 and 3 over their own pins, that
of lane 4 about 0.15 mm west of them, and those of lanes 0 and 1 0.4 to
0.6 mm east of them (runs 12 to 17), so that their DQ and strobe wires from
the pins are that much longer. The tree step clones the inverter once for
each falling-edge flop, and in that strip the clones land up to about
50 um from their flops (runs 16 and 17); the flops behind the farthest
clones are the latest of their tree. At the clock tree stage of run 17's
trial the strip around lane 2 was 76% full, and moving each clone to the
free sites nearest its flop, before or after legalization, did not lower the
skew at global route. The ECO instead makes the clone in front of the latest
falling-edge sink one size stronger (``inv_2``, then ``inv_4``), one at a
time and up to 16 swaps a tree, and keeps the swaps only if the tree's skew
fell.

Lane windows
~~~~~~~~~~~~

The write lanes are timed against their strobe clock, which is defined on the
``clk_core`` edge that launches the data, so the designed offset of one core
cycle drops out. With 0.4 ns at the pins and the clock uncertainty of 0.22 ns
(setup) and 0.05 ns (hold), a lane's DQ, DM and enable outputs may reach their
pins at most 0.18 ns after their strobe edge and 0.35 ns before it. Both come
from flops beside the south edge, so the two paths must match in clock latency
and in output wiring.

Each lane is therefore built as one timing unit. Its twelve launch flops
(eight DQ, DM, the two enables and the DQS flop) hang on a clock root of their
own at the lane's centre, ``clk_core_lane_N``, with two matched leaves of six
flops, since Liberty allows eight loads; the spine balances the root like any
tap, and the tool builds no tree below it. Every output leaves through one
stage and an ``sg13g2_buf_4``: a buffer behind each DQ flop, the mask's
inverter, and an AND gate for each enable. The strobe path has one buffer
more, which puts the data ahead of the strobe, near the middle of that
asymmetric window. The enables' AND is the kit's ``and2_1``, whose
slow-corner delay at the smallest load is 28 ps below that of ``and2_2``; in
run 17's trial it raised the lanes' window setup at global route by 12 to
23 ps. The
lane's cells and nets are marked dont_touch, so the flow's repairs cannot
split a lane with a hold cell or a resize. Each of these cells is given the
free sites nearest its pin before the other cells are legalized, row by row
from the port drivers up, the flops of the enables and the strobe ahead of
the others, each isolation buffer beside the cell that it loads, and is then
fixed. Set on top of the placer's cells and left to legalization, they had
moved as legalization met them: in run 16 lane 2's strobe stage sat 30 um
from its pin and an enable's port driver 11 rows up, which delayed that
lane's strobe by about 0.14 ns against its data. In run 19 the worst lanes
have 0.132 ns of setup and 0.101 ns of hold slack at the slow corner (run 12:
0.097 and 0.074 ns; run 16: 0.122 and 0.049 ns).

On the read side DQ is valid 2.2 ns before and after each strobe edge at the
pins. With the uncertainty, the strobe's delay from its pin to the capture
flops, less the DQ delay from its pin to the same flops, must lie between
-(1.98 ns less the flop's setup time) and +(2.15 ns less its hold time).

Clock gating
------------

In release 1.1 the ``clk_core`` tree and the flops take 87 of the block's
93.25 mW at the typical corner on the workload run, and nearly all of the
flop power is clocking, whether the flop loads or not. Most register groups
load in a few percent of the cycles, so we gate the clock of each such group
with one latch-based gate, ``sg13g2_slgcp_1``, instantiated through the
``clock_gate`` wrapper so that RTL and gate-level simulation both run the
kit's latch. The gate's enable is the group's load condition or a flop signal
that covers it. Where the gate enable is wider than the exact load, the exact
condition stays in front of D as before.

The table lists the gated groups. Activity is the share of cycles in which
the gate opens on the workload run, from an RTL simulation of it.

=================== ===================================== ======= ====== ========================================
unit                group                                 gates   flops  gate enable (activity)
=================== ===================================== ======= ====== ========================================
port_core (x4)      ``u_pending`` entries and write count 4       160    ``write_leave`` (0.6%)
port_core (x4)      ``word_head``                         4       256    ``wr_ready`` (2.5%)
port_core (x4)      ``u_output_queue`` entries            4       840    ``return_valid`` (2.4%)
port_core (x4)      ``rd_data``, ``rd_id``, ``rd_last``,  4       280    ``~queue_empty | return_valid`` (2.4%)
                    ``rd_error``
queue_manager       ``u_stage`` entries, per core         4       224    ``push`` of the stage (1.2%)
queue_manager       window counters, per window           32      576    ``accept | refill_issue | remove`` (0.5%)
queue_manager       window entry and slot, per window     32      1,024  ``move[0] & append`` (0.2%)
rank_engine (x4)    bank, precharge, turnaround and       4       200    ``tick | granted | refreshed | ~init_done``
                    refresh timers                                       (27%)
rank_scheduler      grant registers and core pointers     1       42     ``burst_decision`` (4.9%)
ddr_command         init step, timer and done             1       20     init load condition (0.05%)
line_store          ``write_word``                        1       64     ``line_capture_valid`` (10%)
line_store          ``u_flight`` entries                  1       124    ``read_grant`` (2.4%)
line_store          ``error_address``                     1       23     ``read_word_valid & read_word_error``
line_store          ``u_lines`` entries, per core         4       768    ``line_end`` (2.4%)
register_port       command, configuration, ECC address   4       189    ``command_start``, the four write
                    and read data                                        strobes, ``error_address_valid``,
                                                                         ``command_valid`` (below 0.1%)
total                                                     101     4,790  67% of the ``clk_core`` flops
=================== ===================================== ======= ====== ========================================

The exact loads of the output queues and the line FIFOs need ``rd_ready``
from the pins and the flight head select, which arrive too late for a gate.
Their gates open on ``return_valid`` and ``line_end`` instead, which cover
every push. The window entry and slot are read only while the window's
``valid`` bit is set, so they load only on an append; ``valid`` itself keeps
its old enable and stays ungated.

These stay ungated:

- the write-lane launch flops (``dq_out``, ``dm_out``, the enables and the
  DQS flop), which hang on their lane roots and set the lane windows
- the ``dqs_in`` domains, already behind their read gates
- every synchronizer stage, which must sample on every edge
- the command registers and the ``ck_out`` divider beside the pins, timed
  against ``ck_out`` and loaded on every fourth edge anyway
- groups that load in a third of the cycles or more, or hold fewer than 16
  bits on one enable (FIFO indices, arbiter pointers, bit-wise flag sets)
- groups whose enable comes late from the pins (the request head and spare
  registers, on ``req_valid``), and groups spread over more than a millimetre
  (``merge_*``, ``bypass_*``, ``stage_*`` in line_store), where one gate would
  drive a long gated net of its own for 70 flops, and ``lane_pair`` in
  ecc_encode, whose 80 flops sit at the five write lanes; gated, its tree was
  0.9 ns deep and set the block's latest arrival

Test enable and scan
~~~~~~~~~~~~~~~~~~~~

The wrapper's test enable is ``scan_enable``. In shift every gate is open, so
every flop shifts on every edge. In capture (``scan_mode`` high,
``scan_enable`` low) the gates follow their functional enables, so a capture
cycle with a closed gate keeps that group's value. In functional mode
``scan_enable`` is held low by case analysis, and in shift high. The flow's
own runs leave it free with its setup cut, so its paths to the gates get hold
repair but no setup check. The edge of ``scan_enable`` is therefore the
tester's to place, while the clocks are low ("Interface of kulan_ddrc",
section Scan and test). The block has no capture mode of its own.

Place in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

A gate is a sink of the spine like a flop. Its clock pin joins the nearest
tap point, and the spine script collects the gates of a point into groups
and taps of their own, so that no ungated flop shares a tap buffer with a
gate. A gate tap drives at most eight gates, so the tool adds no level above
them. The tool builds the tree below each gate, at most eight loads a buffer
as Liberty requires, and the gate is placed by the placer among the flops it
drives. A gated flop is therefore one gate and the gate's own tree later than
an ungated flop of the same point. The spine script estimates each tap's
arrival with that delay and pads the groups before the trees exist, as it
does today.

Those estimates know the gates' trees least, so once the tool has built the
trees, ``flow/clock_balance.tcl`` measures the arrival at every sink at the
slow corner. A gate whose own tree is wide can set the target for the whole
tree, so the clock pin of the gate that sets it moves from the tool's two
buffers below its tap onto the tap's own net. The moves go on while each
gains at least 10 ps, since every move loads its tap a little more. The
target is then the latest group with all its pad stages removed.
Each group loses pad stages while its latest part stays at the target, or
gains stages of the tap buffer if it is early, and each gate that is still
early gets ``sg13g2_buf_2`` stages in front of its clock pin, in two rounds.
The insertion and skew targets (2.7 ns and 0.6 ns) count every flop and SRAM
clock pin, behind the gates too. On the routed layout of run 27, with the
extraction scaled as sign-off reads each corner, the insertion is 2.480 ns
and the skew 0.375 ns at the slow corner (1.093 and 0.153 ns fast), and
sign-off reads 47.54 mW on the workload run, of which 27.47 mW in the clock
network and 14.24 mW in the flops.

The kit's gate is on the platform's dont-use list, so the flow's repairs
never size, clone or remove it; they only buffer around it, and the tree
builder moves its clock pin onto the tap's tree. Port registers behind gates
are ``word_head``, the output registers and, since ``rd_ready`` reaches their
push, the output queue entries: 1,376 flops in the four ports. They take their
place in the port bands as before, and must stay within 300 ps of the mean
``clk_core`` arrival like every port register, which sign-off checks at each
corner.

Enable timing
~~~~~~~~~~~~~

The gate's clock pin sees the edge one gate and its tree earlier than the
flops that drive its enable: the gate alone takes 0.20 to 0.35 ns at the slow
corner, and its tree 0.25 to 0.6 ns more. The latch needs its enable up to
0.3 ns before the edge. Every gate enable is a flop or a function of flops
with an asynchronous reset, never an SRAM output or a pin, so it is known from
the first edge after reset. The estimate on release 1.1's database leaves
about 1.0 ns of setup at the window counters' gates (``accept`` passes the
enqueue arbiter), 0.5 to 0.7 ns at the window entry gates, which are spread
over up to 0.9 mm, and more at every other gate. The pin-driven enables that
would leave less are the ones left out. The gating check is a setup and hold
check of the gate's Liberty cell, which sign-off times in every mode and
corner. The enables come from the same ``clk_core`` edge as the gate, whose
clock is the earlier one, so hold at the gate has the lead as margin.

Scan chains
-----------

Every flop is replaced by its scan twin in the floorplan stage, before the
grid is built (``flow/scan_replace.tcl``), and 14 chains are stitched after
global placement (``flow/scan_stitch.tcl``) in rows of 40 um walked east and
west in turn. Chains 0 to 7 split the 7,180 ``clk_core`` flops into eight runs
of about 900, chain 8 holds the 79 ``clk_reg`` flops and chains 9 to 13 the 78
flops of each lane's strobe domain, inverted-strobe flops first. A chain that
would end on a synchronizer's first stage ends on the nearest other flop.

Spare cells
-----------

Once the base layers are fixed, a functional fix must be made in metal and
via masks alone. The layout therefore carries clusters of unused cells spread
over the logic, which such a fix connects by new wires. We choose the cells
from those that the netlist already uses most and from what a small fix
needs: a few gates for an enable or a decode, a mux for a new select, an XOR
for a parity or a compare, a buffer for a long new net, and a flop that can
join a scan chain.

Contents
~~~~~~~~

==================== ===== =========================================================
cell                 count use
==================== ===== =========================================================
``sg13g2_sdfrbpq_1`` 1     new register bit, the chains' own scan flop with reset
``sg13g2_mux2_1``    1     new select
``sg13g2_xor2_1``    1     parity, compare
``sg13g2_buf_4``     1     a long new net (the netlist uses ``buf_1`` to ``buf_16``)
``sg13g2_a21oi_1``   1     AND-OR-invert
``sg13g2_o21ai_1``   1     OR-AND-invert
``sg13g2_nand2_1``   2     gates
``sg13g2_nor2_1``    2     gates
``sg13g2_inv_1``     2     inversions, including those that other spares need
``sg13g2_tielo``     3     hold the inputs low
``sg13g2_tiehi``     1     holds the flop's reset and the NAND inputs high
==================== ===== =========================================================

A cluster has 16 cells and 197.8 um2. Each tie cell drives at most eight
inputs, the fanout limit of the kit's Liberty, so the 22 low inputs need
three tie-lows. The ties belong to their cluster, and a fix that takes an
input off its tie leaves the tie's other loads as they are.

Distance
~~~~~~~~

A fix reaches a spare by two new wires: one from the net that it taps to the
spare's input, and one from the spare's output to the load. With the spare
at a distance D (Manhattan) from the logic it joins, each wire is about D
long. At the slow corner the flow's wire model has 0.173 fF and 2.07 ohm per
um. An ``inv_1`` or ``nand2_1`` output slows by 4.3 ps per fF, and a
``nor2_1`` or ``a21oi_1`` output by 9.1 ps per fF on its rising edge, the
weakest in a cluster. A fix whose first wire is driven by an X1 NAND and
whose second by a spare NOR therefore adds::

    (4.3 + 9.1) ps/fF x 0.173 fF/um x D + 2 x 0.5 x 2.07 ohm/um x 0.173 fF/um x D^2

which is 0.236 ns at D = 100 um. We allow the wires of a fix 0.25 ns, a
little over 3% of the 7.27 ns period, so every logic cell must lie within
100 um of a spare of each kind. With the spare gate's own delay, such a fix
fits a path with about 0.5 ns of setup slack at the slow corner.

Where they go
~~~~~~~~~~~~~

``flow/spare_cells.tcl`` places the clusters in the placement stage, after
global placement, once the lane cones are fixed and before legalization. The
logic lies in the four bands and in the east column beside each macro row.
Each of these regions is cut into a grid whose cells are at most 80 um from
their middle (half the width plus half the height), and a grid cell that
holds logic gets one cluster at its middle. The other 20 um allow for the
spread of a cluster, whose cells lie within 10 um of its point, and for cells
in the mouths of the channels, up to 10 um outside a band. A region also gets
at least one cluster for every 200 logic cells, so that the dense bands have
more. On run 27's global placement that rule did not bind, and the grid gave:

======================== =============== =========== ====== ========
region                   size (um)       logic cells grid   clusters
======================== =============== =========== ====== ========
south band               2100 x 62       1,820       22 x 1 19
east column, RL row      535 x 157       490         7 x 2  6
line band                2100 x 192      7,505       33 x 2 57
east column, WL to Q2    535 x 324       3,675       7 x 4  25
central band             2100 x 317      18,545      27 x 4 103
east column, Q0 row      535 x 157       606         7 x 2  5
north band               2100 x 194      11,102      34 x 2 65
total                                    43,743             280
======================== =============== =========== ====== ========

The 280 clusters hold 4,480 cells and 55,375 um2, which is 11.7% of the
netlist's standard cells, 8.5% of their area and 1.9% of the core. The
placed design of run 27 is at 55.5% utilization, 1.9 points of it spares. Its
farthest logic cell outside the channels is 97.0 um from a tie-high and at
most 93.1 um from a spare of every other kind. The count follows the global
placement, so the floorplan check's spare plan is set to each release's
count (283 in release 2.3, 285 in releases 2.1 and 2.2).

Each cell of a cluster goes to the free site nearest its point, the flop
first, within eight rows. A site is free when no fixed cell, blockage or lane
cone holds it. The channels between the SRAMs carry the row crossings, and
their soft blockages keep spares out of them. A lane cone's box, its fixed
cells merged where they lie within 20 um, is kept free too, so the lanes keep
the sites that their cells were given. Legalization then moves the global
placer's cells around the clusters. The repair buffers that land in the
channels are up to 160 um from a spare (140 um in run 21).

How they are held
~~~~~~~~~~~~~~~~~

Every spare input is tied and every output is left open. The cells are
placed FIRM, so no legalization moves them, and they and their tie nets are
marked dont_touch, so no repair sizes, buffers or uses them. A dont_touch
flop stops the clock tree builder (ODB-0370), so the flops are marked only
after the tree is built (``flow/post_cts.tcl``). A spare flop has its clock,
D, scan input and scan enable tied low and its reset tied high. It is on no
clock net, so the tree and the clock report never see it, and it is on no
chain.

A fix takes a gate by cutting each input it needs from its tie and joining
it to the function's net, and by joining the output to the load, whose old
connection is cut. A spare flop joins a ``clk_core`` leaf net of its
neighbourhood that has room under the fanout limit, takes its reset from the
net that resets the flops of the same register, and joins the chain that
passes nearest: the scan input of the chain's next flop moves to the spare's
Q, and the spare's scan input and scan enable join the chain's net and the
scan enable there. Only the nets of the fix are routed again.

Checks
~~~~~~

Sign-off needs no entry for the spares. The floorplan check holds the placed
design to this section: 280 clusters with every kind at its count, every
input on a tie of its own cluster with the flop's clock and scan enable low
and its reset high, every output open, every spare fixed and kept from
repair, none in a lane cone's box, and every logic cell outside the channels
within 100 um of a spare of each kind (160 um in the channels). It fails on a
layout without cluster 17 and on one with an input of a spare NAND left
floating. The scan flush counts the spare flops apart, each with its clock
on a tie-low, and still fails on any other flop off the chains. The unit
table lists the spares of the placed design apart from the function, and
"Integration notes", section Spare cells, lists each cluster.

Timing modes
------------

``constraints/kulan_ddrc.sdc`` serves both modes, chosen by ``SIGNOFF_MODE``.
The flow's own runs set ``FLOW_TIMING``, which leaves out the forwarded clocks,
because the resizer stopped on an OpenSTA assertion while ``ck_out`` and
``dqs_out`` were generated clocks on their ports, and leaves ``scan_enable``
free with its setup cut, so that hold repair also covers the shift paths. The
DRAM-side outputs are then plain ``clk_core`` outputs with the 4.5 ns that a
command launch leaves before its ``ck_out`` window. The forwarded clocks and
the lane windows are judged by sign-off alone.

The four multicycle paths of the SDC (command phase, lane offset) rest on
assertions of the testbench: the command outputs change only two core cycles
before a ``ck_out`` rising edge, and in every lane ``dqs_out`` toggles exactly
one core cycle after the data.
