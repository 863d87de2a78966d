Run 27: release 2.4, the write hold claim at CL 2
=================================================

Release 2.3 let a read that waits for the refresh lockout claim the write
hold (review row R6-4), but at CL 2 a read behind two write streams still
waited for most of them. With tREFI 24 and tRFC 10 to 14 and the other
timings random, every such trial waited 55 to 58 bursts of 60, while every
trial at CL 3 was served within 5.

Cause and fix
-------------

The decision in phase 0 uses ok bits that were registered from the rank
counters before the tick, but ``rank_waiting`` was sampled in the same phase
0 from the counters after the tick, one lower, and compared with 2 as the ok
bits do. At a count of 3 the decision kept the read back while the claim saw
it ready. At CL 3 a write clears the lockout two tCK ahead of a read, so a
later grant still caught the read waiting. At CL 2 the lead is one tCK, the
one that the sample lost, and the read was never passed over at a grant that
saw it waiting. Commit ``e8e642c`` compares both counters with 1, which is
the decision's rule for tWTR and the lockout at every CL, since a grant or a
REFRESH reloads them only in phase 1.

The fairness run (commit ``1452305``) adds ten trials at CL 2 with tREFI 24,
tRFC 10 to 14 and the other fields random, 16 writes per stream. Seeds 1 to
40 of that run, outside sign-off:

================================ ======================= ========================
RTL                              CL 2 trials over 12     waits (bursts)
================================ ======================= ========================
release 2.3 comparison (with 2)  7 to 10 of 10 per seed  28 to 31 when over 12
                                                         (seeds 1, 12 and 31)
``e8e642c`` (with 1)             none                    at most 4
================================ ======================= ========================

The CL 3 trials did not fail with either. ``make bench-defects-fault`` now
puts five defects back, this one as
``tests/cases/rtl_defects/hold_sample_phase.patch``, and each fails its own
test and nothing else.

The layout
----------

Run 27 is one build in the project, with ``build/`` linked to an empty
folder: ``make eco`` on ``e8e642c`` from 10:36 to 11:40 UTC, then ``make
signoff`` on ``1452305`` from 11:46 to 12:02 UTC. The second commit changes
only the testbench and the specification, so ``make signoff`` redid no stage
of the layout, apart from the ECO's last stage, which had nothing to repair
and ran again because its copied output kept an old date (fixed in
``7c3ff58``). Synthesis gave 38,293 cells, and the floorplan placed 280 spare
clusters. The ECO rounds found 82 setup, 28 slew, 6 capacitance and 4 fanout
misses on the routed layout, 17 and 1 after the first round and none after
the second, and the last stage found no macro output above 58.18 fF:

::

    [INFO FLW-0964] ECO: setup, hold, slew, capacitance and fanout misses: 82 0 28 6 4
    [INFO FLW-0964] ECO: setup, hold, slew, capacitance and fanout misses: 17 0 0 0 1
    [INFO FLW-0963] ECO: nothing to repair, the layout is kept as it is
    [INFO FLW-0973] ECO: 0 macro outputs at 97% of their 64.0 fF limit or more, the worst 58.18 fF

Sign-off gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels and
faults not applicable, record written). The clock report, the lane report at
three corners, the scan flush of all 14 chains and the reset check passed,
and each failed on its fault case. Afterwards ``signoff run --release`` on
the same build, in the project, passed 30 checks, lock and record among them.
The views passed their check, with none of
the 5,382 port checks of the models above sign-off. The floorplan check
passed once its spare plan was set to 280 clusters. CI (``.ci/run`` with an
empty ``HOME``) passed 14 of 14 steps on a clean clone of commit ``87c0096``.

.. image:: placement.png

Against release 2.3
-------------------

=============================== ============ ============
figure                          run 26 (2.3) run 27 (2.4)
=============================== ============ ============
power, workload run (mW)        48.59        47.54
clock network power (mW)        28.49        27.47
setup slack, slow (ns)          +0.128       +0.127
hold slack, every mode (ns)     +0.064       +0.066
clk_core insertion, slow (ns)   2.518        2.480
clk_core insertion, fast (ns)   1.101        1.093
clk_core skew, slow (ns)        0.402        0.375
strobe tree skew, slow (ns)     0.035        0.025
strobe tree skew, fast (ns)     0.027        0.016
window setup, slow (ns)         0.131        0.127
window hold, slow (ns)          0.095        0.100
capture setup, slow (ns)        1.501        1.469
capture hold, slow (ns)         1.713        1.771
clock slew (ps)                 76.2         99.4
synthesized cells               38,394       38,293
placed cells                    54,744       54,337
spare clusters                  283          280
=============================== ============ ============

The logic change is one comparator in each of the four rank engines, but
synthesis and placement moved everywhere, so the figures spread as between
any two builds. The clock slew rose to 99.4 ps against the 150 ps limit, on
``u_scheduler/core_pointer[1]``; its cause was not traced. Power fell by 1.05
mW, 1.02 mW of it in the clock network, which takes back release 2.3's rise
of 0.7 mW there. Neither change was traced to a cause.

Left unchecked
--------------

- The Murphi model of the issue pipeline leaves refresh out, so it does not
  cover the lockout claim; it was not run again.
- The CL 2 trials catch the defect statistically: with it put back, about
  nine of ten trials fail in each seed, and a trial in which the grant after
  each REFRESH falls to the other write stream passes.
- The fairness run ends at about 949 us of its 1,091 us watchdog.
