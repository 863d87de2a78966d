Design review
=============

The plan was reviewed against the requirements before design work, by
reading alone, and a second reading of the plan followed. The clock gating
section was read in the same way before its RTL was written, with concrete
cases worked through it (rows R4). Rows R5 come from the layout runs of
release 2.0 (runs 16 to 18), and rows R6 from four defects of release 2.2
that legal register values showed at the ports, mended in release 2.3 (R6-4
again in release 2.4, for CL 2). Each finding below
has a failing case worked through the plan, the fix that the specification
now carries, and the test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A read gate closed from ``clk_core`` in the postamble has about 0.7 ns
       on each side. A strobe 1 ns late loses its fourth falling edge, the
       lane's FIFO holds three entries and every later burst takes that byte
       one beat pair off.
     - high
     - The gate opens in the middle of the preamble at a per-rank offset and
       closes itself on the fourth falling edge in the strobe domain. The core
       takes exactly four entries per lane and burst, and realigns all lanes
       at the burst's time-up, returning that line with ``rd_error``.
     - bench ``test=strobe`` (strobe delay swept across the window, a
       missing pulse) and ``test=strobe_faults`` (gate just outside the
       window, extra pulses)
   * - DR-2
     - A read accepted right after reset issues an ACTIVATE about 0.1 us
       later, before the DRAM's init sequence, and staggered refresh counts
       from reset.
     - high
     - ``init_done`` gates every eligibility bit, refresh and refresh
       counting. Timing and gate registers are writable only before
       ``init_done``. The core reset clears the DRAM init state.
     - bench ``test=init`` and ``test=resets`` (requests in the first cycle
       after reset; the DRAM model rejects any command before its init has
       finished)
   * - DR-3
     - A queue is granted at most once in 5 tCK, so entries behind the head
       that only wait for it serve no function.
     - high
     - The head flops are a bank look-ahead window with tag and same-bank
       rules.
     - Murphi model of the issue pipeline; bench ``test=order``
   * - DR-4
     - With 36 requests of one direction outstanding, a modulo-64 less-than
       tag compare lets a read pass 33 older writes to its line.
     - medium
     - The tag is compared for equality with the other direction's issued
       count.
     - Murphi message model with queues larger than half the tag range;
       bench ``test=order`` (35 writes, then a read of the last line)
   * - DR-5
     - A shared read-return stage stalls all cores when one port stops taking
       data.
     - medium
     - Three-word output queue per port, and credits so that the read-line
       SRAM is read for a core only when its queue has room.
     - bench ``test=stall``
   * - DR-6
     - In shift the lane flops are clocked through the read gate, whose enable
       is a chain flop, and the pad enables shift ones against the tester.
     - medium
     - Read gate with ``scan_mode`` as test enable, pad enables held low by
       ``scan_mode``, inverted-strobe flops first on each lane chain.
     - scan shift simulation through every chain
   * - DR-7
     - 60 um channels between SRAMs cannot carry the crossings of the Q0/Q1
       row with four separate write-data streams.
     - medium
     - Write data merged into one stream in the north band, channels of about
       150 um, crossing table per macro row in the specification.
     - run 16: global route with no overflow, congestion map in runs/
       (``make congestion-map``), and the signal nets across each macro row
       of the routed design (``make row-crossings``: 220, 253, 262 and 357
       from the RL row north to the Q0/Q1 row; run 12: 227, 252, 278 and
       374)
   * - DR-8
     - A clock trunk along the central band from a south-east pin cannot
       reach the far registers within 2.7 ns.
     - medium
     - ``clk_core`` at the middle of the east edge, a spine in the east column
       with one west branch per band.
     - clock tree run with the insertion and skew script at both corners
   * - DR-9
     - The read-return table counted 9 cycles through the read-line SRAM,
       but a word cannot be read on the edge it is written.
     - low
     - The table counts 10 cycles, no stage may be added, and the bypass
       takes 8.
     - bench figure ``read_return_cycles`` against its goal of 11
   * - R2-1
     - Reads to different banks of one rank 4 tCK apart: the second read's
       gate opens exactly when the first read's fourth falling edge closes
       it, so the whole second burst can be blocked, depending on pad delay.
     - high
     - Every burst is at least 5 tCK after the previous one, whatever its
       rank, so every read has its own preamble.
     - bench ``test=strobe`` and ``test=order`` (bus spacing checked by the
       DRAM model in every run)
   * - R2-2
     - With a 4 tCK spacing inside a rank and 5 tCK across ranks, the rank
       that used the bus last is the only one eligible at the next decision
       and keeps the bus.
     - high
     - One minimum spacing of 5 tCK for all bursts.
     - bench ``test=fairness``
   * - R2-3
     - Round robin over eligible bits starves a core whose bank is always
       busy at its turn (rank 0 only, cores 0 and 3 on bank 0).
     - medium
     - Bank reservation by a core whose order-ready head waits only for its
       bank.
     - Murphi model of the issue pipeline; bench ``test=fairness``
   * - R2-4
     - A port that resumes after a stall empties its queue while older words
       are still in the read-line SRAM, and the bypass delivers a younger
       line's word among them.
     - high
     - A line bypasses the SRAM only when its core has nothing older in the
       SRAM or on its way, and the port's queue and output register are
       empty.
     - bench ``test=stall``
   * - R2-5
     - Two reads with one ID return in either order, and the port cannot tell
       them apart.
     - medium
     - A core must not reuse a read ID before the earlier read's last word;
       the interface states it and the bench asserts it on its own stimulus.
     - bench assertion in every run
   * - R2-6
     - A missing strobe pulse leaves the gate open, so the next good burst's
       first falling edge counts as the fourth and that burst is lost too.
     - high
     - The core drops each gate 18 cycles after it opened, and the edge count
       is cleared while the core holds the gate closed.
     - bench ``test=strobe`` (missing pulse, then a clean line)
   * - R3-1
     - Two cores stream writes to rank 0 and a third reads it. Every
       decision comes 5 tCK after a write, so the read never meets tWTR (8
       tCK) at its turn and waits as long as the write streams last.
     - medium
     - Write hold: a core whose head read was passed over while it waited
       for tWTR stops further writes of the rank until it has issued.
     - bench ``test=fairness`` (read behind two write streams)
   * - R3-2
     - A core reserves a bank for its head read, then its younger reads to
       other banks take its last read slots. If its port has stopped, the
       head can never issue and the bank stays reserved for ever.
     - medium
     - A core that owns a reservation or the write hold offers only its
       head, and a reservation ends when its head stops being ready.
     - bench ``test=stall`` (stalled core with reads to two banks)
   * - R3-3
     - An extra strobe edge inside the preamble, after the gate has opened,
       closes the gate one pulse early. The lane still delivers four pairs,
       shifted by one, so the realignment does not see it.
     - medium
     - A requirement on the pad ring and the board ("Integration notes",
       Read strobes): no edge at ``dqs_in`` from the start of the DRAM's
       read preamble to its first rising edge, with hysteresis at the strobe
       receivers and DQS terminated so that ringing at the preamble stays
       inside it. The RTL is unchanged. In the strobe domain the extra pulse
       looks like the first beat, and the core could only tell a shifted lane
       by its fourth entry arriving one tCK early, which the strobe window and
       the pointer synchronizer leave too little margin to time.
     - "Integration notes", Read strobes; bench ``test=strobe_faults`` checks
       that the line after an extra preamble pulse is clean
   * - R3-4
     - The read gate's latch can power up open. If the strobe then stays
       high from power-up until the first read's preamble, the preamble's
       falling edge enters the FIFO as a beat pair before the gate opens,
       and the first line after power-up is shifted without an error flag.
     - low
     - A requirement on the pad ring ("Integration notes", Read strobes):
       ``dqs_in`` is held low whenever the DRAM does not drive it,
       from power-up on. Each latch is then transparent during the core reset
       and loads the closed gate. The RTL is unchanged. The latch cell has no
       reset and loads only while its strobe is low, and the stray edge comes
       with the first read's preamble, after reset and while that burst's
       timer runs, so neither the reset nor the flush while idle removes it. A
       flush at the gate opening would race the stray pointer through the
       synchronizer.
     - "Integration notes", Read strobes; the testbench's DRAM model drives
       ``dqs_in`` low from time zero, and ``test=strobe`` lets the undriven
       strobe float through the reset
   * - R3-5
     - Reservations taken only by cores whose bank was busy before the grant,
       from ok bits that had already moved on to the next tCK, never reserve
       for the core that lost the bank in that very grant. With a writer on
       the bank (ready for writes 2 tCK before reads) or a winner that wins
       twice in a row, the waiting core is passed for ever (115 bursts in the
       bench before the fix).
     - high
     - States are sampled in the decision cycle; a core counts as passed over
       when the round robin went past it, when the winner wins twice in a
       row, and when the winner issued a younger entry of its window.
     - bench ``test=fairness``; the model cases replayed in ``test=order``;
       Murphi model of the issue pipeline
   * - R3-6
     - With a look-ahead window of two and read ports that stop and resume,
       a core's younger reads can use up its read slots while its head read
       waits for its bank. The head is then not ready, its reservation ends,
       and it is passed more often than the model's bound (the Murphi run
       ``issue_port_stall`` with a window of two).
     - low
     - The RTL stops at elaboration for ``LOOKAHEAD`` above 1, with a message
       that names this row and the model run, in Yosys (``read_verilog`` and
       ``read_slang``), Verilator and Icarus. With 1, where no read passes the
       head, the synthesized design is unchanged. A window of two needs the
       head-slot rule first ("Models of ordering and issue", Findings).
     - Murphi model of the issue pipeline in ``make model``:
       ``issue_port_stall`` (window of two) must fail on its burst bound and
       ``issue_port_stall_lookahead_1`` must pass
   * - R4-1
     - ``rst_core_n`` is released while a gate's enable changes. The gate's
       latch has no reset, and an unknown enable makes the gated clock go
       from 0 to X, which an RTL flop behind it takes as an edge and loads
       a known value, so the four-state reset check cannot see it.
     - low
     - Every gate enable is a function of flops with an asynchronous reset,
       never an SRAM output or a pin, so it holds its reset value until the
       first edge after the release and the latch is transparent in every
       low phase before it. The specification states the rule. The reset
       check is not extended to the latches' state.
     - ``make reset-x``; sign-off's gate-level runs from random and all-ones
       start states
   * - R4-2
     - ``scan_enable`` opens every gate in shift, but its edge against the
       gates' latches is timed nowhere: each sign-off mode holds it constant,
       and the flow cuts its setup. A rise close to a ``clk_core`` edge can
       find a closed gate, and that group then misses one shift while its
       chain moves on.
     - medium
     - A tester rule in "Interface of kulan_ddrc", Scan and test:
       ``scan_enable`` changes only while the clocks are low, at least 10 ns
       before the next rising edge at 25 MHz. The block has no capture mode,
       and no run checks a capture cycle.
     - not covered by a run; the scan flush holds ``scan_enable`` high
       through the whole shift
   * - R4-3
     - A gate's clock pin sees the edge one gate and its tree earlier than
       the flops that drive its enable. The plan's first figures (0.1 ns of
       latch setup, at most four levels of enable logic) were optimistic:
       the gate takes 0.20 to 0.35 ns, its setup up to 0.3 ns, and
       ``accept`` passes the enqueue arbiter.
     - medium
     - The specification gives the corrected figures and the estimated
       setup at the latest gates (about 1.0 ns at the window counters, 0.5 to
       0.7 ns at the window entries). Pin-driven enables are left out.
     - sign-off's gating checks at every corner and mode (run 16)
   * - R4-4
     - ``rd_ready`` reaches the push of the output queues, so 840 gated
       entries are port registers besides ``word_head`` and the output
       registers. A gate tree that lands 0.2 to 0.4 ns off the mean arrival
       breaks the 300 ps window, and the ``rd_ready`` paths had only 0.1 ns
       of setup slack.
     - high
     - The specification lists all 1,376 gated port registers. The balance
       step on the built trees brings each gate to the common target, so the
       gated port registers take the same arrival as the rest.
     - sign-off's port register window at every corner (run 16); clock
       report on the trial tree (run 15)
   * - R4-5
     - Paths from ungated into gated flops see a later capture clock, and
       scan paths between chain neighbours of both kinds need hold cells at
       the fast corner.
     - medium
     - Balancing to one target at the slow corner keeps the two kinds within
       the skew at the fast one. The flow's hold repair covers the rest,
       with ``scan_enable`` free in its own runs.
     - sign-off hold at the fast corner in both modes (run 16)
   * - R4-6
     - The clock report and the spine could miss flops behind gates.
     - low
     - None needed: the clock report takes every register clocked by
       ``clk_core`` through the gates, and the spine finds the gates among
       the sinks by their cell and counts the flops behind each.
     - clock report: 7,196 ``clk_core`` sinks with the gates in, as before
       (run 15)
   * - R4-7
     - The tool does not balance the gates' own trees against the taps, and
       the spine's estimates miss the gate and its tree. On the first trial
       tree the latest flop came at 3.03 ns and the skew was 0.79 ns at the
       slow corner.
     - high
     - ``flow/clock_balance.tcl`` measures every sink after the tree is
       built and pads to one target, cutting the spine's pads back and
       buffering early gates; gate taps drive at most eight gates; and
       ``lane_pair``, whose 0.9 ns tree set the latest arrival, stays
       ungated.
     - clock report on the trial trees (run 15: 2.543 ns and 0.188 ns at
       the slow corner); sign-off's clock items (run 16)
   * - R4-8
     - A gate's output could be left driving more than eight loads, which
       ``post_cts.tcl`` does not split.
     - medium
     - Every gated net is a root of the tool's tree, which clusters at
       eight loads.
     - sign-off's fanout and clock slew items (run 16)
   * - R4-9
     - The window entry enable ``move[0] & append`` misses loads for a
       look-ahead of two or more.
     - low
     - The enable is written for every position as ``move[i] & valids[i+1]
       & ~removed[i+1]``, which is ``move[0] & append`` at a look-ahead of
       one, the only one that builds.
     - the bench's twelve runs; ``make lookahead-stop``
   * - R4-10
     - A gate enable that covers less than the load would drop a write.
     - high
     - Each enable was traced against its group's loads in the RTL. Where
       the gate opens wider than the load, the exact load stays in front of
       D.
     - the locked bench's twelve runs on the gated RTL; ``make lockstep``
       runs release 1.1's ungated RTL beside it under each of the twelve
       runs and compares every output port in every cycle of its clock from
       reset: no mismatch over 440,169 ``clk_core`` and 80,025 ``clk_reg``
       cycles. With one term taken from the configuration registers' gate
       enable it fails with 43 mismatches in the init run
   * - R4-11
     - In zero-delay simulation a flop behind the gate could take a value
       launched on the same edge.
     - low
     - None needed: the kit's gate model raises the gated clock in the same
       time step, before the flops' updates, in Verilator and Icarus.
     - the bench's twelve runs; sign-off's gate-level runs
   * - R4-12
     - A mutant in a gate enable that is also kept in front of D changes no
       output.
     - medium
     - Where the gate enable is exactly the load, the condition in front of
       D is dropped; supersets keep theirs.
     - sign-off's mutants on the gated RTL (29 of 30, 19 of 20)
   * - R4-13
     - The power target rests on the leaf buffers sitting behind the gates,
       and on activity from one saturated workload run.
     - medium
     - Each gate has its own tree below it. The estimate at the clock tree
       stage, with each gate's open share from an RTL run of the workload,
       is about 48 mW.
     - estimate on the trial tree (run 15); sign-off's power (run 16)
   * - R5-1
     - The cells of each write lane's output cones were set at their pins on
       top of the placer's cells and left to legalization, which moved them
       as it met them. In run 16 lane 2's strobe stage landed 30 um from its
       pin and an enable's port driver 11 rows up; the strobe left about
       0.14 ns late against its data, and the lane's hold window fell to
       0.049 ns at the slow corner (release 1.1: 0.074).
     - medium
     - Each cone cell gets the free sites nearest its pin before the other
       cells are legalized, row by row from the port drivers up, the flops
       of the enables and the strobe first, each isolation buffer beside the
       cell that it loads; then it is fixed. The enables' AND is ``and2_1``.
     - lane report and sign-off, runs 17 to 19
   * - R5-2
     - The plan said that each lane's strobe tree stays local to its pins. In
       runs 12 to 17 the capture groups of lanes 0 and 1 lie 0.4 to 0.6 mm
       east of their pins, and that of lane 4 about 0.15 mm west.
     - low
     - The specification says where they are. Their DQ and strobe wires are
       both longer; the capture slack is read at every corner.
     - lane report capture slack, every run
   * - R5-3
     - The tree step clones the inverter in front of the falling-edge capture
       flops once for each flop, and in the strip along the south edge (76%
       full around lane 2) the clones land up to about 50 um from their flops.
       Those flops are the latest of their tree: lane 2's strobe skew was
       0.041 ns at the slow corner in run 17 (release 1.1: 0.030). Moving the
       clones to the free sites nearest their flops, before or after
       legalization, did not lower the skew at global route.
     - low
     - In the ECO, the clone in front of the latest falling-edge sink becomes
       one size stronger (``inv_2``, then ``inv_4``), up to 16 swaps a tree,
       kept only if the tree's skew falls.
     - clock report, runs 18 and 19: 0.023 ns at the slow corner in run 19;
       at the fast corner lane 3's 0.023 ns stays 1 ps above release 1.1's
       worst, since the step weighs the slow corner only
   * - R5-4
     - A macro output cannot be resized, and the ECO's ``repair_design``
       buffered no SRAM output net on extracted parasitics: in run 17 two
       ``B_DOUT`` nets stayed at 67.6 and 66.5 fF (limit 64) through the last
       two rounds, and sign-off failed on them.
     - high
     - The ECO puts a ``sg13g2_buf_4`` beside each macro output pin that is
       over its capacitance limit, which then drives the wire.
     - sign-off's capacitance items, runs 18 and 19
   * - R6-1
     - ``rst_core_n`` falls while the acknowledge of a register access is
       still in the two ``clk_reg`` stages. The core reset clears the
       acknowledge but not its copies, so ``reg_ack`` rises during the core
       reset with the value from before it.
     - medium
     - The core reset also clears the two stages. Their input is low then and
       for several core cycles after the release, so the release is harmless.
     - bench ``test=resets`` (the core reset swept across the acknowledge of
       a read and of an ERROR_CLEAR write); sign-off's crossings
   * - R6-2
     - A strobe edge in the first core cycle of a read gate's opening was
       written into the FIFO but not counted, because the counter was cleared
       by a pulse in that cycle. The gate then closed on the fourth later
       edge, the lane held a fifth entry, and every following back-to-back
       read of that lane came back shifted.
     - medium
     - The counter is held clear while the gate is closed. At time-up a lane
       that still holds an entry after the four words flushes all five FIFOs.
     - bench ``test=strobe_faults`` (a pulse 1.5 and 5 ns into the opening on
       each lane, then five back-to-back reads that must be clean)
   * - R6-3
     - A realigned line with clean data loaded ``ECC_ADDRESS`` and set
       STATUS[3], because the capture took the word error flag, which a
       realignment filler also raises. A later uncorrectable line was then
       not captured.
     - medium
     - The capture takes a beat with an uncorrectable syndrome only.
     - bench ``test=ecc`` (a line with its last strobe pulse missing, then a
       line with a double-bit error)
   * - R6-4
     - With tREFI 24 and tRFC 15, a read behind two write streams waited 118
       bursts of its rank. After each REFRESH a write clears the lockout
       first, and only a read waiting for tWTR claimed the write hold. At CL
       2 with tRFC 10 to 14 the read still waited for most of the writes,
       because the claim compared both counters after the tCK boundary had
       lowered them, one tCK later than the decision.
     - high
     - A read passed over while it waits for tWTR or the refresh lockout
       claims the write hold, and the claim compares both counters as the
       decision saw them.
     - bench ``test=fairness`` (CL 3 with tREFI and tRFC 24/15, 24/9 and
       30/15; CL 2 with tREFI 24, tRFC 10 to 14 and the other timings
       random; at most 12 bursts of the rank)
