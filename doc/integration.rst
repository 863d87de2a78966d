Integration notes
=================

kulan_ddrc is one flat hard block, 2120.64 um wide and 1425.06 um tall. The
chip places it with its requestor pins against the fabric on the north edge,
its DRAM pins against the pad ring on the south edge, and its register,
clock, reset and scan pins on the east edge. The behaviour at the pins is
described in "Interface of kulan_ddrc".

Every figure below names the run it comes from. The present figures are from
run 8, the routed layout after the ECO stage and its full sign-off, and stand
in until the closing run replaces them.

Clocks
------

``clk_core`` runs at 137.5 MHz (7.2727 ns) in functional mode and at most
25 MHz in shift. It enters at the middle of the east edge and reaches the
registers and the eight SRAMs through a placed spine. ``clk_reg`` is a
25 MHz clock, asynchronous to it. The block forwards ``ck_out`` and
``dqs_out[4:0]`` itself, each ``clk_core`` divided by four, so the chip only
routes them to the pads with matched delays per lane.

The chip's clock tree must balance ``clk_core`` at the block's pin against
the fabric's registers. The table gives the insertion from the pin to the
block's registers as the timing models hold it (nominal delays, no derate),
and the mean arrival from which the port budgets below are counted. Our own
budget for the insertion is 2.7 ns at every corner.

.. list-table:: ``clk_core`` insertion inside the block, run 8 (ns)
   :header-rows: 1

   * - corner
     - least, pin to register
     - most, pin to register
     - mean arrival, port budgets
   * - slow
     - 1.456
     - 1.840
     - 1.728
   * - typical
     - 0.940
     - 1.189
     - 1.101
   * - fast
     - 0.661
     - 0.808
     - 0.758

The least and most values are the clock tree path of the run 8 timing models.
The mean arrival is sign-off's, with the constraints' ``sg13g2_buf_4`` driving
the pin. ``clk_reg`` reaches its registers after 0.34 to 0.37 ns at the slow
corner (run 8).

Port timing
-----------

Each port budget is counted from the mean arrival of the port's clock at the
block's registers. At the top, a budget of 3.3 ns on an input therefore means
that the data must arrive at the pin 3.3 ns plus the mean arrival after the
``clk_core`` edge at the pin. For the latest arrival we take the mean 5% late
and for the earliest 5% early, as the block's own derates do. The constraints
assume an ``sg13g2_buf_4`` driving every input, 30 fF on the DRAM-side outputs
and 10 fF on the others.

The table lists the worst slack that sign-off finds on paths through the pins
of each interface in functional mode. Negative figures are open misses of
run 8.

.. list-table:: Port timing as the block sees it, run 8 sign-off (ns)
   :header-rows: 1

   * - pins
     - budget
     - check
     - slow
     - typical
     - fast
   * - requestor inputs (``coreN_req_*``, ``coreN_wr_*``, ``coreN_rd_ready``)
     - 3.3 ns against ``clk_core``
     - setup
     - -0.189
     - 1.431
     - 2.334
   * -
     -
     - hold
     - 0.355
     - 0.195
     - 0.109
   * - requestor outputs (``coreN_req_ready``, ``coreN_wr_ready``, ``coreN_rd_*``)
     - 3.3 ns against ``clk_core``
     - setup
     - 2.568
     - 3.018
     - 3.269
   * -
     -
     - hold
     - 0.389
     - 0.221
     - 0.124
   * - register inputs (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``)
     - 20 ns against ``clk_reg``
     - setup
     - 17.399
     - 18.313
     - 18.839
   * -
     -
     - hold
     - 0.383
     - 0.214
     - 0.127
   * - register outputs (``reg_ack``, ``reg_rdata``)
     - 20 ns against ``clk_reg``
     - setup
     - 19.120
     - 19.374
     - 19.518
   * -
     -
     - hold
     - 0.420
     - 0.243
     - 0.143
   * - DRAM commands (``ddr_*``)
     - valid 10 ns before and after each ``ck_out`` rising edge at the pins
     - setup
     - 2.504
     - 3.245
     - 3.678
   * -
     -
     - hold
     - 4.452
     - 4.463
     - 4.486
   * - write lanes (``dq_out``, ``dm_out``, ``dq_oe``, ``dqs_oe``)
     - within 0.4 ns of the lane's ``dqs_out`` edge
     - setup
     - -0.306
     - -0.076
     - 0.013
   * -
     -
     - hold
     - -0.309
     - -0.061
     - 0.074
   * - read lanes (``dq_in``)
     - valid 2.2 ns before and after each ``dqs_in`` edge at the pins
     - setup
     - 1.496
     - 1.717
     - 1.834
   * -
     -
     - hold
     - 1.788
     - 1.913
     - 1.987

