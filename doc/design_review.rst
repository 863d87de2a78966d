Design review
=============

The plan was reviewed against the requirements before design work, by
reading alone, and a second reading of the plan followed. Each finding below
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
     - run 12: global route with no overflow, congestion map in runs/
       (``make congestion-map``), and the signal nets across each macro row
       of the routed design (``make row-crossings``: 227, 252, 278 and 374
       from the RL row north to the Q0/Q1 row) in the run 12 record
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
