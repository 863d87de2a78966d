Release 1.1
===========

Release 1.1 of kulan_ddrc is the layout of run 12, built by one ``make
signoff`` from a clean checkout of commit ``6dc53ef`` and judged by the
``signoff`` command in ``func`` and ``shift`` at the slow, typical and fast
corners. The verdict is SIGNOFF PASS, with nothing on the pending list. It
replaces release 1.0 (run 10), which missed setup and slew at the slow
corner; the RTL and the flow up to the routed base layout are unchanged, and
only the ECO differs ("Run 11: ECO rounds on extracted parasitics").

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

Run 12 passed 29 checks: lock, design, size, structure, coverage, grid,
crossings, bench, placement, macros, equivalence, parasitics, antennas,
corners, electrical, slack, routing, power, exceptions, clocks, constraints,
SDC, IR drop, gate-level simulation, RTL, LVS, mutants, DRC and goals. The
checks frozen, rebuilt, levels and faults had nothing to judge, and record
wrote its figures to ``runs/signoff.csv``. The project's own checks on the
same database passed: the clock report, the lane report at three corners,
the scan flush of all 14 chains at 25 MHz and the reset check, each also
failing on its fault case. ``signoff run --release`` on the same build,
run afterwards, passed 30 checks, its record equal to ``runs/signoff.csv``.
The figures are in the README and in the run 12 record.

Open items
----------

Nothing that sign-off judges is open. These remain outside it:

============================== ==============================================
item                           state (run 12)
============================== ==============================================
timing models                  input slacks up to 0.20 ns more optimistic,
                               lane windows up to 0.17 ns more pessimistic
                               than sign-off's (negative at the slow corner
                               in the models); take both from sign-off's
                               tables in the integration notes
DRC                            the kit's extra rules and density not run;
                               SRAMs are black boxes in DRC and LVS
chip top                       the views have not been used at a top
============================== ==============================================
