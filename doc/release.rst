Release 2.4
===========

Release 2.4 of kulan_ddrc is a new layout of the RTL with one defect of
release 2.3 mended. At CL 2, with a short refresh interval, a read behind two
write streams to its rank still waited for most of the writes, against the
bound of 12 bursts in "Interface of kulan_ddrc", section Throughput and
latency. Run 27 built the layout from an empty build folder in one ``make
eco`` and one ``make signoff``, and ``signoff`` gave SIGNOFF PASS in
``func`` and ``shift`` at the slow, typical and fast corners with nothing on
the pending list. The views, their check, the lane table and the integration
figures come from run 27's layout.

The mend
--------

A core whose head read is passed over while it waits for tWTR or the refresh
lockout sets the rank's write hold. The claim read both counters one tCK
after the decision had, so it missed the read in the single tCK by which a
write clears the lockout ahead of it at CL 2. It now compares them as the
decision saw them, for both rules at every CL. The fairness run checks the
bound right after a REFRESH at CL 3 and at CL 2, and its CL 2 trials fail
with the old comparison put back (``make bench-defects-fault``). Nothing
changes at the ports apart from this case.

The layout
----------

Every mask changes. The outline, the pins and the supply grid come from the
same scripts as before, and the LEF is the same file as release 2.3's. The
netlist places 280 spare clusters (283 in release 2.3), and no spare is in
use.

Against release 2.3 (run 26):

=============================== ============ ============
figure                          release 2.3  release 2.4
=============================== ============ ============
power, workload run (mW)        48.59        47.54
setup slack, slow (ns)          +0.128       +0.127
hold slack, every mode (ns)     +0.064       +0.066
clk_core insertion, slow (ns)   2.518        2.480
clk_core skew, slow (ns)        0.402        0.375
strobe tree skew, slow (ns)     0.035        0.025
window setup, slow (ns)         0.131        0.127
window hold, slow (ns)          0.095        0.100
capture setup, slow (ns)        1.501        1.469
capture hold, slow (ns)         1.713        1.771
port register skew, slow (ns)   0.205        0.202
synthesized cells               38,394       38,293
placed cells                    54,744       54,337
=============================== ============ ============

For the chip
------------

The chip takes the netlist, the SPEF of each corner, the GDS, the timing
models and the constraints of release 2.4 again. The LEF, the outline and
the pin locations are unchanged. Software written for release 2.3 needs no
change.

Release 2.3
===========

Release 2.3 of kulan_ddrc is a new layout of the RTL with four defects of
release 2.2 mended. Each broke a rule of "Interface of kulan_ddrc" with legal
register values, and each mend has a test in the testbench patch that fails
with the defect put back. Release 2.2's register port change is part of the
RTL now. Run 26 was signed off with ``signoff`` in ``func`` and ``shift`` at
the slow, typical and fast corners: SIGNOFF PASS with nothing on the pending
list. The views, their check, the lane table and the integration figures come
from run 26's layout.

The mends
---------

================================ ==================================================
defect                           mend
================================ ==================================================
``reg_ack`` could rise while     the core reset also clears the two ``clk_reg``
``rst_core_n`` was low, when the stages of the acknowledge, so the access
acknowledge was in its           completes after the reset
``clk_reg`` stages
an extra strobe edge in the      the fall counter is held clear while the gate is
first core cycle of a read gate  closed, and a lane that holds an entry at time-up
shifted every following          after the four words flushes all five FIFOs
back-to-back read of its lane
a realigned line with clean      ``ECC_ADDRESS`` loads on a beat with an
data loaded ``ECC_ADDRESS`` and  uncorrectable syndrome only
set STATUS[3]
with tREFI 24 and tRFC 15 a read a read passed over while it waits for the refresh
behind two write streams waited  lockout claims the write hold, as one waiting for
for all of them                  tWTR does
================================ ==================================================

A register access that the core reset catches before ``reg_ack`` is now
performed again after the reset. The interface says so.

