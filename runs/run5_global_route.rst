Run 5: clock tree and global route, LOOKAHEAD 1
===============================================

The placed design of run 4 through the stock clock tree, timing repair after
the tree (with the constraints read again, so that port budgets follow the
clock) and global route with repair. This is the flow's own timing, without
the forwarded clocks, at the slow corner.

Global route has no overflow on any layer, so the crossings of the macro rows
fit their channels and the east column (DR-7)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          192609         90561           47.02%             0 /  0 /  0
    Metal3          347394        156605           45.08%             0 /  0 /  0
    Metal4          480024         75668           15.76%             0 /  0 /  0
    Metal5          554614        111806           20.16%             0 /  0 /  0
    Total          1574641        434640           27.60%             0 /  0 /  0

Setup and hold are met after repair, but the stock tree is far from the
clock limits, as in run 1::

    globalroute__timing__setup__ws 0.00393019
    globalroute__timing__hold__ws 0.0300335
    globalroute__clock__skew__setup 1.03147
    globalroute__design__instance__count__stdcell 50348

The skew of 1.03 ns is against a limit of 0.6 ns, and it is what the placed
spine of the specification is meant to fix. The 2,658 instances added since
placement are the tree and the hold buffers. Detailed routing was not
started, since the tree will change.
