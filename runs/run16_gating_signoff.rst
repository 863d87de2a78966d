Run 16: the gated design signed off
===================================

``make signoff`` on a clean clone of commit ``0aecf10``, with ``build/``
linked to an empty folder: from synthesis to the ECO's GDS, then ``signoff
run --record``, the clock and lane reports, the scan flush, the reset check
and their fault cases. It started at 23:00 UTC and ended without error 74
minutes later (detailed routing of the base 16 minutes, the ECO's three
rounds about 25). The clone was not changed during the run, and no stage
was run by hand.

Sign-off::

    PASS  design       14 of 14 items passed
    PASS  equiv         6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power         4 of 4 items passed
    PASS  clocks       46 of 46 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants       2 of 2 items passed
    PASS  drc           3 of 3 items passed
    ...
    SIGNOFF PASS kulan_ddrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lines shortened as in run 12. The clone lies outside the project's own
folder, so lock had nothing to compare there; ``signoff run --only lock`` in
the project passes.) ``runs/signoff.csv`` is the record that this run wrote.

The tree step printed what run 15's third tree had shown, since the RTL and
scripts are the same: 101 gates, a balance target of 2.415 ns, 35 pad stages
removed, 10 added and 36 buffers in front of gates. Global routing had no
overflow. The ECO found 17 setup, 2 hold, 25 slew, 11 capacitance and 5
fanout misses on the routed base (worst setup -0.19 ns); round 1 routed
1,337 nets again, round 2 mended the 32 setup misses that the first round's
extraction showed (-0.52 ns) and routed 96 nets, and round 3 found nothing to
repair.

Power
-----

Sign-off's power check, typical corner, workload run, against run 12
(release 1.1):

=============== ========== ==========
group           run 12     run 16
                (mW)       (mW)
=============== ========== ==========
clock network   49.02      27.91
flops           38.35      14.24
logic           1.99       1.98
SRAMs           3.90       3.90
total           93.25      48.04
=============== ========== ==========

Run 15's estimate at the clock tree stage was about 48 mW.

Timing and clocks
-----------------

=================================== ============= =============
figure                              run 12        run 16
=================================== ============= =============
setup inside the block, slow (ns)   +0.190        +0.205
setup at the write lane pins (ns)   +0.097        +0.122
hold, worst (ns)                    +0.073        +0.049
clk_core insertion, slow / fast     1.936 / 0.864 2.442 / 1.105
clk_core skew, slow / fast (ns)     0.336 / 0.114 0.333 / 0.127
port registers from the mean (ns)   0.168         0.163
clock slew, typical (ps)            34.3          80.3
dqs_in tree skew, worst (ns)        0.030         0.042
worst slew (ns, limit 0.595)        0.505         0.504
capacitance (fF, limit 64)          56.3          60.4
cells placed and routed             51,678        49,916
=================================== ============= =============

The worst hold is now at the write lanes: lane 2 holds its window with
0.049 ns at ``dq_out[23]`` at the slow corner, against 0.074 ns for the worst
lane of run 12. The lanes' cells and roots are those of release 1.1, and only
their placement and routing moved. Across the five lanes at the slow corner
the window setup slack is 0.122 to 0.200 ns (run 12: 0.097 to 0.155), the
hold slack 0.049 to 0.128 ns (run 12: 0.074 to 0.136), the launch spread 0.152
to 0.239 ns (run 12: 0.145 to 0.211) and the capture setup slack at least
1.478 ns (run 12: 1.481). So the lane hold window, the spread, the strobe
tree skew and the read capture setup are somewhat worse than in release 1.1,
though within every limit. For lane 2's hold the sign-off paths show the
cause: the net from the lane's DQS register to its output stage carries
16.3 fF against 7.5 fF in run 12, so that register's clock-to-output is
0.388 ns against 0.338 ns and the strobe leaves about 50 ps later against
its data. The lane's placement step puts the register and its stages beside
the pin in both runs; why the net came out longer was not traced, nor were
the other lane figures.
The clock slew rose because each gate, of the kit's single drive strength,
drives the root of its tree.

Function and own checks
-----------------------

The bench's twelve runs pass on the RTL and, from four start states each, on
the netlist. Coverage is 100% of lines and 98.5% of branches; the mutants
caught 30 of 30 and 19 of 20 in control logic. The one survivor,
``line_store.v:401`` (``flight_core == CORE`` stuck at 0 in the credit of core
3), is the credit mutant that survived in release 1.1 at line 365. The clock
report (7,196 ``clk_core`` sinks, the flops behind the gates included), the
lane report at three corners, the scan flush of all 14 chains and the reset
check passed, and each failed on its fault case.

Not checked
-----------

The kit's extra DRC rules and density were not run, as in every run.
Afterwards ``signoff run --release -j 6 --out build/signoff/release`` on the
same build, in the project, passed::

    PASS  lock         3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS kulan_ddrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The views of this build, written by ``make views`` with the scripts of
commit ``13698c4``, passed ``make views-check`` with no port check of the
models above sign-off's figure, and both fault cases failed as required.