The layout
----------

Every mask changes. The outline, the pins and the supply grid are made by
the same scripts as before. The netlist places 283 spare clusters (285 in
release 2.2), since the spare plan follows where the logic lies, and no
spare is in use. Two flow changes came with the release. The clock balance
moves a clock gate whose own tree sets the balance target onto its tap, so
that one wide gate no longer delays the whole tree (run 24 read 2.710 ns of
``clk_core`` insertion at slow without it). The ECO ends with a stage that
buffers every macro output within 3% of its capacitance limit on sign-off's
extraction (run 25 failed sign-off on one SRAM output at 64.33 fF). The
clock report now times the slow and fast corners on the extraction scaled as
sign-off reads them.

Against release 2.2 (run 23):

=============================== ============ ============
figure                          release 2.2  release 2.3
=============================== ============ ============
power, workload run (mW)        47.91        48.59
setup slack, slow (ns)          +0.107       +0.128
hold slack, every mode (ns)     +0.061       +0.064
window setup, slow (ns)         0.141        0.131
window hold, slow (ns)          0.098        0.095
capture setup, slow (ns)        1.469        1.501
capture hold, slow (ns)         1.696        1.713
port register skew, slow (ns)   0.187        0.205
synthesized cells               38,340       38,394
placed cells                    54,520       54,744
=============================== ============ ============

The clock report of release 2.2 read nominal parasitics (insertion 2.448 ns
and skew 0.347 ns at slow), so its clock figures are not in the table.
Release 2.3 reads 2.518 ns of ``clk_core`` insertion and 0.402 ns of skew at
slow on the scaled extraction, and at most 0.035 ns of strobe tree skew.

For the chip
------------

The chip takes every view of release 2.3 again: the netlist, the LEF, the
SPEF of each corner, the GDS, the timing models and the constraints. The
outline is frozen and the floorplan script places every pin at a fixed
location, but the LEF was not compared with release 2.2's.

Release 2.2
===========

Release 2.2 of kulan_ddrc is release 2.1's layout with one metal-only change
to the register port. ECC_ADDRESS now keeps the first uncorrectable line
after the core reset or the last ERROR_CLEAR, and the new STATUS[3] says that
it holds one. Every cell of release 2.1 stays where it was, the fill too, and
only the 19 nets of the change have new wires. The base layers, the pins, the
abstract and the top metals are release 2.1's.

Run 22, one ``make signoff`` on an empty build folder, built release 2.1
again with the same sign-off figures as run 21. Its ECO layout failed on
three Metal2 spacing errors, which the fix of commit ``b9ba566`` removed, and
run 23 made the ECO layout again on run 22's build. The ``signoff`` command
judged both layouts in ``func`` and ``shift`` at the slow, typical and fast
corners: release 2.1 (run 22) and release 2.2 (run 23) each gave SIGNOFF PASS
with nothing on the pending list. The views, their check, the lane table and
the integration figures come from run 23's layout.

The change
----------

A failing device tends to give a run of bad lines, and the handler needs the
first one to locate the fault. Up to release 2.1 each uncorrectable line
overwrote ECC_ADDRESS, so the handler read the last one and could not tell
whether the register held a line since its last clear. Now the first line
after the core reset or an ERROR_CLEAR loads ECC_ADDRESS and sets STATUS[3].
Later lines are still counted in ECC_UNCORRECTED and flagged with
``rd_error``, and ERROR_CLEAR clears STATUS[3] with STATUS[2] and the
counters. A line counted in the clear's own cycle is kept, as the counters
keep it. The register reset alone changes neither.

Software should read STATUS, take ECC_ADDRESS only while STATUS[3] is 1, and
write ERROR_CLEAR to capture the next fault. A handler written for release
2.1 still works, but reads the first bad line since its last clear instead of
the last one. "Interface of kulan_ddrc", section Register port, gives the
register map.

The layout
----------

The new logic is one flop and four gates, all spares of release 2.1:

