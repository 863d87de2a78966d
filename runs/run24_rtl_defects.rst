Runs 24 to 26: release 2.3, four RTL defects mended
===================================================

Release 2.3 takes release 2.2's register port change into the RTL and
mends four defects of release 2.2 (review rows R6-1 to R6-4). Each mend has
a test in the testbench patch, and each test fails with its defect put back
into a copy of the RTL (``make bench-defects-fault``). Against the patched
testbench the RTL passes all twelve runs, with 100% of lines and 98.5% of
branches covered and 30 of 30 mutants caught (19 of 20 in control logic);
the survivor is ``line_store.v:404``, the credit mutant of earlier releases.
The layout was built three times, in the project with ``build/`` linked to
an empty folder.

Run 24: the first layout
------------------------

Run 24 is ``make eco`` on commit ``020b4aa`` from 04:22 to 05:44 UTC. The
new netlist placed 283 spare clusters (285 in release 2.1), since the
global placement changed where the logic lies, and the floorplan check
follows. A sign-off of the final database passed every check but the record,
whose power (49.99 mW against 47.91) and excepted endpoint count (1,658
against 1,654) had moved. The clock report, on the extraction scaled as
sign-off reads it, read a ``clk_core`` insertion of 2.710 ns at the slow
corner, over the 2.7 ns target.

The balance step had set its target at 2.600 ns, against 2.403 to 2.415 in
releases 2.0 to 2.2. The target is the latest part of the tree with its
pad stages removed, and here that was the clock gate of port 0's output
queue: 210 flops over 300 um at the far west of the north branch, under the
tree builder's two buffers below its tap. Every other group was padded to
it. Moving that gate's clock pin onto the tap's own net took the target to
2.492 ns at the clock tree stage, and the next two moves to 2.404 ns.

Run 25: the clock fix
---------------------

Commit ``c48c33b`` moves the gate that sets the target onto its tap, and
the moves stop once one gains less than 10 ps. Run 25 is ``make eco`` from
the clock tree stage on run 24's placement, from 05:45 to 07:10. The step
moved four gates (2.600, 2.492, 2.468, 2.404 and 2.407 ns). On the routed
base layout the clock report read 2.514 ns of insertion at slow.

Its sign-off (commit ``38ea734``) failed on one pin: ``B_DOUT[12]`` of the
rank 3 queue SRAM at 64.33 fF against a limit of 64 fF, at the slow corner
in both modes. The net reads 64.0 fF for a falling and 64.33 fF for a rising
load, with the platform's extraction rules and with the kit's alike. Sign-off
takes the larger, and the timer of the ECO rounds did not report the pin, so
no round buffered it. A fourth round on sign-off's extraction also found
nothing to repair. The run was stopped once sign-off had reported the miss,
before its last checks and the project's reports.

Run 26: the last ECO stage
--------------------------

Commit ``d4de184`` ends the ECO with a stage of its own on the third
round's result: sign-off's extraction, then a ``buf_4`` beside every macro
output whose load reaches 97% of its limit, and only those nets routed
again. Run 26 is that stage on run 25's third round, whose result was copied
to ``eco_3.odb``, the name that the committed rule gives it, from 07:49 UTC;
then ``make signoff`` on commit ``d4de184`` from 08:02 to 08:22 UTC:

::

    [INFO FLW-0973] ECO: 1 macro outputs at 97% of their 64.0 fF limit or more, the worst 64.33 fF
    [INFO FLW-0976] ECO: u_queue.g_rank[3].read_data[12], 64.33 fF, buffered at the pin
    [INFO FLW-0960] ECO: 2 nets routed again

The routed nets had no violation. Sign-off gave SIGNOFF PASS with 29
checks passed (frozen, rebuilt, levels and faults not applicable, record
written). The clock report, the lane report at three corners, the scan
flush of all 14 chains and the reset check passed, each failed on its fault
case, and the whole target ended without error. Afterwards ``signoff run
--release`` on the same build, in the project, passed 30 checks, lock and
record among them.

.. image:: placement.png

Against release 2.2
-------------------

=============================== ============ ============ ============
figure                          run 23 (2.2) run 24       run 26 (2.3)
=============================== ============ ============ ============
power, workload run (mW)        47.91        49.99        48.59
setup slack, slow (ns)          +0.107       +0.082       +0.128
hold slack, every mode (ns)     +0.061       +0.066       +0.064
clk_core insertion, slow (ns)   2.448 (nom.) 2.710        2.518
clk_core insertion, fast (ns)   1.105 (nom.) 1.186        1.101
clk_core skew, slow (ns)        0.347 (nom.) 0.397        0.402
strobe tree skew, slow (ns)     0.029 (nom.) 0.041        0.035
strobe tree skew, fast (ns)     0.023 (nom.) 0.023        0.027
window setup, slow (ns)         0.141        not run      0.131
window hold, slow (ns)          0.098        not run      0.095
capture setup, slow (ns)        1.469        not run      1.501
capture hold, slow (ns)         1.696        not run      1.713
placed cells                    54,520       not read     54,744
=============================== ============ ============ ============

Run 23's clock figures were read on nominal parasitics ("nom."), the others
on the extraction scaled as sign-off reads each corner, with the 5% derates
in both. Each lane figure is the worst over the five lanes. The clock
network took 28.49 mW of run 26's power, against 27.79 mW in release 2.2;
the cause of the rise was not traced.

Left unchecked
--------------

- Run 26 is not one build from an empty folder: its stages come from runs
  24 and 25 on earlier commits, whose changes after them touch no input of
  those stages. A clean build of ``d4de184`` was not run.
- Run 24's lane report and run 25's lane, scan and reset reports were not run; run 24's sign-off
  was a whole run on a copy of its database, without a record.
- The strobe trees of release 1.1 and 2.2 were not measured on the scaled
  extraction, so run 26's 0.035 and 0.027 ns were not compared with them on
  the same parasitics.
- The last ECO stage looks at macro outputs only.

