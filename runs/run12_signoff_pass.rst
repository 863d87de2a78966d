Run 12: SIGNOFF PASS from one make signoff
==========================================

``make signoff`` on a clean clone of commit ``6dc53ef``, with ``build/``
linked to an empty folder, from synthesis to the ECO's GDS, then ``signoff
run --record``, the clock and lane reports, the scan flush, the reset check
and their fault cases. It started at 15:23 UTC; detailed routing of the base
ended at 16:11, the three ECO rounds at 17:03, sign-off at 17:24, and the
whole target at 17:35 (2 h 12 min). The clone was not changed during the run,
and no stage was run by hand. Commit ``6dc53ef`` differs from run 11's
``d6512a4`` only in the emptied pending list.

Sign-off::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       46 of 46 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ...
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kulan_ddrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(Lines shortened: the times are left out, and the passing checks equiv,
grid, crossings, exceptions, constrained, sdc, rtl, power and goals stand
for "...".) ``runs/signoff.csv`` is the record that this run wrote.

Afterwards, on the same build and without rebuilding it, ``signoff run
--release -j 6 --out build/signoff/release`` (the release bars, under
which nothing may be open) also passed, and its record check found the
figures equal to the committed ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS kulan_ddrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The build repeated run 11's figures: the ECO read the same figures on the
routed base, and its three rounds printed the same lines (round 1: 445
gates upsized, 67 buffered, 103 hold buffers, 1,473 nets routed again;
round 2: 104 nets; round 3: 11 nets). Sign-off read the same slack,
electrical and clock figures as on run 11. The databases' checksums, which
the flow's log prints, differ between the two clones from synthesis on; the
cause was not traced. Only the mutant draw differed in the figures: run 11
set ``read_control.v:138`` aside and caught the other 30, run 12 ran it and
it survived (29 of 30), as in run 10.

Figures
-------

All from this run's sign-off and project reports.

========================================== ====================================
figure                                     run 12
========================================== ====================================
setup, slow, inside the block (ns)         +0.190 (``u_line/word_index`` to a read-line SRAM address)
setup, slow, at the write lane pins (ns)   +0.097 (``dq_out[18]``)
setup, typical / fast (ns)                 +0.139 / +0.156
hold, worst over corners and modes (ns)    +0.073 (``shift``, fast, ``dq_in[35]``); ``func`` +0.074 (slow, ``dm_out[3]``)
worst slew (slow)                          0.505 ns at an SRAM ``B_MEN`` (limit 0.595)
worst capacitance (slow)                   56.3 fF at an SRAM ``B_DOUT`` (limit 64)
worst fanout                               8 (limit 8)
clk_core insertion, skew (slow)            1.936 ns, 0.336 ns
clk_core insertion, skew (fast)            0.864 ns, 0.114 ns
port registers against the mean arrival    0.168 ns slow (limit 0.5)
clock slew                                 34.3 ps (limit 150)
write launch spread (slow, typical, fast)  0.145-0.211, 0.093-0.129, 0.066-0.086 ns
cells placed and routed                    51,678
utilisation, routed                        58.1%
power, typical workload                    93.25 mW
static IR drop, worst rail                 0.099% (1.19 mV, VSS)
coverage                                   100% of lines, 98.8% of branches
mutants                                    29 of 30; 18 of 20 in control (2 more equivalent)
========================================== ====================================

The project's reports
---------------------

::

    clk_core insertion   1.936 ns slow, 0.864 ns fast (at most 2.7)
    clk_core skew        0.336 ns slow, 0.114 ns fast (at most 0.6)
    dqs_in tree skew     at most 0.030 ns
    write window slack   setup 0.097, hold 0.074 ns slow; 0.139, 0.180 typical; 0.156, 0.237 fast
    capture slack        setup 1.481 ns, hold 1.778 ns at worst (slow)
    scan flush           all 14 chains pass at 25 MHz, 962 bits each as shifted in
    reset check          RESET X PASS

Each fault case failed as required: the clock report on a delayed strobe
branch (slow and fast), the lane report on ``dq_out[17]`` behind delay
cells (all three corners), the scan flush on two broken chains (chains 3
and 11 fail, the rest pass) and the reset check on an RTL copy whose CKE
register has lost its reset.

Views and DR-7
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran on
this build afterwards, without rebuilding it, and passed::

    PINS LEF 949 signal 2 supply, GDS 951 labelled, netlist 949 ports
    SUPPLY VDD TopMetal1 straps in the LEF 41
    SUPPLY VSS TopMetal1 straps in the LEF 42
    WORST func fast hold netlist 0.101 sign-off 0.101
    WORST shift fast hold netlist 0.079 sign-off 0.073
    FIGURE liberty_paths_outside_allowance all 0.000 max 0.000 pass
    RESULT views_check pass

The fast hold difference of run 10's views (0.040 against 0.083 ns) is gone
with the antenna diodes kept in the view netlist. The timing models read
the write lane windows at the slow corner 0.16 to 0.17 ns below sign-off
(``dq_out[18]`` setup -0.076, ``dm_out[3]`` hold -0.089), since the top
cannot credit the clock path that a lane's data and strobe share; the
integration notes say so.

Global route ended with no overflow (``runs/congestion.png``; Metal2 at
88.0% of its capacity, the Q0/Q1 channel at 90.8% of its vertical tracks,
worst gcell 100%). Signal nets across each macro row of the routed design
(``make row-crossings``)::

    macro row  nets  channel  east column  west edge
    RL0/RL1     227      123           87         17
    WL0/WL1     252      142           92         18
    Q2/Q3       278      150          110         18
    Q0/Q1       374      260           95         19