The worst requestor input is ``core1_req_addr[6]``, whose path crosses the
Q SRAM row. Each scan port has a quarter of its chain clock's period. The
resets have no budget: both are asynchronous, and a path from either is only
bounded to one ``clk_core`` period inside the block. No port path of the
table starts or ends at an SRAM.

Write and read lanes
--------------------

A write lane is eight ``dq_out`` bits with ``dm_out``, ``dq_oe``, ``dqs_oe``
and the strobe ``dqs_out``. Every output of a lane is launched from a
register placed beside its pin. The strobe register toggles one ``clk_core``
period (a quarter of tCK) after the data registers, which puts each strobe
edge in the middle of its beat. The constraints define ``dqs_out_<lane>`` on
the edges of the lane's data, so that designed offset drops out of every
lane figure below.

The window of a lane is checked at the pins. Each output must change within
0.4 ns of the strobe edge that the same ``clk_core`` edge launches, with the
usual 0.22 ns setup and 0.05 ns hold uncertainty on top. The launch spread is
the latest less the earliest arrival at the lane's pins, over both edges of
every output and the strobe, and our target for it is 0.8 ns. The chip must
keep its own routing from these pins to the pads matched within each lane,
since the block's window leaves nothing for it.

A read lane captures its eight ``dq_in`` bits on both edges of its own
``dqs_in``, with the data valid 2.2 ns before and after each edge at the pins.

The lane table below is generated by the lane report at each corner. Window
slack is the worst over the lane's outputs, and capture slack the worst over
its capture registers.

.. include:: lane_table.rst

In run 8 the window of every lane misses at the slow and typical corners and
passes at the fast one. The port arrivals of lane 1 fall in two groups about
0.4 ns apart, which points at launch registers on two clock taps of different
latency ("Run 8: placed clock spine and isolated lane flops").

Read strobes
------------

The read gate of each lane is a latch clock gate on ``dqs_in``. It loads its
enable only while the strobe is low and has no reset, and the lane takes every
falling edge that passes it as a beat pair. Two rules at the pad ring and on
the board keep stray edges out of the lanes.

