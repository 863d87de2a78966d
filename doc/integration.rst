Integration notes
=================

kulan_ddrc is one flat hard block, 2120.64 um wide and 1425.06 um tall. The
chip places it with its requestor pins against the fabric on the north edge,
its DRAM pins against the pad ring on the south edge, and its register,
clock, reset and scan pins on the east edge. The behaviour at the pins is
described in "Interface of kulan_ddrc".

Every figure below names the run it comes from. The clock, port, power and
drop tables are generated from the sign-off run and the views of one layout
(``make integration-figures``), and the lane table from the lane report on its
database (``make lane-table``). They hold run 27, the release 2.4 layout.

Release 2.4 is a new layout of the RTL with the write hold mended, so every
mask changes. A chip that took release 2.3 takes every view again. The
outline is frozen, and the floorplan script places every pin at a fixed
location, so the floorplan and the supply connections stay as they are.
Release 2.4's LEF is the same file as release 2.3's, byte for byte.

Clocks
------

``clk_core`` runs at 137.5 MHz (7.2727 ns) in functional mode and at most
25 MHz in shift. It enters at the middle of the east edge and reaches the
registers and the eight SRAMs through a placed spine. ``clk_reg`` is a
25 MHz clock, asynchronous to it. The block forwards ``ck_out`` and
``dqs_out[4:0]`` itself, each ``clk_core`` divided by four, so the chip only
routes them to the pads with matched delays per lane.

The chip's clock tree must balance ``clk_core`` at the block's pin against
the fabric's registers. The table gives the insertion of each clock from its
pin to the block's registers as the timing models hold it (nominal delays, no
derate), and the mean arrival from which the port budgets below are counted.
Our own budget for the ``clk_core`` insertion is 2.7 ns at every corner.

.. include:: integration_clocks.rst

The least and most values are the clock tree paths of the timing models. The
mean arrival is sign-off's, with the constraints' ``sg13g2_buf_4`` driving the
pin. The models leave that driver out, so the mean of a short tree such as
``clk_reg`` can lie above its most.

The clock report times the block's own clock targets with the 5% derates, on
the extraction scaled as sign-off reads each corner: the ``clk_core``
insertion and skew over every flop and SRAM clock pin, those behind the gates
included, at most 2.7 and 0.6 ns, and the skew of each ``dqs_in`` tree, at
most 0.5 ns.

.. include:: integration_clock_targets.rst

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
of each interface in functional mode. Negative figures are open misses. Note
that sign-off keeps only the worst path to each endpoint, so an input path
that another path beats at the same register is not counted.

.. include:: integration_ports.rst

In run 27 every requestor path meets its budget at every corner. The cells
between a requestor pin and its first or last register are held in the north
band, so no such path crosses a macro row. Each scan port has a quarter of its chain clock's
period. The resets have no budget: both are asynchronous, and a path from
either is only bounded to one ``clk_core`` period inside the block. No port
path of the table starts or ends at an SRAM.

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
within what the window slack of the lane table leaves (section Timing
models).

A read lane captures its eight ``dq_in`` bits on both edges of its own
``dqs_in``, with the data valid 2.2 ns before and after each edge at the pins.

The lane table below is generated by the lane report at each corner. Window
slack is the worst over the lane's outputs, and capture slack the worst over
its capture registers.

.. include:: lane_table.rst

