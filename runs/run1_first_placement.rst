Run 1: first full placement, LOOKAHEAD 2
========================================

The full RTL with the planned look-ahead of two went through synthesis,
floorplan, placement, the stock clock tree and global route at 137.5 MHz,
with scan flops and 14 chains, five percent derates and 220 ps of setup
uncertainty at the slow corner.

Synthesis gave 45,874 cells and placement 52,033 instances, 8,178 of them
buffers, against the planned 31,000. Each step of LOOKAHEAD costs about
5,300 cells, because IHP has no flip-flop with an enable and every window bit
also needs a multiplexer.

Placed timing was close: WNS -0.26 ns, TNS -7.12 ns, with the worst path from
a queue window's refill index to a port's pending-write FIFO across the Q0/Q1
row. Global route had no overflow (Metal2 48%, Metal3 47%, Metal4 16%, Metal5
20% of capacity) and ended at WNS -0.139 ns after repair. The stock clock
tree missed its budget::

    cts__clock__skew__setup 0.952997
    cts__timing__hold__ws -2.45272
    globalroute__timing__setup__ws -0.13902
    globalroute__clock__skew__setup 1.04063

Decisions: LOOKAHEAD goes to 1, the value that brings the placed count
nearest 31,000 (run 2), and the clock needs the placed spine of the
specification rather than the stock tree (not built yet). Nothing was
checked for DRC, and the lane windows were not timed, since the flow's own
runs leave out the forwarded clocks.
