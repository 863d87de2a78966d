Runs
====

Each run that decided something, with its record. Timing is at the slow
corner with 5% derates and 220 ps of setup uncertainty; before the clock tree
it uses ideal clocks. Hold before the tree is before hold repair. From run 6 on,
timing is ``signoff run``'s on extracted parasitics, over all endpoints of the
functional mode, ports included, and hold is the worst over both corners. Area
is the core. Overflow and DRC are blank where the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - core (mm2)
     - cells placed
   * - :doc:`run1_first_placement`
     - LOOKAHEAD 2
     - global route
     - -0.139
     - -0.627
     - 0.031
     - 0
     -
     - 3.12
     - 52,033
   * - :doc:`run2_lookahead_one`
     - LOOKAHEAD 1
     - placement
     - -0.913
     - -129.4
     - -0.567
     -
     -
     - not kept
     - 46,116
   * - :doc:`run3_enqueue_stage`
     - enqueue stage
     - placement
     - -0.119
     - -0.526
     - -0.523
     -
     -
     - 2.95
     - 47,190
   * - :doc:`run4_supply_connect`
     - same as run 3
     - placement
     - -0.119
     - -0.526
     - -0.523
     -
     -
     - 2.95
     - 47,190
   * - :doc:`run5_global_route`
     - same as run 3
     - global route
     - 0.004
     - 0
     - 0.030
     - 0
     -
     - 2.95
     - 50,348
   * - :doc:`run6_first_route`
     - same as run 3
     - GDS, sign-off
     - -1.517
     - not kept
     - -0.170
     - 0
     - 0
     - 2.95
     - 50,348 at global route
   * - :doc:`run7_lane_cells_eco`
     - same as run 3
     - ECO, GDS, sign-off
     - -1.331
     - -29.43
     - 0.077
     - 0
     - 0
     - 2.95
     - 51,276 routed
   * - :doc:`run8_clock_spine`
     - same as run 3
     - ECO, GDS, sign-off
     - -0.306
     - -2.648
     - -0.309
     - 0
     - 0
     - 2.95
     - 51,544 routed
   * - :doc:`run9_lane_units`
     - same as run 3
     - global route
     - 0.11 at the clock tree stage
     - 0
     - 0.08
     - 0
     -
     - 2.95
     - 47,441
   * - :doc:`run10_closing`
     - elaboration stop (R3-6), netlist as run 3
     - ECO, GDS, sign-off
     - -0.119
     - -0.280
     - 0.069
     - 0
     - 0
     - 2.95
     - 51,594 routed
   * - :doc:`run11_eco_rounds`
     - as run 10
     - ECO in three rounds, GDS, sign-off
     - +0.097
     - 0
     - 0.074
     - 0
     - 0
     - 2.95
     - 51,678 routed
   * - :doc:`run12_signoff_pass`
     - as run 10
     - SIGNOFF PASS, the closing run
     - +0.097
     - 0
     - 0.074
     - 0
     - 0
     - 2.95
     - 51,678 routed
   * - :doc:`run13_timing_models`
     - as run 10
     - views and their check on run 12's build
     - +0.097
     - 0
     - 0.074
     - 0
     - 0
     - 2.95
     - 51,678 routed
   * - :doc:`run14_repeat_build`
     - as run 10
     - placement, from two clones
     -
     -
     -
     -
     -
     - 2.95
     - equal in both
   * - :doc:`run15_gating_trial`
     - clock gating, commit ``0aecf10``
     - clock tree, three trees
     -
     -
     -
     -
     -
     - 2.95
     - 38,340 synthesized
   * - :doc:`run16_gating_signoff`
     - clock gating, commit ``0aecf10``
     - SIGNOFF PASS at 48.04 mW
     - +0.122
     - 0
     - 0.049
     - 0
     - 0
     - 2.95
     - 49,916 routed
   * - :doc:`run17_lane_placement`
     - clock gating, commit ``ef18f76``
     - SIGNOFF FAIL: two SRAM outputs over their capacitance limit
     - +0.129
     - 0
     - 0.099
     - 0
     - 0
     - 2.95
     - 49,992 routed
   * - :doc:`run18_macro_outputs`
     - clock gating, commit ``0b87c35``
     - SIGNOFF PASS; strobe skew 0.031 ns
     - +0.132
     - 0
     - 0.097
     - 0
     - 0
     - 2.95
     - 50,000 routed
   * - :doc:`run19_strobe_skew`
     - clock gating, commit ``c86467d``
     - SIGNOFF PASS at 47.91 mW, release 2.0
     - +0.132
     - 0
     - 0.097
     - 0
     - 0
     - 2.95
     - 50,000 routed
   * - :doc:`run21_spare_cells`
     - spare cells, commit ``a4f2177``
     - SIGNOFF PASS at 47.91 mW, release 2.1; read capture 16 to 87 ps below release 2.0
     - +0.107
     - 0
     - 0.061
     - 0
     - 0
     - 2.95
     - 54,520 routed
   * - :doc:`run22_register_eco`
     - release 2.1 rebuilt, then the register port ECO (runs 22 and 23), commit ``b9ba566``
     - SIGNOFF PASS for release 2.1 (run 22) and release 2.2 (run 23), 19 nets rerouted, no cell changed
     - +0.107
     - 0
     - 0.061
     - 0
     - 0
     - 2.95
     - 54,520 routed
   * - :doc:`run24_rtl_defects`
     - four defects mended, release 2.2's register change in the RTL (runs 24 to 26), commit ``d4de184``
     - SIGNOFF PASS for release 2.3 (run 26); run 24 missed the clock insertion target, run 25 one SRAM output's capacitance
     - +0.128
     - 0
     - 0.064
     - 0
     - 0
     - 2.95
     - 54,744 placed
   * - :doc:`run27_write_hold`
     - the write hold claim samples the counters as the decision saw them, commit ``e8e642c``
     - SIGNOFF PASS for release 2.4, one build from an empty folder
     - +0.127
     - 0
     - 0.066
     - 0
     - 0
     - 2.95
     - 54,337 placed