In run 27 every lane meets its window at every corner, with the least slack
at the slow corner. Each lane's twelve launch registers, its DQS register
among them, hang on one clock root of their own at the lane's centre, and
every output leaves through one stage and the same port driver, with the
strobe one buffer longer to centre the data in the window ("Run 9: write
lanes as timing units, port paths in the north band").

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
     - init_done, init_busy, queue parity error, ECC_ADDRESS holds a line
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
     - error counters and the first uncorrectable line since the core reset or
       the last ERROR_CLEAR
   * - 0x0C
     - ERROR_CLEAR
     - clears the counters, the parity flag and STATUS[3], so ECC_ADDRESS
       takes the next uncorrectable line

Supplies, pins and layers
-------------------------

The block has one supply pair. VDD and VSS are vertical TopMetal1 straps,
2.2 um wide, that run from about y = 11 um to 1414 um and alternate every 25.2 um,
so each net repeats every 50.4 um (41 VDD and 42 VSS straps in run 19's
abstract). The straps are the block's supply pins and its only TopMetal1
shapes. The chip's grid lands on them from TopMetal2 with a macro grid that
only connects, and TopMetal2 is free for the chip. The SRAMs' array supply is
joined to VDD inside the block. The signal pins of run 19's abstract sit on
three edges:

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

Power and static IR drop
------------------------

Sign-off takes the power from the activity of the bench's workload run, at the
typical corner in functional mode, and loads the supply grid with it for the
static drop. The SRAMs' share rests on the SRAMs' own Liberty. Glitch power is
left out, since the activity comes from a run without cell delays.

The limit for the drop is 3% of the supply on each rail. The block is one
level, so the whole figure is its own grid, from the TopMetal1 straps down to
the cells and SRAM pins, with every strap held at the supply. Whatever the
chip's grid drops before the straps must fit in the chip's own budget. The
worst cell is given by its instance name, and ``clk_core_group_*_pad_*`` are
the pad stages of the ``clk_core`` spine.

.. include:: integration_power.rst

Spare cells
-----------

The layout carries 280 clusters of spare cells for metal-only fixes, as the
specification describes in section Spare cells. Each cluster holds one
``sg13g2_sdfrbpq_1``, ``mux2_1``, ``xor2_1``, ``buf_4``, ``a21oi_1`` and
``o21ai_1``, two each of ``nand2_1``, ``nor2_1`` and ``inv_1``, three
``tielo`` and one ``tiehi``. Its cells are named
``spare_NNN_KIND_K`` (``spare_042_nand2_1`` is the second NAND of cluster
42), and its tie nets ``spare_NNN_tielo_K_net`` and ``spare_NNN_tiehi_0_net``.
Every input is on a tie of its own cluster, every output is open, and the
cells are placed FIRM and marked dont_touch. The spares appear in the
netlist view, so a chip-level netlist comparison must take them as part of
the block. A fix to the block is made by the block, which hands over a new
netlist, SPEF and GDS; the base layers, the abstract and the pins stay as
they are.

The table gives each cluster's box, from the die's lower left corner, in the
layout named in its first line. No spare is in use.

.. include:: integration_spares.rst

Hand-off views
--------------

``make views`` writes the views of the final layout
(``build/flow/results/ihp-sg13g2/kulan_ddrc/eco``) into ``build/views/``, and
``VIEW_RESULTS`` names another layout. It takes the final files as they stand
and stops if one is missing, so the layout must be built first with ``make
eco``. None of the views is committed.

=================================== ====================================================
file                                contents
=================================== ====================================================
``kulan_ddrc.gds``                  layout, with the SRAMs' own layout merged
``kulan_ddrc.lef``                  abstract: outline, pins, Metal1 to Metal5 blocked
``kulan_ddrc.v``                    routed netlist, antenna diodes included
``kulan_ddrc_slow.spef``,           extracted parasitics at each corner
``_typ.spef``, ``_fast.spef``
``kulan_ddrc_slow_late.lib``,       late and early timing model of the functional
``kulan_ddrc_slow_early.lib``,      mode at each corner
and the same for ``typ``, ``fast``
``kulan_ddrc_func_slow.sdc``,       flat constraints of each mode at each
``_func_typ``, ``_func_fast``,      corner
and the same for ``shift``
=================================== ====================================================

The netlist keeps every cell with a signal pin, the antenna diodes too, and
leaves out only the fill and decap cells. The SPEF names the diodes' pins.
With the stock final netlist, which leaves the diodes out, OpenSTA warned on
each such pin and timed those nets without their wire delay: on run 10's
views the net into ``A_DIN[20]`` of the rank 3 queue SRAM had none, against
22 ps with the diodes in the netlist, and the worst hold slack at the fast
corner read 0.040 ns where sign-off reads 0.083 ns. With the diodes in the
netlist, the same session read 0.0929 ns on that pin, as sign-off does.

The flow's extraction rules hold one corner, the nominal one. The slow and
fast SPEF files are that extraction with every capacitance scaled by 1.12 and
0.88, the same scaling under which sign-off times those corners. The
resistance is the nominal one in all three.

Timing models
-------------

Each corner has a late and an early model of the functional mode. The chip
reads the late model for its late analysis and the early one for its early
analysis, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``.
Both hold the same setup and hold arcs. They differ in the clock-to-output
arcs, which give the latest output in the late model and the earliest in the
early one. Each corner's models come from an OpenROAD session of their own,
since with several corners loaded the fast model would take the slow
corner's clock-to-output and hide hold misses at the top.

Every arc is the block's own worst path at that corner, timed as sign-off
times it:

- An input setup arc is the late data delay from the pin to the capturing
  register, less the early clock delay from the clock pin to that register,
  plus the register's setup time. A hold arc takes the early data and the
  late clock. Both carry the block's 5% derates.
- A clock-to-output arc is the late or early delay from the clock pin
  through the launching register to the pin, with the derates, at the load
  that sign-off puts on the port (30 fF on the DRAM-side outputs, 10 fF on
  the others). Its slope against load is that of write_timing_model's table.
- An input's driver sees the block's routed net in sign-off, and the model's
  pin capacitance at the top. On the long nets of the scan inputs and the
  resets, ``sg13g2_buf_4`` read up to 80 ps faster at the top. Each arc
  carries that difference, for its data pin and its clock pin, wherever the
  top would otherwise come out better.
- No arc holds clock uncertainty.

write_timing_model only gives the list of arcs and the shape of the output
tables. Its own values leave the derates out, so in release 1.1, whose models
they were, the requestor inputs read up to 0.20 ns more optimistic than
sign-off at the slow corner.

The chip adds its own share on top and must not count the block's twice:

================================== ==============================================
item                               at the top
================================== ==============================================
clock uncertainty                  the chip's own, on every check at the block's
                                   pins (the block was signed off with 0.22 ns
                                   for setup and 0.05 ns for hold)
derates on the chip's cells, nets  the chip's own, up to the block's pins
derates on the block's arcs        none: a cell delay derate of 1.0, early and
                                   late, on the block's instance, and no
                                   ``-cell_check`` derate
clock to the block's pins          the chip's propagated tree, nothing more,
                                   since the arcs start at the pins
input drivers                      the chip's own, at least as strong as
                                   ``sg13g2_buf_4``, for which the arcs hold the
                                   driver difference
port budgets                       none: the 3.3 ns and 20 ns budgets only split
                                   the cycle for the block's own sign-off
================================== ==============================================

Against sign-off the models are never more than 10 ps optimistic, and
pessimistic wherever sign-off gives a credit that the chip cannot see. The
table gives sign-off's slack less the model's at every port check, from the
views check on run 27's views. A negative value is optimism.

.. include:: integration_models.rst

Most port checks lie within a few picoseconds. The larger figures all come
from the clock path that two registers share inside the block, which
sign-off credits (common path pessimism removal) and a model cannot:

- Requestor outputs read up to 0.22 ns below sign-off at the slow corner.
  Sign-off counts their budget from a register inside the block, whose clock
  path the launching register partly shares. At the chip the capturing
  register shares nothing with the block below its pin, so the model's figure
  is the one that holds there.
- DRAM commands read 28 to 42 ps below sign-off at the slow corner, the
  shared path of ``ck_out`` and the command registers.
- The write lanes read 0.189 to 0.219 ns below sign-off at the slow corner,
  the shared path of a lane's data and its strobe (see below).

No port check of run 27's models reads above sign-off.

Write lanes at the top
~~~~~~~~~~~~~~~~~~~~~~

A lane's outputs and its strobe are launched from registers on one clock
root inside the block. The models time each from ``clk_core`` separately and
cannot credit the shared clock path, so at the slow corner they read the
window slack 0.189 to 0.219 ns below sign-off's, and negative at the
tightest pins (-0.076 ns of setup at ``dq_oe[2]`` and -0.102 ns of hold at
``dm_out[4]``, run 27). The chip therefore sets these arcs aside for the lane
windows. It puts no check between a lane's outputs (``dq_out``, ``dm_out``,
``dq_oe``, ``dqs_oe``) and that lane's ``dqs_out`` through the block, and
checks two things instead:

