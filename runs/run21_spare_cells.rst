Run 21: release 2.1, spare cells
================================

Run 21 is one ``make signoff`` from a clean clone of commit ``a4f2177``,
with ``build/`` linked to an empty folder. It started at 09:11 UTC and the
whole target ended without error at 10:38. Sign-off gave SIGNOFF PASS with
28 checks passed (lock, frozen, rebuilt, levels, faults and record not
applicable in the clone). The clock report, the lane report at three
corners, the scan flush of all 14 chains and the reset check passed, and each
failed on its fault case. Afterwards ``signoff run --release`` on the same
build, in the project, passed 30 checks with its record equal to
``runs/signoff.csv``.

The layout now holds 285 spare clusters of 16 cells, 4,560 cells in all,
placed by ``flow/spare_cells.tcl`` after the lane cells are fixed and before
legalization. The floorplan check of the placed design holds them to the
plan and fails on both of its spare fault cases. Run 20, the same build on
commit ``f6ae421`` on an earlier machine, gave the same sign-off verdict and
the same ECO figures; its database was lost with that machine.

Against release 2.0
-------------------

=============================== ============ ============
figure                          run 19 (2.0) run 21 (2.1)
=============================== ============ ============
power, workload run (mW)        47.91        47.91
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
capture setup, typical (ns)     1.732        1.701
capture hold, typical (ns)      1.913        1.856
capture setup, fast (ns)        1.845        1.829
capture hold, fast (ns)         1.986        1.953
placed cells                    50,000       54,520
utilization, routed             58.4%        60.3%
=============================== ============ ============

Each lane figure is the worst over the five lanes (lane report). Every
write lane figure and the strobe tree skew stay within 10 ps of release
2.0's at every corner. The read capture slack does not: it is 16 to 87 ps
lower, lane 1 setup and lane 0 hold at the slow corner the worst, while
still more than 1.4 ns clear of its limit. The read capture groups of lanes
0 and 1 are placed by the global placer, 0.4 to 0.6 mm from their pins
(review row R5-2), so the spares, which take 8.6% of the cell area, shift
their paths. Run 19's database no longer exists, and the paths of the two
runs were not compared, so the cause is not traced further than that.

Left unchecked
--------------

- The distance rule of the spare plan is checked on the placed design only.
  On run 21's placement the farthest logic cell lies 98.9 um from a tie-high
  cell, against the plan's 100 um.
- ``make views-check`` first failed on the spare flops, whose clock pins on
  a tie-low cell the netlist's constraint check reads as unclocked (1,710
  items over six mode and corner pairs). The check now accepts a spare
  flop's clock pin when its only driver is a ``sg13g2_tielo``; every other
  unclocked pin still fails.
