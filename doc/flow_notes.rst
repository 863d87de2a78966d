Physical flow notes
===================

The block is placed in a 3:2 outline whose size follows from the first
synthesis. The eight SRAMs stand in four rows of two against the west edge,
with a 150 um channel between the two SRAMs of each row, and an east column
beside all rows holds the register port and the clock spine. Logic sits in
four bands between the macro rows. This page gives the sizes that the flow
derives, the crossings that the macro rows force, and the clock and I/O
budgets that the later stages must meet. The figures are those of the first
placement of the full RTL with ``LOOKAHEAD`` of 2.

Outline
-------

``flow/outline.tcl`` sizes the core before the floorplan is made. It adds the
standard cell area of the synthesized netlist, the area that scan will add
(each flop against its scan twin) and the SRAMs, and divides by the target
utilization of 53%. The core keeps a 3:2 aspect, rounded up to whole sites
and rows, and the die adds a margin of about 10 um on each side for the pins
(10.08 um across and 11.34 um up, so that the core starts on the site grid).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 0.758 mm2
   * - scan (8,512 flops against their scan twins)
     - 0.124 mm2
   * - SRAMs, 8 x 702.83 x 136.97 um
     - 0.770 mm2
   * - core at 53%
     - 2161.92 x 1443.96 um (3.12 mm2), lower left at (10.08, 11.34)
   * - die
     - 2182.08 x 1466.64 um
   * - east column (core width less two SRAMs and the channel)
     - 605 um

Bands
-----

The core height that the macro rows and the 30 um gap between the backs of the
WL and Q2/Q3 rows leave is shared among the four bands in proportion to the
area of the units each band holds. Units are found by their instance names
(``g_lane*``, ``u_command`` and ``u_read`` in the south band, ``u_line``,
``u_encode`` and ``u_decode`` in the line band, ``u_queue``, ``g_rank*`` and
``u_scheduler`` in the central band, ``g_port*`` in the north band). Yosys
keeps the gate names only of the units it does not flatten, so the anonymous
gate area goes to the flattened units in proportion to their flops. No band is
made lower than 60 um.

.. list-table::
   :header-rows: 1

   * - band or row (south to north)
     - core y (um)
     - height (um)
     - contents
   * - south band
     - 0 to 71.82
     - 71.82
     - five lanes, command block, read control (0.061 mm2)
   * - RL0, RL1 (MX)
     - 71.82 to 208.79
     - 136.97
     - read-line SRAMs, pins north
   * - line band
     - 208.79 to 401.57
     - 192.78
     - line store, ECC encode and decode (0.164 mm2)
   * - WL0, WL1 (R0)
     - 401.57 to 538.54
     - 136.97
     - write-line SRAMs, pins south
   * - back-to-back gap
     - 538.54 to 568.54
     - 30.00
     - blocked
   * - Q2, Q3 (MX)
     - 568.54 to 705.51
     - 136.97
     - queue SRAMs of ranks 2 and 3, pins north
   * - central band
     - 705.51 to 1125.55
     - 420.04
     - queue manager, rank engines, rank scheduler (0.353 mm2)
   * - Q0, Q1 (R0)
     - 1125.55 to 1262.52
     - 136.97
     - queue SRAMs of ranks 0 and 1, pins south
   * - north band
     - 1262.52 to 1443.96
     - 181.44
     - four requestor ports (0.155 mm2)

Each band is a whole number of 3.78 um rows. The west SRAM of each row is
placed against the west core edge and the east one 150.13 um further east, on
the pin tracks. The SRAMs of the RL and Q2/Q3 rows
are mirrored (MX), so that every SRAM turns its pins towards the band that
reads and writes it. Each SRAM has a 10 um hard keep-out, the back-to-back gap
is blocked, and a soft blockage over each channel keeps the global placer out
while still letting repair buffers in.

Crossings
---------

The SRAMs obstruct Metal1 to Metal4 and Metal5 runs east-west, so a net with
pins on both sides of a macro row must pass it in the channel or in the east
column. ``scripts/check_floorplan.tcl`` counts these nets on the placed design.
A channel of 150 um holds 312 tracks on each of Metal2 and Metal4.

.. list-table::
   :header-rows: 1

   * - macro row
     - nets crossing
     - of which all pins west of the east column
     - channel tracks (Metal2 + Metal4)
     - east column tracks (Metal2 + Metal4)
   * - RL0, RL1
     - 184
     - 140
     - 624
     - 2524
   * - WL0, WL1
     - 253
     - 224
     - 624
     - 2524
   * - Q2, Q3
     - 290
     - 224
     - 624
     - 2524
   * - Q0, Q1
     - 333
     - 298
     - 624
     - 2524

