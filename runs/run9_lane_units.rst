Run 9: write lanes as timing units, port paths in the north band
===================================================================

Placement to global route, judged at the clock tree stage,
in a working copy on run 8's synthesized netlist (identical to the one that
the RTL with the stop on ``LOOKAHEAD`` gives, apart from source attributes).
The routed flow was not run on this copy: the closing run builds it from a
clean checkout.

Write lanes
-----------

Run 8's lanes 0 and 1 missed the window because hold repair had put a
``dlygate4sd3_1`` on some of their outputs and not on others, at flops that
sat on two taps 0.2 ns apart::

    dq_out[8]:  output3012 (buf_1) <- hold24852 (dlygate4sd3_1) <- dq_out[0] flop, tap south_2_1, 1.559 ns
    dq_out[12]: output2977 (buf_1) <- dq_out[4] flop, tap south_3_2, 1.753 ns

Each lane's twelve launch flops (eight DQ, DM, the two enables and the DQS
flop) now hang on a lane root (``clk_core_lane_N``) with two leaves of six,
since Liberty allows eight loads. The spine balances the lane root into its
group like any tap, and the tool builds no tree below it. The cones from those
flops to the pins, their nets and the lane clock cells are kept from repair
(dont_touch), so no hold cell or resize can split a lane again.

With only that, every lane still missed at the slow corner, judged on the
clock tree stage's database with placement parasitics and sign-off's
constraints:

============================================= ============= ============ ===========
lane 0, setup / hold slack (ns)               ``dq_out[0]`` ``dq_oe[0]`` worst, slow
============================================= ============= ============ ===========
lane root only                                0.083/0.284   -0.225/0.365 -0.232
drive-2 NOR for the enables                   0.083/0.284   -0.210/0.376 -0.210
AND for the enables                           0.083/0.284   -0.071/0.377 -0.071
AND, one buffer more on DQS                   0.175/0.189   0.022/0.281  0.022
AND, one stage on DQ, two buffers more on DQS 0.175/0.182   0.116/0.183  0.102
============================================= ============= ============ ===========

The enables leave through ``a & ~scan_mode``, which synthesis built as a NOR
with an inverted input. Its slow rising edge also slowed the port buffer behind
it, and put the enables 0.3 ns behind the data. An AND with the select
inverted is the same function with an inverter's edge at its output. The
window's limits are asymmetric (the data may trail the strobe by 0.18 ns and
lead it by 0.35 ns), so the data is centred by one buffer more on the strobe.
The last row is what ``flow/lane_place.tcl`` builds: every output through one
stage and a ``buf_4``, and DQS through one buffer more.

At the clock tree stage, with placement parasitics::

    LANE 0 slow window setup 0.122 hold 0.123     fast 0.157 0.252
    LANE 1 slow window setup 0.129 hold 0.111     fast 0.160 0.248
    LANE 2 slow window setup 0.110 hold 0.126     fast 0.152 0.254
    LANE 3 slow window setup 0.141 hold 0.089     fast 0.164 0.241
    LANE 4 slow window setup 0.138 hold 0.099     fast 0.163 0.244

Requestor port paths
--------------------

Run 8's worst setup path entered at ``core1_req_addr[6]`` and crossed the
Q0/Q1 row to a gate next to the queue. Three ways to hold port logic in the
north band were tried on run 8's placement:

- A placement region for all 9,157 port cells: the global placer diverged
  (``GPL-0307``), after counting the region's utilization as -12.4%.
- The same region created after global placement, for the detailed placer
  only: it treated the region as a fence and moved all 3,031 other cells out
  of the band.
- Moving the 1,402 port cells that lay south of the band into it: HPWL rose
  6% at legalization, and global routing needed 30 extra iterations and then
  took the non-default rule off north tap nets. That run was stopped.

Only 63 of those 1,402 cells lie between a requestor pin and its first or
last register. ``flow/port_band.tcl`` moves just those back above the row
(62 in this run, 1% HPWL). The rest of the port logic feeds the queue and
stays near it, behind the port registers.

Figures
-------

Placement held 47,441 instances. At the clock tree stage, with placement
parasitics and sign-off's constraints, the worst setup slack is +0.11 ns at
the slow corner (run 8 at the same stage: -0.23 with the lanes), and the worst
hold slack +0.08 ns. The worst requestor input has 0.28 ns of setup slack and
0.10 ns of hold slack. Global routing ended with no overflow after 27 extra
iterations (run 8: 11), and the flow's repair after it left one endpoint
inside the 0.2 ns setup margin.

Not done in this run: detailed routing, the ECO and sign-off. At global route
only the flow's own repair log was read. The hold repair at the clock tree
stage inserted 593 buffers (run 8: 234). Its worst endpoints were the read
SRAMs' data inputs throughout, and where the other buffers went was not
traced.
