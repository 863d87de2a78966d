Run 18: SRAM outputs buffered, strobe clones sized
==================================================

``make signoff`` on a clean clone of commit ``0b87c35``, with ``build/``
linked to an empty folder, from 03:50 to 05:08 UTC (77 minutes, part of it
beside run 19's first stages). The clone was not changed during the run.
Against run 17 only the ECO differs: a macro output over its capacitance
limit gets a ``sg13g2_buf_4`` beside its pin, and the clone in front of the
latest falling-edge sink of each strobe tree becomes ``inv_2``, kept only if
the tree's skew falls. The stages before the ECO printed what run 17's
printed (255 lane cells fixed, the farthest 11.6 um from its place; a
balance target of 2.403 ns; 36 pad stages removed and 7 added), and the
ECO's first round read the same misses as run 17's (40 setup, 1 hold,
21 slew, 7 capacitance, 5 fanout). The databases themselves differ between
clones at different paths (run 14), so they were not compared.

The ECO's first round buffered the two SRAM outputs and made 48 swaps
(strobe skew in its timing: lane 2 0.046 to 0.026, lane 3 0.037 to 0.024,
lane 4 0.019 to 0.014 ns), the second 19 more, and the third found nothing
to repair. These rounds are those of the ECO trial on run 17's build.

Sign-off::

    PASS  design       14 of 14 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       46 of 46 items passed
    ...
    SIGNOFF PASS kulan_ddrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lines shortened; the clone lies outside the project's folder, so lock had
nothing to compare there.) Setup +0.132 ns (``dq_oe[2]``, slow), hold
+0.101 ns in ``func`` (``dm_out[0]``, slow) and +0.063 ns in ``shift``
(fast, ``dq_in[29]``), capacitance at most 54.75 fF (limit 64), power
47.90 mW (clock network 27.78, flops 14.24, logic 1.99, SRAMs 3.90),
50,000 cells routed. The clock and lane reports, the scan flush of all 14
chains, the reset check and their fault cases passed, and the whole target
ended without error.

Lanes, worst over the five lanes (ns):

============================ ========== ========== ========== ==========
figure                       run 12     run 18     run 12     run 18
                             slow       slow       fast       fast
============================ ========== ========== ========== ==========
launch spread                0.211      0.184      0.086      0.078
window setup slack           0.097      0.132      0.156      0.164
window hold slack            0.074      0.101      0.237      0.245
capture setup slack          1.481      1.519      1.833      1.845
capture hold slack           1.778      1.783      1.981      1.986
strobe tree skew             0.030      0.031      0.022      0.021
============================ ========== ========== ========== ==========

At the typical corner every lane figure is better than run 12's too. The
strobe tree skew of lane 2 at the slow corner is 1 ps above release 1.1's:
the ECO's second round stopped in that tree at a latest sink whose clone the
first round had already made ``inv_2``. Run 19 takes the step one size
further.
