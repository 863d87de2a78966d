Run 2: LOOKAHEAD 1
==================

With one head entry per queue, synthesis gave 40,199 cells and placement
46,116 instances, 11% fewer. Placed timing got worse, WNS -0.91 ns and TNS
-129.4 ns, in a group of 20 endpoints in the ports' pending-write FIFOs::

    Startpoint: g_port[2].u_port/request_head[27]$_DFFE_PN0P_
    Endpoint: g_port[1].u_port/u_pending.g_entry[4].value[2]$_DFFE_PN0P_
       1.69    3.14 v _18114_/Y (sg13g2_nand4_1)
       0.80    5.54 v _18248_/Y (sg13g2_nand2_1)
               7.58   data arrival time
              -0.91   slack (VIOLATED)

The path starts in one port, runs through the round-robin enqueue arbiter of
a rank in the central band, and comes back as another port's
``enqueue_ready``, which loads that port's pending-write FIFO. It crosses the
Q0/Q1 row twice in one cycle. A path of the same kind was already the worst
in run 1, at -0.26 ns. Why it grew here by 0.65 ns was not looked into, since
the fix removes the round trip either way.

Fix: a two-entry stage per core inside the queue manager, whose ready comes
from the stage's own flops, so the handshake crosses the row from flop to
flop and the arbiter works on local registers (run 3).