- the window slack of each lane in the lane table, which is sign-off's at the
  block's pins
- its own paths from the block's pins to the pads, within each lane: a data
  path may be slower than the strobe's by at most the lane's window setup
  slack, and faster by at most its window hold slack, at every corner

At the slow corner that leaves 0.127 ns of setup (lane 2) and 0.100 ns of
hold (lane 1) for the tightest lanes in run 27, and at least 0.155 ns and
0.195 ns at the typical corner. The ``ck_out`` and ``dqs_out`` arcs stay in
use for the DRAM commands and for the chip's own clock tree balance.

Read-back of the views
----------------------

``make views-check`` reads the views back, each in the tool that uses it, and
compares them with the sign-off run of the same layout (``VIEW_SIGNOFF``):

- The LEF and the GDS are read together in KLayout with the kit's layer map.
  The outlines must be equal, every pin must have the same name, layer and
  position in both within 5 nm, the supply pins must cover exactly the GDS's
  TopMetal1 pin shapes, and no TopMetal1 or TopMetal2 shape of the GDS may
  lie outside them.
- The netlist is read with the SPEF and the flat constraints of each mode in
  OpenSTA at every corner, each with the constraints of that corner.
  check_setup must be clean, apart from the forwarded clocks' ports and the
  asynchronous resets, which carry a set_max_delay. The worst setup and hold
  slack of each mode and corner, and the slack of every port path that
  sign-off lists, must be within 20 ps of sign-off's. Each corner's flat
  constraints count the port budgets from the register that sign-off counts
  them from at that corner, so the margin only covers the extraction.
