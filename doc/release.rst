Release 1.0
===========

Release 1.0 of kulan_ddrc is the layout of run 10, built by one ``make
signoff`` from a clean checkout of commit ``d59fec6`` and judged by the
``signoff`` command in ``func`` and ``shift`` at the slow, typical and fast
corners. Sign-off does not pass: the verdict is SIGNOFF FAIL with two misses
at the slow corner, listed below, which stand in ``signoff/pending``. The
block is released to chip integration with these items open.

Hand-off views
--------------

The chip receives the views of the final (ECO) layout. None of them is
committed; ``make views`` writes them into ``build/views/`` from the built
layout without running the flow again.

================================= =============================================
view                              file
================================= =============================================
layout                            ``kulan_ddrc.gds``
abstract                          ``kulan_ddrc.lef``
routed netlist                    ``kulan_ddrc.v``
parasitics, slow, typical, fast   ``kulan_ddrc_slow.spef``, ``_typ``, ``_fast``
timing models, functional mode    ``kulan_ddrc_slow.lib``, ``_typ``, ``_fast``
constraints                       ``kulan_ddrc_func.sdc``, ``kulan_ddrc_shift.sdc``
================================= =============================================

The views are described, and their read-back reported, in "Integration
notes", Hand-off views.

Make targets
------------

=============================== ================================================
target                          builds
=============================== ================================================
``make signoff``                the layout from the sources to the ECO's GDS,
                                ``signoff run`` (recording its figures in
                                ``runs/signoff.csv``), the clock and lane
                                reports, the scan flush, the reset check and
                                their fault cases
``make views``                  the hand-off views of the built layout
``make views-check``            the read-back of the views against sign-off
``make lane-table``             the lane table of the integration notes
``make integration-figures``    the clock, port and power tables of the
                                integration notes
``make ci``                     the checks of every commit
=============================== ================================================

Sign-off
--------

Run 10 passed 27 checks: lock, design, size, structure, coverage, grid,
crossings, bench, placement, macros, equivalence, parasitics, antennas,
corners, routing, power, exceptions, clocks, constraints, SDC, IR drop,
gate-level simulation, RTL, LVS, mutants, DRC and goals. Slack and
electrical failed. The project's own checks on the same database passed:
the clock report, the lane report at three corners, the scan flush of all
14 chains at 25 MHz and the reset check, each also failing on its fault
case. The figures are in the README and in the run 10 record.

Open items
----------

============================== ==============================================
item                           figure (run 10)
============================== ==============================================
setup, slow corner             -0.119 ns, 5 of 15,703 endpoints, from
                               ``g_port[0]``'s pending count to
                               ``u_line/merge_word``
slew, slow corner              3 pins: an SRAM data input, 0.752 ns
                               (limit 0.595), and a lane flop's data input,
                               2.577 ns (limit 2.507)
lane window at the slow corner met with 0.069 ns (hold) and 0.098 ns
                               (setup)
view read-back                 fast hold 0.040 ns in the views against
                               0.083 ns in sign-off, at the rank 3 queue
                               SRAM's data inputs; cause not traced
timing models                  input slacks up to 0.21 ns more optimistic,
                               lane windows up to 0.17 ns more pessimistic
                               than sign-off's
DRC                            the kit's extra rules and density not run;
                               SRAMs are black boxes in DRC and LVS
chip top                       the views have not been used at a top
============================== ==============================================