====================== ============ =============================================
spare                  kind         use
====================== ============ =============================================
``spare_105_flop_0``   sdfrbpq_1    the flag, on a ``clk_core`` leaf, the core
                                    reset and scan chain 2
``spare_105_o21ai_0``  o21ai_1      ``~(~clear & (valid | held))``
``spare_105_inv_0``    inv_1        the flag's next state
``spare_100_nor2_1``   nor2_1       enable of the ECC address clock gate
``spare_108_mux2_0``   mux2_1       STATUS[3] on read value bit 3
====================== ============ =============================================

No cell was added, removed, moved or resized, and 19 nets were routed again:
the five new ones, eight that gained or lost a pin, and six tie nets of the
three clusters. The other 51,361 nets and every supply shape are unchanged.
The change needs new Metal1 to Metal5 and Via1 to Via4 masks. TopVia1 and
above, the base layers, the pins and the outline are release 2.1's. The
method is below, and the run 22 record gives the nets and layers.

Against release 2.1:

=============================== ============ ============
figure                          release 2.1  release 2.2
=============================== ============ ============
power, workload run (mW)        47.91        47.91
setup slack, slow (ns)          +0.107       +0.107
hold slack, every mode (ns)     +0.061       +0.061
clk_core insertion, slow (ns)   2.448        2.448
clk_core skew, slow (ns)        0.348        0.347
=============================== ============ ============

Every lane figure and strobe tree skew of the lane and clock reports is
equal to release 2.1's at every corner. The chain that takes the flag is 899
flops long, and the scan flush passes through all 14 chains.

For the chip
------------

The chip takes the netlist, the SPEF of each corner, the GDS and the timing
models of release 2.2 again. The pins, the outline and the supply grid are
unchanged, so the LEF and the floorplan stay valid. The netlist view now has
five spares in use, which the integration notes list.

Method
------

Release 2.2 makes the register port change in metal on release 2.1's
layout. Every cell stays where it was, fill included, and only the nets of
the change get new wires. The RTL change and its test are
patches in ``eco/``, which ``make`` applied to a copy of the sources under
``build/eco/source``, so release 2.1's sources stayed as they were and still
built its layout. These patches and the ECO scripts stay in the repository
outside the build and CI, and run at commit ``ed244b0``.

Mapping
~~~~~~~

The new logic needs one flop and four gates. With ``held`` the flag, ``valid``
the ECC address strobe and ``clear`` the ERROR_CLEAR write, the patched RTL
gives:

==================== ============================== ==============================
signal               function                       spares
==================== ============================== ==============================
``held`` next state  ``~clear & (valid | held)``    ``o21ai_1`` then ``inv_1``
clock gate enable    ``valid & ~held & ~clear``     ``nor2_1`` of the ``o21ai_1``
                                                    output and ``held``
read value bit 3     ``held`` when STATUS is read   ``mux2_1`` on the old bit 3
``held``             register with core reset       ``sdfrbpq_1``
==================== ============================== ==============================

The NOR2 reuses the O21AI's output, which is ``~(~clear & (valid | held))``,
so the enable costs one gate. The netlist already has ``~clear`` for the
parity sticky bit, and the STATUS decode for STATUS[2], and old read value
bit 3 is 0 for STATUS, so the mux needs no new decode. Each spare comes from
the cluster nearest the cell that it joins: the flop, the O21AI and the
inverter from the one by the parity sticky flop, the NOR2 from the one by the
ECC address clock gate, and the mux from the one by ``read_data[3]``.

The flop takes the parity sticky flop's ``clk_core`` leaf, which has room
under the fanout limit of eight. Reset, scan enable and ``~clear`` each come
from the net of their buffer tree nearest the new load that has such room.
In the chain, the flop goes between the parity sticky flop and the flop that
followed it, so the scan flush covers it. ``flow/register_eco_edit.tcl``
finds every one of these objects by query and stops when the netlist does
not have the expected structure.

