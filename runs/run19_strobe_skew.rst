Run 19: release 2.0 layout with fixed lanes
===========================================

``make signoff`` on a clean clone of commit ``c86467d``, with ``build/``
linked to an empty folder, from 04:28 to 05:45 UTC (77 minutes; its first
40 minutes ran beside run 18). The clone was not changed during the run, and
no stage was run by hand. Against run 18 only the ECO's strobe step differs:
a latest falling-edge sink whose inverter clone is already ``inv_2`` gets
``inv_4``. The stages before the ECO printed what runs 17 and 18 printed.

The ECO's first round read the same misses as run 18's, buffered the same
two SRAM outputs and made the same 48 swaps. The second made 29 (lane 2
from 0.035 to 0.024 ns in its timing, lane 3 from 0.024 to 0.021 ns), and
the third found nothing to repair.

Sign-off::

    PASS  design       14 of 14 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       46 of 46 items passed
    ...
    SIGNOFF PASS kulan_ddrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lines shortened as in run 16; lock passes in the project, see below.)
``runs/signoff.csv`` is the record that this run wrote. Setup +0.132 ns
(``dq_oe[2]``, slow) and +0.163 ns inside the block, hold +0.101 ns in
``func`` (``dm_out[0]``, slow; +0.097 ns at fast) and +0.063 ns in ``shift``
(fast, ``dq_in[29]``), worst capacitance 54.75 fF (limit 64), worst slew
0.471 ns (limit 0.595), clock slew 72.9 ps, port registers at most 0.200 ns
from the mean ``clk_core`` arrival (limit 0.3), power 47.91 mW (clock network
27.78, flops 14.24, logic 1.99, SRAMs 3.90), 50,000 cells routed, 58.4% of
the core. The clock report (``clk_core`` insertion 2.454 ns slow and
1.116 ns fast, skew 0.357 and 0.153 ns), the lane report at three corners,
the scan flush of all 14 chains and the reset check passed, each failed on
its fault case, and the whole target ended without error.

Lanes against release 1.1
-------------------------

Worst over the five lanes, from the lane and clock reports on the final
database (ns); release 1.1 is run 12, the first release 2.0 build run 16:

=========================== ======= ======= ======= ======= ======= =======
figure                      run 12  run 16  run 19  run 12  run 16  run 19
                            slow    slow    slow    fast    fast    fast
=========================== ======= ======= ======= ======= ======= =======
launch spread               0.211   0.239   0.184   0.086   0.087   0.078
window setup slack          0.097   0.122   0.132   0.156   0.157   0.164
window hold slack           0.074   0.049   0.101   0.237   0.233   0.245
capture setup slack         1.481   1.478   1.519   1.833   1.835   1.845
capture hold slack          1.778   1.779   1.783   1.981   1.978   1.986
strobe tree skew            0.030   0.042   0.023   0.022   0.023   0.023
=========================== ======= ======= ======= ======= ======= =======

At the typical corner every figure is better than run 12's (spread 0.114
against 0.129, window setup 0.157 against 0.139, hold 0.195 against 0.180,
capture 1.732 and 1.913 against 1.713 and 1.907); the clock report reads no
strobe skew at the typical corner. One figure is worse than release 1.1's:
the strobe tree skew at the fast corner, 0.023 ns in lane 3 against 0.022 ns
in release 1.1's worst lane. The ECO's step weighs the slow corner, where it
took lane 3 from 0.033 (run 17) to 0.021 ns; at the fast corner lane 3 went
from 0.013 (run 12) to 0.027 (run 17) with the placement, and to 0.023 ns.

After the run
-------------

In the project, with ``build/`` linked to this run's folder, ``signoff run
--release -j 6 --out build/signoff/release`` and the views, their check, the
two view fault cases, the lane table, the integration figures and their
fault case, the pictures, the congestion map and the row crossings were run
on the same build, without rebuilding it. Each passed, and each fault case
failed as required::

    PASS  lock         3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS kulan_ddrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The views check found the layout, the netlist with its SPEF and the
constraints equal to sign-off, and none of the 5,382 port checks of the
models above sign-off's figure; the model fault failed at ``core0_wr_valid``
only, at all three corners.
