Run 4: supply pins of repair buffers
====================================

Run 3 again with ``global_connect`` after detailed placement. Synthesis and
placement are unchanged (41,331 cells, 47,190 placed instances, WNS -0.12 ns,
TNS -0.53 ns), and the floorplan check now passes::

    Utilization 54.3% (cells 829248 um2, macros 770133 um2, core 2100.48 x 1402.38 um)
    Crossing Q0/Q1    351 nets,   324 with every pin west of the east column; channel 624 and east column 2268 Metal2/Metal4 tracks
    Scan: 7649 flops, 7649 on chains
    FLOORPLAN PASS

Hold figures of the placed design (-0.52 ns) are with ideal clocks and
before hold repair, which the flow does after the clock tree (run 5).
