Run 7: lane cells at their pins, repair margins and the routed ECO
===================================================================

Run 6's fixes, from synthesis to GDS: the lane launch cells moved beside their
pins after global placement, 30% capacitance and slew margins, setup and hold
margins of 0.2 and 0.1 ns, the strobe tree roots split to the fanout limit, and
then the new ECO stage (``make eco``) on the routed database, timed on its
extracted parasitics. Full ``signoff run`` on the ECO's database::

    [INFO FLW-0941] lane outputs: 135 launch cells moved beside their pins
    [INFO FLW-0950] clock nets split to the fanout limit: 3
    ECO: before
    worst slack max -0.18
    worst slack min -0.17
    [INFO RSZ-0038] Inserted 44 buffers in 93 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 190 hold buffers.
    [INFO FLW-0960] ECO: 1296 nets routed again
    [INFO ANT-0002] Found 18 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.

    FAIL  electrical   slew/func/slow: 4 pins over; worst g_lane[1].u_lane.dq_out[2]$_DFFE_PN0P_/D 2.676 ns (at most 2.507)
    FAIL  slack        setup/func/slow: -0.30249 ns, g_port[3].u_port/u_pending.count[0] to u_line/merge_word[44]; 13 of 15703 endpoints
                       output_setup/func/slow: -1.3314 ns, g_lane[0].u_lane.dq_out[4] to dq_out[4]; 51 of 420 endpoints
                       output_setup/func/typ: -0.67581 ns; output_setup/func/fast: -0.30105 ns
    FAIL  clocks       slew/func/typ: 257.7 ps (at most 150), u_encode.lane_pair[15] clock pin; 5 of 7649 pins over
    SIGNOFF FAIL kulan_ddrc (not signed off): 26 passed; failed: slack, clocks, electrical, record

Hold now passes at every corner (worst +0.077 ns), and so do structure and
crossings. DRC, LVS, routing and antennas stay clean after the ECO. Detailed
routing of the base took 39 minutes, and the ECO 36 minutes with two rounds of
antenna repair.

Diagnosis:

- The lane flops now sit at their pins, but every DQ flop's output also feeds
  its enable feedback gate, which the placer left beside the write data in the
  line band. ``g_lane[0].u_lane.dq_out[4]`` drove 227 fF with
  ``sg13g2_sdfrbpq_1``: a 1.43 ns slope and 1.32 ns of clock-to-output, against
  0.32 ns for the strobe flop beside it. The four slew misses are the other
  way: ``g_lane[1].u_lane.dq_out[2]`` takes its data from an ``sg13g2_o21ai_1``
  at y = 257 um, 234 um above the flop.
- The stock tree reaches the far south-west lane flops through 19 buffer
  stages from the mid-east pin, by way of the die's centre. Insertion is 2.811 ns
  at the slow corner, over the 2.7 ns limit (2.646 ns in run 6, before the lane
  flops moved to the die's edge).
- The clock slew misses are flops hung directly on a level-8 net of the stock
  tree that spans 733 um (``clknet_8_2_0_clk_core_regs``).
- The last setup misses run from a port's pending count through a chain of
  ``sg13g2_buf_1`` select buffers into the write-data merge; the ECO's
  ``repair_timing`` left 8 of them.

Fixes for run 8: a buffer beside each lane launch cell takes every load other
than the path to the pin (``flow/lane_place.tcl``), and the placed
``clk_core`` spine of the specification replaces the stock upper tree
(``flow/clock_spine.tcl``), which the tool now only extends below 171 taps.

The project's reports on the ECO database::

    clk_core insertion  2.811 ns slow, 1.405 ns fast (at most 2.7)
    clk_core skew       0.456 ns slow, 0.314 ns fast (at most 0.6)
    write launch spread 1.277, 1.094, 0.921, 0.851, 0.439 ns slow (lanes 0 to 4, at most 0.8);
                        0.170 to 0.480 ns fast
    capture slack       setup 1.486 ns, hold 1.721 ns at worst
    scan flush          all 14 chains pass at 25 MHz
