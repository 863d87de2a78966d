Run 3: enqueue stage
====================

With the enqueue stage, synthesis gave 41,331 cells and placement 47,190
instances at 54.3% utilization. Placed timing at the slow corner came to WNS
-0.12 ns and TNS -0.53 ns, within the 5% of the period that this stage of the
work aims at. Eight endpoints fail, all in the line store's per-core FIFO of
finished read lines::

    u_line/g_line[0].u_lines.g_entry[1].value[11]$_DFFE_PN0P_/D   6.68   6.80   -0.12 (VIOLATED)
    u_line/g_line[0].u_lines.g_entry[2].value[11]$_DFFE_PN0P_/D   6.68   6.69   -0.01 (VIOLATED)
    u_queue.g_rank[2].u_sram/u_memory/A_DIN[7]                    7.69   7.64    0.05 (MET)

The early sign-off of the placed database passed lock, sdc, constrained and
exceptions. The floorplan check failed on one point it had not checked
before: the buffers that placement repair adds were on no supply net
(14,796 pins), because the flow runs ``global_connect`` only when it builds
the grid::

    MISS: place23358/VDD is not connected
    MISS: place23358/VSS is not connected
    FLOORPLAN FAIL (14796 misses)

Fix: ``global_connect`` after detailed placement (``flow/post_detail_place.tcl``),
run 4.