The worst row, Q0/Q1, would fill half of its channel if every net with all its
pins west of the east column took the channel.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - layer
     - pitch
   * - north
     - ``core0`` to ``core3`` west to east, each in its quarter of the edge and
       in the order of the port table
     - Metal4
     - 2.4 um
   * - south
     - lane 0, lane 1, command and address with ``ck_out`` in its middle,
       lane 2, lane 3, lane 4, each centred in a sixth of the edge. In a lane,
       DQ bits 0 to 3, then ``dqs_out``, ``dqs_in``, ``dqs_oe``, ``dm_out`` and
       ``dq_oe``, then DQ bits 4 to 7, with ``dq_out`` and ``dq_in`` of a bit
       side by side.
     - Metal4
     - 4.8 um
   * - east
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``clk_core`` at the middle of
       the edge, ``rst_core_n``, ``scan_enable``, ``scan_mode``, ``scan_in``,
       ``scan_out``, north to south. The clock pin has three pitches of space
       on each side.
     - Metal3
     - 4.2 um

Supply pins are the TopMetal1 straps of the grid. Nothing of the block is on
TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - 0.44
     - 3.78
     - rails on every row
   * - Metal5
     - 1.6
     - 37.8
     - horizontal straps, VDD and VSS 17.3 um apart; they also cross every
       SRAM's Metal4 supply pins
   * - TopMetal1
     - 2.2
     - 50.4
     - vertical straps and block pins; via stacks down to the rails

The Metal5 pitch is set by the SRAMs. An SRAM's ``VDD!`` pins cover only the
47 um of the macro next to its pin edge and ``VDDARRAY!`` the rest, so a pitch
under 47 um puts a strap of each supply over both. ``VDDARRAY!`` is joined to
VDD.

Clock insertion budget
----------------------

``clk_core`` enters at the middle of the east edge. A placed spine runs north
and south in the east column, and one branch runs west along each band. The
farthest registers, at the west ends of the north and south bands, are about
0.7 mm along the spine and 2.2 mm along a branch from the pin, 2.9 mm in all.

.. list-table::
   :header-rows: 1

   * - part
     - budget (ns)
   * - trunk: spine and branch, about 2.9 mm at 0.5 ns per mm
     - 1.45
   * - leaf trees below the branch taps
     - 0.75
   * - derate (5% of the above)
     - 0.12
   * - reserve
     - 0.38
   * - insertion delay, at most
     - 2.70

Each lane's strobe tree (read gate, inverter, capture flops) stays local to
its pins.

Lane windows
------------

The write lanes are timed against the strobe clock of their lane, which is
defined on the clk_core edge that launches the data, so the designed offset of
one core cycle drops out. With the specification's 0.4 ns at the pins and the
clock uncertainty of 0.22 ns (setup) and 0.05 ns (hold), a lane's DQ, DM and
enable outputs may reach their pins at most 0.18 ns after their strobe edge
and at most 0.35 ns before it. Both come from flops beside the south edge, so
the two paths must match in clock latency and in output wiring.

On the read side DQ is valid 2.2 ns before and after each strobe edge at the
pins. With the uncertainty, the strobe's delay from its pin to the capture
flops, less the DQ delay from its pin to the same flops, must lie between
-(1.98 ns less the flop's setup time) and +(2.15 ns less its hold time).

The command, address, CS and CKE registers load two core cycles before each
``ck_out`` rising edge and hold for four, which gives 14.5 ns on each side of
the edge against the 10 ns required, so 4.5 ns of margin less uncertainty.

Scan chains
-----------

``flow/scan_replace.tcl`` replaces every flop by its scan twin in the
floorplan stage, before the grid is built, and ties its scan enable to
``scan_enable``. ``flow/scan_stitch.tcl`` stitches 14 chains after global
placement, each in rows of 40 um walked east and west in turn. Chains 0 to 7
split the ``clk_core`` flops into eight equal runs, chain 8 holds ``clk_reg``,
and chains 9 to 13 hold the strobe domains of lanes 0 to 4, with the flops on
the inverted strobe first. A chain that would end on a synchronizer's first
stage ends on the nearest other flop instead. Each scan input and output has a
buffer beside its first or last flop.

Timing modes
------------

``constraints/kulan_ddrc.sdc`` serves both modes, chosen by ``SIGNOFF_MODE``
(``func`` when unset). The flow's own runs set ``FLOW_TIMING``, which leaves
out the forwarded clocks, because the resizer stops on a clock that is also
data, and leaves ``scan_enable`` free with its setup cut, so that hold repair
also covers the shift paths. The DRAM-side outputs are then plain clk_core
outputs with the 4.5 ns that a command launch leaves before its ``ck_out``
window. The forwarded clocks and the lane windows are therefore judged only by
sign-off, and the lanes are balanced by hand after the clock tree.

Stages
------

The top Makefile includes ``flow/flow.mk``. Each target restarts from the last
database whose inputs have not changed.

.. list-table::
   :header-rows: 1

   * - target
     - result under ``build/flow/results/ihp-sg13g2/kulan_ddrc/base``
   * - ``make synth``
     - ``1_synth.odb``, netlist ``1_2_yosys.v``
   * - ``make floorplan``
     - ``2_floorplan.odb``
   * - ``make place``
     - ``3_place.odb``
   * - ``make cts``
     - ``4_cts.odb``
   * - ``make grt``
     - ``5_1_grt.odb``
   * - ``make check-floorplan``
     - the placed design against the floorplan and scan targets
   * - ``make check-floorplan-bad``
     - the same check on a database with RL0 turned to R0, which must fail
   * - ``make clean-flow``
     - removes ``build/flow``
