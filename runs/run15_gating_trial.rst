Run 15: clock gating judged at the clock tree stage
===================================================

``make cts`` on a clone with the gated RTL (``build/`` linked to a folder
of its own), three times as the tree structure changed, each judged with
the clock report at the slow and fast corners on ``4_cts.odb`` with
placement parasitics. No later stage was run. The RTL had 102 gates for the
first two trees and 101 for the third, whose RTL and scripts are those of
commit ``0aecf10``.

Synthesis of the third RTL gave 106 ``sg13g2_slgcp_1`` (the gates and the
five read gates), 7,649 flops as before, and 38,340 standard cells against
41,323, since the enable logic in front of exactly gated groups is gone. Utilization at the frozen
outline fell from 52.9% to 52.1%. The floorplan and scan checks, the scan
flush of all 14 chains and early sign-off passed on the placed database.

Trees
-----

The first tree had the gates on taps of their own and the spine's padding
with an estimate for each gate and its tree. The estimate was short by
about 0.45 ns: the tool put a level of buffers between a tap and its gates,
spread over up to 300 um, and a gate's own tree reached 0.45 to 0.9 ns. The
gated flops came at 2.8 to 3.0 ns and the rest at 2.25 to 2.4 ns, padded to
an estimate that the gates never met.

The second tree added ``flow/clock_balance.tcl``, which measures every sink
on the built trees and pads to one target, the latest group with all its
pads removed. It removed 14 pad stages, added 88 and put 87 buffers in front
of gates. The latest flop was then in ``lane_pair`` of ecc_encode, whose 80
flops sit at the five lanes behind a 0.9 ns tree.

The third tree left ``lane_pair`` ungated and gave each gate tap at most
eight gates, which removed the tool's level above them. The target fell to
2.415 ns, and the step removed 35 pad stages, added 10 and put 36 buffers in
front of gates.

==================== ============ ============ ============ ============
tree                 insertion,   skew, slow   insertion,   skew, fast
                     slow (ns)    (ns)         fast (ns)    (ns)
==================== ============ ============ ============ ============
release 1.1 (run 12) 1.936        0.336        0.864        0.114
first                3.034        0.788        1.533        0.481
second               2.758        0.303        1.408        0.274
third                2.543        0.188        1.322        0.274
limit                2.70         0.60         2.70         0.60
==================== ============ ============ ============ ============

On the third tree the earliest ``clk_core`` sink is a port output register
(``g_port[2].u_port/rd_data[29]``, 2.354 ns) and the latest a window entry
(2.543 ns) at the slow corner, and the clock report counts 7,196 sinks, the
flops behind the gates included. The flow's repair after the tree left 7
setup endpoints it could not mend and ended hold repair at +0.082 ns.

Power at the tree stage
-----------------------

Sign-off's power check needs a routed layout, so the power was estimated in
OpenSTA on ``4_cts.odb`` at the typical corner, with placement parasitics
and its default activity. Every cell behind a gate (4,790 flops and 1,489
tree buffers) takes 67.4 mW at full clock activity there. Scaled by the share
of cycles in which its gate opens, from an RTL simulation of the workload
run, they take 1.8 mW. The same method read release 1.1's tree at 97.4 mW
for the clock network and flops, against sign-off's 87.3 mW, and reads the
third tree at 46.8 mW before that scaling of 0.896, so about 42 mW. With
sign-off's 2.0 mW of logic and 3.9 mW of the SRAMs, the estimate is about
48 mW against the target of 60 mW. This is an estimate, by a script that is
not part of the project; run 16 gives sign-off's figure.

Not checked
-----------

Routing, the ECO and sign-off were not run on these trees. The pad stages
that the balance step keeps (about 420) are counted in the estimate at full
activity.