``dqs_in[4:0]`` must be held low whenever the DRAM does not drive DQS, from
power-up on, for example by a weak pull-down at each strobe receiver. The gate
latches are then transparent during the core reset and load the closed gate. A
latch that powers up open and sees the strobe high until the first read would
pass the falling edge of that read's preamble, and the first line after
power-up would come back shifted by one beat pair with no error flag ("Design
review", R3-4).

No edge may reach ``dqs_in`` between the start of the DRAM's read preamble and
its first rising edge. The gate opens in the middle of the preamble, at the
point that GATE_OFFSET sets, and an extra pulse after that is taken as the
first beat pair. The lane's bytes are then shifted by one beat pair with the
count still at four, and ECC flags most such lines but not all ("Design
review", R3-3). The strobe receivers must therefore have hysteresis, and DQS
must be terminated so that any ringing when the DRAM starts to drive the
preamble stays inside it.

Resets, init and registers
--------------------------

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time. Each is released
inside the block through two stages on its own clock, which ``scan_mode``
bypasses. ``rst_core_n`` stops ``ck_out`` low and drops ``ddr_cke``, so the
DRAM must be initialized again after it. ``rst_reg_n`` resets only the
register port's ``clk_reg`` side. The details are in "Interface of
kulan_ddrc", section Resets.

After reset, software programs TIMING0, TIMING1, GATE and EMRS, writes
INIT_START and waits for STATUS.init_done. Requests may be sent before that
and wait in the queues. The sequence is given in section Init sequence and
the fields in section Register port of "Interface of kulan_ddrc". The
GATE_OFFSET of each rank follows from the round trip between the ``ck_out``
pin and the ``dqs_in`` pin, as section Read data and the read gate shows. A
burst of STROBE_ERRORS after bring-up usually means a wrong offset.

.. list-table:: Registers (``reg_addr``)
   :header-rows: 1

   * - number
     - name
     - use
   * - 0x00
     - CONTROL
     - INIT_START
   * - 0x01
     - STATUS
     - init_done, init_busy, queue parity error
   * - 0x02, 0x03
     - TIMING0, TIMING1
     - DRAM timing, refresh interval and init wait, written before init
   * - 0x04
     - GATE
     - read gate offset of each rank, written before init
   * - 0x05
     - EMRS
     - extended mode register, written before init
   * - 0x08 to 0x0B
     - ECC_CORRECTED, ECC_UNCORRECTED, ECC_ADDRESS, STROBE_ERRORS
     - error counters and the last uncorrectable address
   * - 0x0C
     - ERROR_CLEAR
     - clears the counters and the parity flag

Supplies, pins and layers
-------------------------

The block has one supply pair. VDD and VSS are vertical TopMetal1 straps,
2.2 um wide, that run from about y = 11 um to 1414 um and alternate every 25.2 um,
so each net repeats every 50.4 um (41 VDD and 42 VSS straps in run 8's
abstract). The straps are the block's supply pins and its only TopMetal1
shapes. The chip's grid lands on them from TopMetal2 with a macro grid that
only connects, and TopMetal2 is free for the chip. The SRAMs' array supply is
joined to VDD inside the block.

============ ========= ======= ===================================================
edge         layer     pins    signals
============ ========= ======= ===================================================
north        Metal4    708     the four requestor ports
south        Metal4    132     ``ck_out``, ``ddr_*``, the five lanes
east         Metal3    109     ``clk_core``, ``clk_reg``, ``reg_*``, resets, scan
============ ========= ======= ===================================================

Signal pins are 0.2 um by 1 um, with the long side into the block, and sit
on the outline. The abstract blocks Metal1 to Metal5 over the whole outline,
so the chip can route over the block on TopMetal2, and on TopMetal1 between
the straps.

Static IR drop
--------------

The limit is 3% of the supply on each rail. The block is one level, so the
whole figure is its own grid, from the TopMetal1 straps down to the cells and
SRAM pins, with every strap held at the supply. Whatever the chip's grid drops
before the straps must fit in the chip's own budget.

======== =========== =========== ============================================
rail     drop        limit       worst at
======== =========== =========== ============================================
VDD      1.26 mV     3% (36 mV)  a ``clk_core`` pad stage, (1875, 673) um
         (0.105%)
VSS      1.1 mV      3% (36 mV)  a ``clk_core`` pad stage, (1214, 911) um
         (0.092%)
======== =========== =========== ============================================

These are sign-off's figures for run 8, with the 93.2 mW of the workload run
at the typical corner. The SRAMs' share of it (3.9 mW) rests on the SRAMs'
own Liberty.

Hand-off views
--------------

``make views`` writes the views of the final (ECO) layout into
``build/views/``. It takes the final files as they stand and stops if one is
missing, so the layout must be built first with ``make eco``. None of the
views is committed.

================================= ====================================================
file                              contents
================================= ====================================================
``kulan_ddrc.gds``                layout, with the SRAMs' own layout merged
``kulan_ddrc.lef``                abstract: outline, pins, Metal1 to Metal5 blocked
``kulan_ddrc.v``                  routed netlist
``kulan_ddrc_slow.spef``,         extracted parasitics at each corner
``_typ.spef``, ``_fast.spef``
``kulan_ddrc_slow.lib``,          timing model of the functional mode at each corner
``_typ.lib``, ``_fast.lib``
``kulan_ddrc_func.sdc``,          flat constraints of each mode
``kulan_ddrc_shift.sdc``
================================= ====================================================

The flow's extraction rules hold one corner, the nominal one. The slow and
fast SPEF files are that extraction with every capacitance scaled by 1.12 and
0.88, the same scaling under which sign-off times those corners. The
resistance is the nominal one in all three.

Each timing model is written in an OpenROAD session of its own. With several
corners loaded, the fast model would take the slow corner's clock-to-output,
which hides hold misses at the top. The models are written from the
constraints without the input driving cell, since the chip's own drivers
replace it, and without ``ck_out`` and ``dqs_out``, so that both keep their
arcs from ``clk_core``. The chip defines the forwarded clocks again on the
block's pins, as the flat constraints do on the ports.

The timing models carry less than sign-off does, and the chip should know
where:

- They hold no on-chip variation. write_timing_model sets the derates aside,
  and the setup and hold arcs are single values. The chip's 5% derates cover
  the clock-to-output arcs but not the input arcs.
- The top cannot credit the clock path that a lane's data and its strobe
  share inside the block.
- ``rst_core_n`` and ``rst_reg_n`` have no arc, since both enter reset
  synchronizers.

``make views-check`` reads the views back, each in the tool that uses it, and
compares them with the sign-off run of the same layout (``VIEW_SIGNOFF``):

- The LEF and the GDS are read together in KLayout with the kit's layer map.
  The outlines must be equal, every pin must have the same name, layer and
  position in both within 5 nm, the supply pins must cover exactly the GDS's
  TopMetal1 pin shapes, and no TopMetal1 or TopMetal2 shape of the GDS may
  lie outside them.
- The netlist is read with the SPEF and the flat constraints of each mode in
  OpenSTA at every corner. check_setup must be clean, apart from the forwarded
  clocks' ports and the asynchronous resets, which carry a set_max_delay. The
  worst setup and hold slack of each mode and corner and the slack of the
  chosen port paths must be within 20 ps of sign-off's. That margin covers
  the register from which the flat constraints count the budgets, which is
  chosen at the typical corner.
- Each corner's Liberty is placed alone in a top, under the flat functional
  constraints, with each budget moved by the mean clock arrival. For the two
  worst ports of each interface at the slow corner (setup) and at the fast
  corner (hold), the slack must be within 50 ps of sign-off's, plus what the
  model leaves out: 5% of the delay inside the block of the data and of the
  clock for an input, and 10% of the clock insertion for an output.

On run 8's views every item passed. The netlist matched sign-off exactly at
every corner, apart from up to 16 ps on budgets counted from ``clk_core``. The
Liberty at the top read the input paths more optimistic than sign-off, by up
to 0.23 ns at the slow corner (``core1_req_addr[6]``: +0.041 ns against
-0.189 ns), and the write lane windows up to 0.19 ns more pessimistic. The
chip should therefore take the input slacks from the port timing table
above, not from the model alone. ``make views-check-fault`` runs the layout
part on a LEF with ``dq_out[17]`` moved by 2 um, which it must fail.

Not run
-------

- The kit's extra DRC rules, which are left out over 10,000 cells, and the
  density checks. The SRAMs are black boxes in DRC and LVS, so their own
  layout is taken as given.
- A chip-level timing run with the views. The model's figures above come
  from the read-back's top with the block alone.