- Each corner's late and early models are placed in a top under that
  corner's flat functional constraints, with each budget moved by the clock
  arrival at its register, as the netlist session reads it, and the block's
  cell delay derate set to 1.0. Every port check that has an
  arc, setup and hold at every corner, is compared with sign-off's figure for
  the same path, or with the routed netlist's where sign-off does not list
  that path. An input counts only its paths to clocked registers. A model
  slack more than 10 ps above that figure fails, with no other allowance.

``make views-check-fault`` runs the layout part on a LEF with ``dq_out[17]``
moved by 2 um, and ``make views-check-model-fault`` runs the timing part on
models whose setup arcs at ``core0_wr_valid`` are 50 ps short. Each must fail,
and the second only at that pin.

On run 27's views the whole check passed. The layout part found equal
outlines, all 949 signal pins at the same name, layer and position, and the
41 VDD and 42 VSS straps equal to the GDS's TopMetal1 pins. The netlist with
its SPEF matched sign-off's worst setup and hold slack in both modes at every
corner to the picosecond. None of the 5,382 port checks of the models (1,794
at each corner) lay above its reference, and the model fault failed at
``core0_wr_valid`` at all three corners, 50 ps above sign-off, and nowhere
else. Release 1.2's views, of run 12, had passed the same check with a
single flat constraints file, written at the typical corner; on the gated
tree of run 16 that file counted the budgets at the slow corner from a
register 30 to 40 ps off sign-off's, so the constraints are now written for
each corner.

Not run
-------

- The kit's extra DRC rules, which are left out over 10,000 cells, and the
  density checks. The SRAMs are black boxes in DRC and LVS, so their own
  layout is taken as given.
- A chip-level timing run with the views. The models' figures above come
  from the read-back's top with the block alone.
- The models at other input drivers or clock slews than sign-off's. The check
  arcs are single values at sign-off's ``sg13g2_buf_4`` drivers.
