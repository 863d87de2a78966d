Release 1.2
===========

Release 1.2 of kulan_ddrc is release 1.1's layout with new timing models.
The layout is that of run 12, built by one ``make signoff`` from a clean
checkout of commit ``6dc53ef`` and judged by the ``signoff`` command in
``func`` and ``shift`` at the slow, typical and fast corners, with the verdict
SIGNOFF PASS and nothing on the pending list. Release 1.2 changes no cell or
wire of it.

The models of release 1.1 read the requestor inputs up to 0.20 ns more
optimistic than sign-off, since write_timing_model leaves the block's derates
out. Each corner now has a late and an early model whose every arc is the
block's own worst path as sign-off times it, with its derates and its input
drivers. Against sign-off, every port check of the models is at most 9 ps
optimistic and mostly within a few picoseconds, and the views check now fails
any port check more than 10 ps optimistic ("Run 13: timing models at least as
pessimistic as sign-off"). The chip adds its own clock uncertainty and its
derates up to the block's pins, and sets the block's own cell derate to 1.0.
For the write lanes it sets the model arcs aside and works from the lane
table instead. "Integration notes", section Timing models, gives the details.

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
timing models, functional mode    ``kulan_ddrc_slow_late.lib`` and ``_early.lib``,
                                  and the same for ``typ`` and ``fast``
constraints                       ``kulan_ddrc_func.sdc``, ``kulan_ddrc_shift.sdc``
================================= =============================================

The views are described, and their read-back reported, in "Integration
notes", Hand-off views.

Make targets
------------

=================================== ================================================
target                              builds
=================================== ================================================
``make signoff``                    the layout from the sources to the ECO's GDS,
                                    ``signoff run`` (recording its figures in
                                    ``runs/signoff.csv``), the clock and lane
                                    reports, the scan flush, the reset check and
                                    their fault cases
``make views``                      the hand-off views of the built layout
``make views-check``                the read-back of the views against sign-off
``make views-check-model-fault``    the timing part on models with one input's
                                    setup arcs 50 ps short, which must fail
``make lane-table``                 the lane table of the integration notes
``make integration-figures``        the clock, port, model and power tables of
                                    the integration notes
``make ci``                         the checks of every commit
=================================== ================================================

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
item                           state (run 12 and its views)
============================== ==============================================
write lanes at the chip        the models cannot credit the clock path that
                               a lane's data and strobe share, so the chip
                               takes the windows from the lane table and
                               keeps its pin-to-pad paths within them
timing models                  hold for sign-off's input drivers
                               (``sg13g2_buf_4``) and clock slews only
DRC                            the kit's extra rules and density not run;
                               SRAMs are black boxes in DRC and LVS
chip top                       the views have not been used at a top
============================== ==============================================
