Runs 22 and 23: release 2.2, register port ECO
==============================================

Run 22 is one ``make signoff`` in the project with ``build/`` linked to an
empty folder, started at 16:23 UTC on commit ``5df3f31``. It built release
2.1 from the sources again and signed it off: SIGNOFF PASS with 29 checks
passed, and every figure of ``runs/signoff.csv`` equal to run 21's. The
clock report, the lane report, the scan flush and the reset check passed
again, and each failed on its fault case. No later commit changes a file
that those stages read. The ECO stage (``make register-eco``) was written
while the flow ran and ran from commit ``2049d96``, the ECO part of
``scripts/signoff.sh`` with it. The ECO layout's sign-off failed on routing
and drc: three Metal2 spacing errors (M2.b, 0.21 um) between new wires and
held nets, at (1843.14, 685.20), (1814.46, 602.05) and (2049.12, 708.75).

Each of the three held nets had a min-area patch on Metal2 there. The
scratch copy turns every held net's wire into special wiring, shape by
shape, and the wire path iterator that it used leaves out a wire's patches
(its RECT codes), so the router never saw them. From commit ``b9ba566`` the
patches are decoded from each wire and held, copied and compared like every
other shape. Run 23 is the ECO part of ``scripts/signoff.sh`` run again on
run 22's build with that fix: ``make register-eco`` remade the ECO layout
(the scratch route ended with no violation, in about five minutes on eight
threads), and the ECO's sign-off gave SIGNOFF PASS with 30 checks passed,
frozen and goals among them. Its clock and lane reports, the scan flush, the
reset check on the patched RTL, the wiring comparison and the figure
comparison passed, and the last two failed on their fault cases. Afterwards
``signoff run --release`` of the ECO configuration on the same build, in the
project, passed 31 checks, lock and record among them.

.. image:: register_eco.png

The picture shows the register port with only the changed nets' wires: the
flop cluster on the left, the NOR2 by the ECC address clock gate in the
middle, and the mux by ``read_data[3]`` on the right.

Spares used
-----------

====================== ============== ================ ==============================
spare                  kind           at (um)          function
====================== ============== ================ ==============================
``spare_105_flop_0``   ``sdfrbpq_1``  1835.04 706.86   ``ecc_address_held``
``spare_105_o21ai_0``  ``o21ai_1``    1838.40 703.08   ``~(~clear & (valid | held))``
``spare_105_inv_0``    ``inv_1``      1845.12 699.30   next state of the flag
``spare_100_nor2_1``   ``nor2_1``     2000.64 627.48   ECC address clock gate enable
``spare_108_mux2_0``   ``mux2_1``     2069.76 703.08   read value bit 3
====================== ============== ================ ==============================

Each spare is 13 to 32 um from the cell that it joins (the parity sticky
flop, the clock gate, ``read_data[3]``). The flop is on the parity sticky
flop's leaf ``clknet_3_4_0_clk_core_tap_row2_35_87_net`` (now seven sinks),
its reset on ``net19239`` and its scan enable on ``net22065``, and in chain 2
between the parity sticky flop and the hold delay cell ahead of
``u_scheduler/grant_row[9]``, which is now 899 flops long.

Nets and masks
--------------

19 nets changed: five new ones, eight functional nets that gained or lost a
pin (``error_address_valid``, ``~clear`` as ``u_register/net17623``, the
STATUS decode ``u_register/_0432_``, the old read value bit 3
``u_register/_0256_``, the parity sticky flop's Q, the clock leaf, the reset
and scan enable nets), and six tie nets of the three clusters that lost
inputs. ``make register-eco-wiring`` found the 73,665 supply shapes and the
wires of the other 51,361 nets unchanged. From its listing:

.. code-block:: text

   CHANGED eco_ecc_address_held      0 shapes before   37 after,    0 removed   37 added  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   CHANGED error_address_valid      23 shapes before   32 after,   18 removed   27 added  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   CHANGED u_register/_0432_        24 shapes before   40 after,   21 removed   37 added  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   MASKS Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   ECO COMPARE PASS

The change needs new masks for Metal1 to Metal5 and Via1 to Via4.
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged (frozen check) and
so are the base layers. Metal1 and Via1 cannot be avoided, because every
connection to a cell pin lands on Metal1 through Via1. The router was given
Metal2 to Metal5 as in the flow, and it took Metal5 for the new flag's net
and the two rerouted nets above; routing the ECO on Metal2 to Metal4 alone
was not tried, and would still have changed Metal5, because the old wires of
``error_address_valid``, the STATUS decode and the parity sticky flop's Q
that it removes lie partly on Metal5.

Against release 2.1
-------------------

=============================== ============ ============
figure                          run 22 (2.1) run 23 (2.2)
=============================== ============ ============
power, workload run (mW)        47.906       47.906
setup slack, slow (ns)          +0.107       +0.107
hold slack, func fast (ns)      +0.090       +0.090
hold slack, shift fast (ns)     +0.061       +0.061
clk_core insertion, slow (ns)   2.448        2.448
clk_core skew, slow (ns)        0.348        0.347
clk_core insertion, fast (ns)   1.105        1.105
clk_core skew, fast (ns)        0.138        0.138
clock slew (ps)                 76.8         76.8
wire length (m)                 3.2936       3.2946
vias                            379,107      379,148
cells placed                    54,520       54,520
=============================== ============ ============

``make register-eco-compare`` compared the 45 lane figures and the 10 strobe
tree skews of the two layouts' reports: every one is equal to the
picosecond.

Worst setup slack at the slow corner and hold slack at the fast corner, in
ns, over the pins of each changed net, in ``func`` on the layout's own
extraction (``make eco-timing``). The scan enable net and the tie nets carry
no timed path in ``func`` and are left out.

============================================ ========= ========= ========= =========
net                                          setup 2.1 setup 2.2 hold 2.1  hold 2.2
============================================ ========= ========= ========= =========
``clknet_3_4_0_clk_core_tap_row2_35_87_net`` 3.370     3.363     0.169     0.170
``eco_ecc_address_held``                     new       4.385     new       0.306
``eco_ecc_address_load``                     new       2.678     new       0.441
``eco_held_next``                            new       3.158     new       0.329
``eco_held_or``                              new       2.678     new       0.329
``eco_read_value_3``                         new       2.919     new       0.278
``error_address_valid``                      5.659     4.671     0.126     0.126
``net19239``                                 3.762     3.714     0.949     0.965
``u_register/_0256_``                        3.204     2.919     0.194     0.278
``u_register/_0432_``                        4.177     3.977     0.467     0.413
``u_register/net17623``                      3.588     2.678     0.696     0.756
``u_register/parity_sticky``                 5.347     5.510     0.252     0.232
============================================ ========= ========= ========= =========

The new logic costs up to 0.91 ns of setup on ``~clear`` and 0.99 ns on the
ECC address strobe, and leaves every touched path more than 2.6 ns clear.

Left unchecked
--------------

- Run 22 was not one clean ``make signoff`` for the ECO: the ECO layout that
  is signed off is run 23's, made by the ECO stages alone on run 22's build.
  A clean ``make signoff`` of the final commit in one piece was not run.
- The mutant draw of the patched RTL differs from release 2.1's, and one
  mutant of the full draw survives: ``read_control.v:138``, ``u_read.pair``
  never reset, which release 1.1's draw also left. The locked testbench
  cannot be changed for it.
- The views of release 2.1 were not built again beside release 2.2's, so
  which view files differ between the two was not compared file by file.