Routing
~~~~~~~

The router rips up and reroutes neighbouring nets, even those marked fixed.
So ``flow/register_eco_route.tcl`` reads release 2.1's DEF into a scratch
database, makes the change there, turns the wires of every other net into
special wiring, which the router only avoids, and routes the changed nets
alone on Metal2 to Metal5. ``flow/register_eco_splice.tcl`` then makes the
same change on release 2.1's database and copies the new wires into it, path
by path, checking each copy shape by shape. Every other wire, the supply grid
and the top metals are left as they are. The stock final report and
stream-out then run on the result as the ``register_eco`` variant.

Checks
~~~~~~

The ECO has a sign-off configuration of its own, with the same locked
limits. Its design is the patched copy, equivalence holds the layout to the
patched RTL's own synthesis, and its frozen table takes release 2.1's final
database as the start, with the base layers, pins, pin order, outline and
ports kept and the layers from TopVia1 up held. Its goals allow no cell to
be added, removed, moved or resized and at most 40 nets to be routed again.
``make register-eco-wiring`` compares the wiring with release 2.1's shape by
shape: every supply shape, and the wire of every net outside the change, and
it lists the layers that the change uses. It fails on a layout with one
supply shape taken away. The lane and clock reports of the ECO layout must
give every lane figure and every strobe tree skew within 2 ps of release
2.1's. The scan flush runs on its netlist, and the reset check on the
patched RTL.

In run 23 the change took five spares and routed 19 nets again, with the
wires of the other 51,361 nets and every supply shape unchanged. Every lane
figure and strobe tree skew equalled release 2.1's, and both layouts passed
sign-off (run 22 record).


Release 2.1
===========

Release 2.1 of kulan_ddrc adds spare cells for metal-only fixes to the
layout of release 2.0. The RTL, the testbench and the timing constraints are
unchanged. The layout is that of run 21, built by one ``make signoff`` from a
clean checkout of commit ``a4f2177`` and judged by the ``signoff`` command in
``func`` and ``shift`` at the slow, typical and fast corners, with the verdict
SIGNOFF PASS and nothing on the pending list. The views, their check, the
lane table and the integration figures come from the same build.

The layout holds 285 clusters of 16 cells each, 4,560 cells and 56,364 um2
in all. A cluster contains a scan flop with asynchronous reset
(``sg13g2_sdfrbpq_1``), a ``mux2_1``, an ``xor2_1``, a ``buf_4``, an
``a21oi_1``, an ``o21ai_1``, two each of ``nand2_1``, ``nor2_1`` and ``inv_1``,
and three tie-low and one tie-high cells for their inputs. The clusters are
placed where the logic is, every logic cell outside the macro channels lies
within 100 um of a spare of each kind, and no spare sits on a lane cone's
sites. The specification gives the plan in section Spare cells, and the
integration notes list every cluster.

Spare cells apart from the function, from the unit table of run 21's placed
design:

=========================== ========= ============
                            cells     area (um2)
=========================== ========= ============
function, synthesized       38,340    654,318
spares                      4,560     56,364
=========================== ========= ============

The spares add 11.9% to the netlist's cells and 8.6% to their area, and take
the placed utilization from 53.7% to 55.6%. Their inputs are tied and their
outputs open, so they draw leakage only: the power on the workload run is
47.91 mW as in release 2.0.

Against release 2.0 (run 19), worst over the lanes:

=============================== ============ ============
figure                          release 2.0  release 2.1
=============================== ============ ============
setup slack, slow (ns)          +0.132       +0.107
hold slack, every mode (ns)     +0.063       +0.061
clk_core insertion, slow (ns)   2.454        2.448
clk_core skew, slow (ns)        0.357        0.348
strobe tree skew, slow (ns)     0.023        0.029
strobe tree skew, fast (ns)     0.023        0.023
launch spread, slow (ns)        0.184        0.186
window setup, slow (ns)         0.132        0.141
window hold, slow (ns)          0.101        0.098
capture setup, slow (ns)        1.519        1.469
capture hold, slow (ns)         1.783        1.696
=============================== ============ ============

