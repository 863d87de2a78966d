Run 10: one make signoff from a clean checkout
===============================================

``make signoff`` on a clean clone of commit ``d59fec6``, with ``build/``
linked to an empty folder, from synthesis to the ECO's GDS, then ``signoff
run --record``, the clock and lane reports, the scan flush, the reset check
and their fault cases. The run took 2 h 55 min (07:22 to 10:17 for the
layout and sign-off). Before the sign-off step the clone was fast-forwarded
to ``58a0abd``, whose only change to a file that the run reads is
``--record`` in ``scripts/signoff.sh``; no stage's inputs changed, so no
stage ran again. The database that sign-off judged comes only from the
committed scripts through ``make``.

Sign-off::

    FAIL  electrical   17 of 21 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_queue.g_rank[1].u_sram/u_memory/A_DIN[16]
                 0.7521 ns (at most 0.5952), g_lane[1].u_lane.dq_out[1]$_DFFE_PN0P_/D 2.577 ns (at most 2.507)
    FAIL  slack        35 of 40 items passed
            fail setup/func/slow_1p08V_125C: -0.11894 ns, g_port[0].u_port/u_pending.count[0]$_DFFE_PN0P_/Q
                 to u_line/merge_word[44]$_DFFE_PN0P_/D; 5 of 15703 endpoints miss, by 0.2803 ns in all
    PASS  clocks       46 of 46 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kulan_ddrc (not signed off): 27 passed; failed: slack, electrical

The other failed items of those two checks were the pending rows of run 8
that no longer fail (the lane windows and the capacitance), which sign-off
asks to remove; ``signoff/pending`` now holds only the three misses above.
DRC, LVS, routing, antennas, grid, IR drop, power, equivalence, gate-level
simulation, crossings, coverage, mutants and the goals (the frozen outline
among them) pass. With the new pending rows, ``signoff run --only
slack,electrical`` on the same database reads both checks as OPEN.

Each class of run 8's misses, at its cause
------------------------------------------

Reproducibility. Run 8 was judged after a one-off rename and built stage by
stage. Run 10 is one ``make signoff`` from a clean clone, and its database
came from the committed scripts alone.

Write lanes. Run 9 traced the cause (hold cells on some bits of a lane, flops
on two taps) and built each lane as one timing unit: its twelve launch flops
on a lane root and two matched leaves, every output through one stage and a
``buf_4``, the strobe one buffer longer, and the cones kept from repair
(dont_touch, ``flow/lane_place.tcl`` and ``flow/clock_spine.tcl``). Window
slack at the pins, worst over the five lanes (sign-off):

================ ================ ================ ================
corner           run 8 setup/hold  run 10 setup      run 10 hold
================ ================ ================ ================
slow             -0.306 / -0.309   0.098             0.069
typical          -0.076 / -0.061   0.140             0.178
fast             met               0.155             met (worst port 0.116)
================ ================ ================ ================

Setup inside the block. Run 8's worst path (``core1_req_addr[6]`` across the
Q0/Q1 row) is gone: the worst requestor input now has 1.68 ns of setup slack
at the typical corner and is no longer among the failing endpoints at the slow
one. The new worst path runs from ``g_port[0]``'s pending count through
two ``sg13g2_nand3_1`` gates driving 72 fF (0.86 ns) and 85 fF (1.08 ns)::

    g_port[0].u_port/_1832_/Y (sg13g2_nand3_1)   72.2 fF  slew 0.990  delay 0.859
    u_line/_11666_/Y (sg13g2_nand3_1)           84.6 fF  slew 1.157  delay 1.076
    -0.1189   slack (VIOLATED)

``nand3`` has no drive-2 cell in the kit, so the ECO's upsizing (445 gates)
passed them by. The ECO's own timing read 0.10 ns of slack on this endpoint
after its setup repair, 0.22 ns more than sign-off. Its repair buffers carry
no parasitics until they are routed (EST-0027), and the ECO does not extract
again after routing its 2,118 changed nets.

