Run 17: write lane cells fixed in place
=======================================

Run 16 met every limit, but its write lanes came out worse than release
1.1's: at the slow corner lane 2 held its window with 0.049 ns (release
1.1: 0.074) and spread 0.239 ns (0.211). This run traced the cause, tried
the fix at global route, and then built the whole layout with it.

Cause
-----

``flow/lane_place.tcl`` set each lane's output cone (port driver, stages,
launch flop) at its pin's x after global placement, on top of each other and
of the placer's cells, and left them to legalization. The positions of
lane 2's cells in run 16's databases show legalization moving them as it met
them: at detailed placement the enable's port driver ``output2971`` went from
the second row to the eleventh (y 15.1 to 49.1 um), and at global route the
strobe's second stage ``lane_stage_65`` went 30 um west of its pin. The
strobe's nets grew (16.3 fF against 7.5 fF out of its register), and the
strobe left about 0.14 ns later against its data than in run 12: in the lane
report ``dqs_out[2]`` reached its pin 0.146 ns after the lane's latest other
output, against 0.006 ns in run 12.

Trials at global route
----------------------

Each trial reran placement, the clock tree and global route from run 16's
floorplan (the same synthesis, so the same global placement), and the lane
and clock reports read the global-route database at the slow corner. Run 16
itself, read at the same stage, is the reference.

========================================= ========= ========= ========= ========= ========= =========
trial                                     spread    window    window    capture   capture   strobe
                                          (max)     setup     hold      setup     hold      skew
                                                    (min)     (min)     (min)     (min)     (max)
========================================= ========= ========= ========= ========= ========= =========
run 16 at global route                    0.250     0.121     0.036     1.450     1.761     0.049
cone cells on the nearest free sites,     0.174     0.078     0.107     1.459     1.659     0.055
fixed, level by level
flops of enables and strobe first, each   0.180     0.098     0.101     1.471     1.762     0.047
above its last gate; isolation buffers
fixed beside their drivers
as above, enables through ``and2_1``      0.180     0.113     0.101     1.470     1.762     0.046
plus strobe inverter clones moved onto    0.180     0.113     0.101     1.482     1.761     0.043
their flops before legalization
plus clones moved to the nearest free     0.180     0.113     0.101     1.482     1.759     0.065
sites after legalization
========================================= ========= ========= ========= ========= ========= =========

All figures in ns. In the first trial every lane's enable was its latest
output: the enable's flop sat one row above a side inverter that is not on
its path, and the flops of the data took the rows next to the gates first.
The third trial is what commit ``ef18f76`` holds. The two moves of the
strobe trees' inverter clones gave no gain: the strip along the south edge
holds 11,222 um2 of cells in the 14,675 um2 of rows around lane 2 (76%),
so the nearest free sites lie up to 25 um from a flop. Neither was kept.

The full run
------------

``make signoff`` on a clean clone of commit ``ef18f76``, with ``build/``
linked to an empty folder, from 02:29 to 03:45 UTC (76 minutes). The clone
was not changed during the run. The lane step fixed 255 cells, the farthest
11.6 um from its place; global routing had no overflow; the ECO's rounds
found 40, 3 and 0 setup misses and 7, 2 and 2 capacitance misses.

Sign-off failed on one check::

    FAIL  electrical   17 of 19 items passed
    SIGNOFF FAIL kulan_ddrc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The two failing items are the capacitance at the slow corner in ``func``
and ``shift``: ``u_queue.g_rank[1].u_sram/u_memory/B_DOUT[19]`` drives
67.58 fF and ``u_queue.g_rank[3].u_sram/u_memory/B_DOUT[4]`` 66.46 fF, against
the SRAM's limit of 64 fF. The ECO's second and third rounds saw both, and
its ``repair_design`` changed nothing on them: an SRAM pin cannot be resized,
and the tool buffered no macro output net on extracted parasitics. Every
other check passed: setup +0.129 ns, hold +0.099 ns in ``func`` (fast) and
+0.063 ns in ``shift`` (fast), power 47.90 mW. The clock and lane reports,
the scan flush, the reset check and their fault cases all passed.

Lanes at the slow corner, worst over the five lanes, from the lane and clock
reports on the final database (ns):

=============================== ========== ========== ==========
figure                          run 12     run 16     run 17
=============================== ========== ========== ==========
launch spread                   0.211      0.239      0.184
window setup slack              0.097      0.122      0.129
window hold slack               0.074      0.049      0.100
capture setup slack             1.481      1.478      1.505
capture hold slack              1.778      1.779      1.783
strobe tree skew                0.030      0.042      0.041
=============================== ========== ========== ==========

At the typical and fast corners every lane figure is as good as run 12's or
better, except the strobe tree skew at the fast corner (0.027 ns, lane 3,
against 0.022). The strobe skew of lanes 2 and 3 (0.041 and 0.033 ns at
slow) stays above release 1.1's; the latest sinks of lane 2 are
falling-edge flops whose inverter clone sits 30 to 45 um away.

What followed
-------------

Three changes to the ECO came out of this run, each tried on run 17's routed
layout:

- A macro output over its capacitance limit gets a ``sg13g2_buf_4`` beside
  its pin (commit ``c1d0677``).
- In each strobe tree, the clone in front of the latest falling-edge sink
  becomes ``inv_2``, up to 16 a tree, kept only if the tree's skew falls
  (commit ``0b87c35``). On run 17's final database with sign-off's
  parasitics, in the ECO's two-corner timing, it made 49 swaps and took
  lanes 2, 3 and 4 from 0.046, 0.037 and 0.019 ns to 0.027, 0.023 and
  0.014 ns. (That timing counts the skew without the derates, so its
  figures differ from the clock report's by a few ps.)
- ``make eco`` with both, on a copy of run 17's build (the base layout
  kept, the ECO and ``signoff run`` redone), buffered the two SRAM outputs
  in round 1 and made 48 swaps; round 2 made 19 more, and round 3 found
  nothing to repair. Sign-off's electrical check passed, and the clock
  report read lane 2's strobe skew as 0.031 ns at the slow corner (lane 3
  0.018, fast corner at most 0.021). Round 2 had stopped in lane 2 at a
  latest sink whose clone round 1 had already made ``inv_2``. So the step
  now goes one size up each time, to ``inv_4`` (commit ``c86467d``); on
  that layout it took lane 2 from 0.035 to 0.024 ns in the ECO's timing.

Run 18 builds the layout from a clean clone of ``0b87c35``, and run 19 from
a clean clone of ``c86467d``.

Seen and left
-------------

- The lane step's search for free sites drops the last gap of a row that a
  macro splits into segments, when a cell of the next segment is listed;
  the rows of the south strip are whole, so no cell was placed differently.
- The lane report counts the strobe as the latest output in its spread, so
  the faster enables of the third trial moved the window and not the
  spread.