Every write lane figure and the strobe tree skew are within 10 ps of
release 2.0's at every corner. The read capture slack is 16 to 87 ps lower
at the three corners and still more than 1.4 ns clear of its limit. Its cause
was not traced beyond the placement of the capture groups of lanes 0 and 1,
which the global placer sets away from their pins (run 21 record).

The gated RTL was also run in lockstep with release 1.1's ungated RTL under
each of the testbench's twelve runs (``make lockstep``), with no mismatch at
any output port (review row R4-10).

For the chip, the netlist view now contains the spare cells, and the view
check accepts a spare flop's clock pin on its tie-low cell as unclocked. The
abstract, the pins and the timing models keep their form.

Release 2.0
===========

Release 2.0 of kulan_ddrc gates the clock of 4,790 of the 7,180 ``clk_core``
flops (67%) through 101 clock gates, which takes the power on the workload
run from 93.25 mW to 47.91 mW. The layout is that of run 19, built by one
``make signoff`` from a clean checkout of commit ``c86467d`` and judged by
the ``signoff`` command in ``func`` and ``shift`` at the slow, typical and fast
corners, with the verdict SIGNOFF PASS and nothing on the pending list. The
gated groups, the gate, its test enable and its place in the clock tree are
given in the specification, section Clock gating, and the review of that
section in "Design review", rows R4. The timing models are built as in
release 1.2, and the views of release 2.0 come from the same commit.

The first build of release 2.0, run 16 from commit ``0aecf10``, met every
limit but its write lanes came out worse than release 1.1's, because
legalization had moved lane 2's output cells away from their pins. Since
then the lanes' cells are fixed beside their pins before legalization, and
the ECO buffers macro outputs over their capacitance limit and sizes up the
strobe trees' latest inverter clones (rows R5 of the review, runs 17 to 19).
The RTL is that of run 16, and synthesis gave the same 38,340 cells.

Power
-----

Sign-off's power check, typical corner, on the bench's workload run:

=============== =============== ===============
group           release 1.1     release 2.0
                (run 12, mW)    (run 19, mW)
=============== =============== ===============
clock network   49.02           27.78
flops           38.35           14.24
logic           1.99            1.99
SRAMs           3.90            3.90
total           93.25           47.91
=============== =============== ===============

The clock network still carries the spine, the taps and their pad stages at
full rate. Behind the gates, the flops and their trees run only in the
cycles in which their group loads.

Cells and area
--------------

Where a gate loads its group exactly, the enable logic in front of the flops
is gone. Standard cells of the synthesized netlist per unit (area in um2),
from the unit tables of release 1.1 (run 10's netlist, the same as run 12's)
and release 2.0 (run 16; run 19 synthesized the same RTL to the same 38,340
cells), with the flops behind a clock gate:

================ ========= ========= ========= ========= ==================
unit             cells 1.1 cells 2.0 area 1.1  area 2.0  flops behind a gate
================ ========= ========= ========= ========= ==================
``g_port[0-3]``  8,916     8,948     154,688   156,118   1,536 of 1,896
``u_queue``      12,452    9,864     216,623   196,979   1,824 of 2,537
``g_rank[0-3]``  3,985     4,009     48,773    48,662    200 of 362
``u_scheduler``  1,602     1,500     16,591    14,635    42 of 49
``u_line``       9,025     8,924     145,294   144,087   979 of 1,650
``u_encode``     379       379       7,976     7,976     0 of 80
``u_decode``     812       812       11,171    11,171    0 of 73
``g_lane[0-4]``  1,872     1,907     36,471    36,814    390 of 521
``u_command``    380       393       5,637     5,734     20 of 53
``u_read``       585       546       9,540     9,177     0 of 104
``u_register``   1,311     1,054     24,681    22,769    189 of 320
``u_*_reset``    4         4         196       196       0 of 4
total            41,323    38,340    677,642   654,318   5,180 of 7,649
================ ========= ========= ========= ========= ==================

