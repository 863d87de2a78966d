Run 8: placed clock spine and isolated lane flops
=================================================

Run 7's fixes, from placement to GDS and the ECO: the placed ``clk_core``
spine with branches and taps (``flow/clock_spine.tcl``), and a buffer beside
each lane launch cell for every load other than its path to the pin::

    [INFO FLW-0941] lane outputs: 135 launch cells moved beside their pins
    [INFO FLW-0942] lane outputs: 40 other loads put behind a buffer
    [INFO FLW-0966] clk_core taps: 170 in 41 groups, 182 pad stages, with leaf 1.858 to 1.938 ns
    [INFO RSZ-0032] Inserted 234 hold buffers.          (553 in run 7)
    ECO: before
    worst slack max -0.39
    worst slack min 0.02
    [INFO RSZ-0032] Inserted 167 hold buffers.
    [INFO FLW-0960] ECO: 988 nets routed again
    [INFO ANT-0002] Found 12 net violations.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing of the base took 68 minutes with two rounds of antenna
repair, and ended with no violation, as did the ECO.

The first ``signoff run`` on the ECO's database stopped at the netlist::

    ERROR: Cannot add cell `\clk_core_branch_central' because a signal with the same name was already created

The spine script gave each new net its driver's name, which a Verilog netlist
cannot hold. ``flow/clock_spine.tcl`` now names them ``<driver>_net``. The
layout was not rebuilt for this: the 414 nets of run 8's ECO database whose
names equalled an instance's were renamed to ``<name>_net`` in a separate
OpenROAD session (``dbNet rename``), and the routed netlist, DEF and SPEF were
written again from it. Geometry and connectivity are unchanged. A rebuild from
the committed scripts gives the spine's nets these names at the clock tree
stage, and the tool's own clock nets names derived from them. The fixed
script was run once through the clock tree stage on a clean clone: no net
shares an instance's name, and the tree has the same 170 taps, 182 pad stages
and 234 hold buffers as run 8. Routing and sign-off of that rebuild were not
run.

Full ``signoff run`` on the renamed database (21 minutes on eight threads)::

    FAIL  electrical   slew/func/slow: 2 pins over; worst g_lane[1].u_lane.dq_out[0]$_DFFE_PN0P_/D 2.532 ns (at most 2.507)
                       capacitance/func/slow: 3 pins over; worst u_line/place18042/X 308.5 fF (at most 300)
    FAIL  slack        setup/func/slow: -0.1885 ns, core1_req_addr[6] to g_port[1].u_port/request_head[1]; 10 of 15702 endpoints miss, by 0.7589 ns in all
                       output_setup/func/slow: -0.30624 ns, g_lane[1].u_lane.dq_out[7] to dq_out[15]; 16 of 420 endpoints miss, by 1.889 ns in all
                       output_hold/func/slow: -0.30851 ns, g_lane[0].u_lane.dq_out[4] to dq_out[4]; 13 of 420 endpoints miss, by 3.051 ns in all
                       output_setup/func/typ: -0.076456 ns; output_hold/func/typ: -0.061187 ns
    PASS  clocks       46 of 46 items passed
    SIGNOFF FAIL kulan_ddrc (not signed off): 27 passed; failed: slack, electrical

Hold inside the block passes at every corner (worst +0.065 ns, fast), the lane
outputs pass at the fast corner, and the clock slew misses of run 7 are gone.
DRC, LVS, routing, antennas, grid, IR drop (0.105% on VDD), power (93.2 mW),
gate-level simulation, equivalence, crossings, coverage and mutants pass.

The project's reports on the ECO database, extracted parasitics::

    clk_core insertion  1.932 ns slow, 0.866 ns fast (at most 2.7; run 7: 2.811, 1.405)
    clk_core skew       0.374 ns slow, 0.138 ns fast (at most 0.6; run 7: 0.456, 0.314)
    dqs_in tree skew    at most 0.028 ns
    write launch spread 0.656, 0.690, 0.278, 0.233, 0.326 ns slow (lanes 0 to 4, at most 0.8);
                        0.096 to 0.278 ns fast
    capture slack       setup 1.532 ns, hold 1.794 ns at worst
    scan flush          all 14 chains pass at 25 MHz

======================================= ========= =========
figure                                  run 7     run 8
======================================= ========= =========
clk_core insertion, slow (ns)           2.811     1.932
clk_core skew, slow (ns)                0.456     0.374
worst lane launch spread, slow (ns)     1.277     0.690
setup WNS inside the block, slow (ns)   -0.302    -0.189
worst lane output check, slow (ns)      -1.331    -0.309
hold WNS, all corners, ports incl. (ns) +0.077    -0.309
checks passed                           26        27
======================================= ========= =========

Diagnosis of what is left:

- The worst setup path enters at ``core1_req_addr[6]``, passes a 0.6 ns hold
  delay cell that the repair put on the input, and an ``sg13g2_o21ai_1``
  that drives 134 fF across the Q SRAM row (1.99 ns slope, 1.57 ns delay).
- Sign-off reads the slow corner with 1.12 times the nominal capacitance of
  the extraction rules, and the ECO repairs on the nominal SPEF. The two slew
  misses (2.532 ns against 2.507) and three capacitance misses (308.5 fF
  against 300) are within that factor.
- The lane outputs are judged by the constraints' window of 0.4 ns at the
  pins, with 0.22 ns of setup and 0.05 ns of hold uncertainty, which leaves
  DQ 0.18 ns after and 0.35 ns before its strobe. Lanes 0 and 1 spread 0.66
  and 0.69 ns, inside the 0.8 ns target but outside that window. Their port
  arrivals fall in two groups about 0.4 ns apart (lane 1: ``dq_out[8]`` to
  ``[11]`` and ``dqs_out[1]`` at 2.78 to 2.81 ns, ``dq_out[12]`` to ``[14]``,
  ``dm_out[1]`` and ``dqs_oe[1]`` at 2.31 to 2.42 ns), which points at launch
  flops on two clock taps of different latency; the taps were not traced in
  this pass.

Next: each lane's launch flops on one tap of the spine, and an ECO round
that repairs on parasitics scaled to sign-off's slow corner and resizes the
weak drivers of long nets.