Slew and capacitance. The ECO now repairs on the extraction scaled as
sign-off reads it (1.12 and 0.88 times the capacitance). The capacitance
misses are gone (worst 56.3 fF at an SRAM output, limit 64). Three slew
misses remain at the slow corner, on nets that the ECO rerouted after
repairing on estimated loads: an SRAM data input (0.752 ns, the SRAM's
limit 0.595) and the data input of a lane flop whose driver sits in the line
band 400 um away (2.577 ns, limit 2.507).

Hold. Met at every corner in both modes, ports included: worst +0.069 ns
(slow, ``dm_out[3]`` against its strobe), +0.083 ns inside the block (fast).

ECO
---

::

    ECO: before           worst slack max -0.80, min -0.06 (scaled parasitics)
    [INFO FLW-0962] ECO: 445 drive-1 gates on long nets made drive 2
    [INFO RSZ-0038] Inserted 47 buffers in 110 nets.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    [INFO FLW-0960] ECO: 2118 nets routed again
    [INFO ANT-0002] Found 21 net violations.   (one repair round, then 0)

The project's reports
---------------------

::

    clk_core insertion   1.936 ns slow, 0.866 ns fast (at most 2.7)
    clk_core skew        0.335 ns slow, 0.116 ns fast (at most 0.6)
    dqs_in tree skew     at most 0.035 ns
    write launch spread  0.143 to 0.216 ns slow, 0.091 to 0.132 typical, 0.066 to 0.087 fast
                         (at most 0.8; run 8: 0.233 to 0.690 slow)
    capture slack        setup 1.482 ns, hold 1.777 ns at worst
    scan flush           all 14 chains pass at 25 MHz
    reset check          pass

The fault case of the lane report did not run on this database. Its script
moves ``dq_out[17]`` behind four delay cells, and ODB stopped it
(``ODB-0375``) because the flow now keeps the lane's port nets from repair,
which also bars that edit. ``make signoff`` therefore ended with an error
after the other fault cases had failed as required. The fault script now
clears the net's dont_touch first, and ``make lane-report-fault`` was then
run alone on run 10's database: its lane 2 spread failed at every corner
(2.657 ns slow, 1.662 typical, 1.115 fast), as required.

Views and DR-7
--------------

``make views`` and ``make views-check`` ran on this build afterwards, without
rebuilding it. The layout part passed (949 pins, equal outlines, 41 VDD and
42 VSS straps) and all 111 Liberty paths lay within their allowance. Two
items failed, at the fast corner::

    WORST func fast hold netlist 0.040 sign-off 0.083
    FIGURE netlist_func_worst_hold_difference_ns fast 0.042 max 0.020 fail
    WORST shift fast hold netlist 0.040 sign-off 0.073
    FIGURE netlist_shift_worst_hold_difference_ns fast 0.033 max 0.020 fail

OpenSTA on the views puts its worst fast hold at
``u_queue.g_rank[3].u_sram/u_memory/A_DIN[20]``. The views are the more
pessimistic there; the cause was not traced.

Global route ended with no overflow (``runs/congestion.png``). Signal nets
across each macro row of the routed design (``make row-crossings``)::

    macro row  nets  channel  east column  west edge
    RL0/RL1     225      121           87         17
    WL0/WL1     252      143           92         17
    Q2/Q3       278      151          110         17
    Q0/Q1       374      260           95         19

The Q0/Q1 channel uses 90.8% of its vertical tracks at global route (worst
gcell 100%), against 87.0% in run 8, and 374 nets cross that row against
337 in run 8.

Figures
-------

========================================= ========== ==========
figure                                    run 8      run 10
========================================= ========== ==========
setup WNS, slow (ns)                      -0.189     -0.119
failing setup endpoints                   10         5
worst lane window check, slow (ns)        -0.309     +0.069
hold WNS, all corners, ports incl. (ns)   -0.309     +0.069
slew misses, slow                         2          3
capacitance misses, slow                  3          0
clk_core skew, slow (ns)                  0.374      0.335
cells placed and routed                   51,544     51,594
power, typical workload (mW)              93.2       93.2
static IR drop, worst rail                0.105%     0.099%
checks passed                             27         27
========================================= ========== ==========

Next: an ECO round that extracts again after routing its changes and
repairs until sign-off's figures hold, with the ``nand3_1`` drivers of long
nets buffered rather than upsized, and the lane flops' data inputs driven
from a buffer beside the flop.