The lanes' 390 flops behind a gate are the strobe domains behind their read
gates, as in release 1.1; ``clk_core`` has 4,790 of its 7,180 flops behind
its 101 gates. After routing the block holds 50,000 cells (release 1.1:
51,678).

Hand-off views
--------------

The chip receives the views of the final (ECO) layout. None of them is
committed; ``make views`` writes them into ``build/views/`` from the built
layout without running the flow again.

================================= =============================================
view                              file
================================= =============================================
layout                            ``kulan_ddrc.gds``
abstract                          ``kulan_ddrc.lef``
routed netlist                    ``kulan_ddrc.v``
parasitics, slow, typical, fast   ``kulan_ddrc_slow.spef``, ``_typ``, ``_fast``
timing models, functional mode    ``kulan_ddrc_slow_late.lib`` and ``_early.lib``,
                                  and the same for ``typ`` and ``fast``
constraints, each mode and corner ``kulan_ddrc_func_slow.sdc``, ``_func_typ``,
                                  ``_func_fast``, and the same for ``shift``
================================= =============================================

The views are described, and their read-back reported, in "Integration
notes", Hand-off views and Timing models.

Make targets
------------

=================================== ================================================
target                              builds
=================================== ================================================
``make signoff``                    the layout from the sources to the ECO's GDS,
                                    ``signoff run`` (recording its figures in
                                    ``runs/signoff.csv``), the clock and lane
                                    reports, the scan flush, the reset check and
                                    their fault cases
``make views``                      the hand-off views of the built layout
``make views-check``                the read-back of the views against sign-off
``make views-check-model-fault``    the timing part on models with one input's
                                    setup arcs 50 ps short, which must fail
``make lane-table``                 the lane table of the integration notes
``make integration-figures``        the clock, port, model and power tables of
                                    the integration notes
``make ci``                         the checks of every commit
=================================== ================================================

Sign-off
--------

Run 19 passed 28 checks: design, size, structure, coverage, grid,
crossings, bench, placement, macros, equivalence, parasitics, antennas,
corners, electrical, slack, routing, power, exceptions, clocks, constraints,
SDC, IR drop, gate-level simulation, RTL, LVS, mutants, DRC and goals. The
checks frozen, rebuilt, levels and faults had nothing to judge, lock had
nothing to compare in the clone, and record wrote its figures to
``runs/signoff.csv``. The project's own checks on the same database passed:
the clock report, the lane report at three corners, the scan flush of all 14
chains at 25 MHz and the reset check, each also failing on its fault case.
``signoff run --release`` on the same build, run afterwards in the project,
passed 30 checks, lock among them, its record equal to ``runs/signoff.csv``.
The figures are in the README and in the run 19 record.

Open items
----------

Nothing that sign-off judges is open. These remain outside it:

============================== ==============================================
item                           state (run 19 and its views)
============================== ==============================================
strobe trees against release   1 ps worse at the fast corner: lane 3's skew
1.1                            is 0.023 ns against 0.022 ns (slow corner
                               0.023 against 0.030 ns); every lane window,
                               spread and capture figure is better than
                               release 1.1's at all three corners
write lanes at the chip        the models cannot credit the clock path that
                               a lane's data and strobe share, so the chip
                               takes the windows from the lane table and
                               keeps its pin-to-pad paths within them
clock gates in test            the edge of ``scan_enable`` against the gates'
                               latches is a tester rule, not timed (R4-2);
                               the reset check does not see the latches'
                               state (R4-1); no capture mode is checked
timing models                  hold for sign-off's input drivers
                               (``sg13g2_buf_4``) and clock slews only
DRC                            the kit's extra rules and density not run;
                               SRAMs are black boxes in DRC and LVS
chip top                       the views have not been used at a top
============================== ==============================================
