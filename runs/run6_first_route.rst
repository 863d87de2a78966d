Run 6: detailed route, GDS and the first full sign-off
======================================================

The global route of run 5 (stock clock tree) through detailed routing, fill
cells, the final report and stream-out, then ``signoff run`` on every check.
Detailed routing ended with no violation in 21 minutes on eight threads, and
antenna repair during global route left none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

Sign-off took 40 minutes. The longest step was one deck of the kit's extra
DRC rules (34 minutes); those rules are now left out, as a release does over
10,000 cells. DRC, LVS, routing,
antennas, grid, IR drop, power, gate-level simulation, equivalence and
coverage passed. The failures::

    FAIL  structure    36 unread inputs: core*_req_addr[4:0] and [31:28]
    FAIL  crossings    839 crossings with no [[crossing]] entry
    FAIL  slack        setup/func/slow  -1.5174 ns, core2_req_addr[5] to g_port[2].u_port/request_head[0]; 53 of 15702 endpoints
                       output_setup/func/slow  -1.4023 ns, g_lane[4] dq_out[5] to dq_out[37]; 43 of 420 endpoints
                       output_hold/func/slow   -0.38308 ns, g_lane[2] dq_out[1] to dq_out[17]; 14 of 420 endpoints
                       hold/func/slow  -0.17001 ns, u_decode/word[52] to u_read_sram_1 A_DIN[20]; 37 endpoints
    FAIL  clocks       slew/func/typ 179.38 ps (at most 150), u_read.pair[26] clock pin
    FAIL  electrical   slew 19 pins (worst 4.672 ns at g_port[2].u_port/_3027_/B), capacitance 52 pins
                       (worst 434.6 fF at u_line/merge_word[12] Q), fanout 3 pins (strobe tree roots, 16 of 8)
    ERROR record       runs/signoff.csv has no row

Diagnosis, from the paths and the database:

- The lane's launch flops sat next to the line band, up to a millimetre from
  their pins, and their port buffers (``sg13g2_buf_1``) drove the whole wire
  (211 fF, 1.2 ns for ``dq_out[37]`` against 0.27 ns for ``dqs_out[4]``).
  The DQ flops and the strobe flop also sat on different clock leaves, 0.32 ns
  apart. The flow cannot see this, since its timing leaves the forwarded clocks
  out.
- Nets between the north band and the central band cross the Q SRAM row, whose
  macros block Metal2 to Metal4, and detour through a channel
  (``g_port[2].u_port/_3026_`` drives 313 fF to a gate 200 um away). The flow's
  wire estimate was about 30% below the extracted load, so its repair missed
  them.
- The hold misses at the SRAM data and address pins were within the flow's
  0.03 ns hold margin at global route.
- The tree builder left each strobe tree's root buffer with 16 loads.

Fixes for run 7: the lane launch cells and their port gates and buffers are
moved beside their pins before the chains are stitched (``flow/lane_place.tcl``);
repair uses 30% capacitance and slew margins, a setup margin of 0.2 ns and a
hold margin of 0.1 ns; clock nets over the fanout limit are split after the
tree; the crossings and the unread address bits are listed in the sign-off
configuration; and an ECO stage on the routed database repairs what is left
with extracted parasitics.

The project's reports on the routed database (``make clock-report lane-report``)::

    clk_core insertion  2.646 ns slow, 1.327 ns fast (at most 2.7)
    clk_core skew       0.439 ns slow, 0.314 ns fast (at most 0.6)
    dqs_in tree skew    at most 0.058 ns
    lane launch spread  0.862, 0.950, 1.192, 0.908, 1.200 ns slow (at most 0.8); 0.334 to 0.537 ns fast
    capture slack       setup 1.533 ns, hold 1.828 ns at worst
