# kulan-ddrc

kulan-ddrc is the DDR memory controller partition of a quad-core flight-control
processor, in IHP SG13G2 at 137.5 MHz. Four cores send 32-byte line requests
through valid/ready ports. The block queues them per core, rank and direction
in four two-port SRAMs, keeps per-core read and write order with order tags,
and runs close-page bursts on a x40 low-power DDR SDRAM with four ranks,
one burst every 20 core cycles. Every 32-bit beat carries a SEC-DED check byte
on a fifth lane, and each lane captures its read data on a gated strobe. The
block is one flat level, `kulan_ddrc`, with eight `RM_IHPSG13_2P_256x32_c2_bm_bist`
SRAMs.

![Placement of kulan_ddrc, run 23 (release 2.2): the eight SRAMs in four rows against the west edge, cells coloured by unit in the bands between them and in the east column, the clk_core spine and its taps, the clock gates as white dots, the five lane clock roots, and the spare clusters as crosses](runs/placement.png)

**Release 2.2, signed off.** Release 2.2 is release 2.1's layout with one
metal-only change: `ECC_ADDRESS` keeps the first uncorrectable line after
the core reset or the last `ERROR_CLEAR`, and the new `STATUS[3]` says that
it holds one ("Interface of kulan_ddrc", section Register port). The new
flag and its logic are five of release 2.1's spare cells, joined by metal:
no cell was added, removed, moved or resized, and only the 19 nets of the
change were routed again (`make register-eco`). Run 22, one `make signoff`
on an empty build folder, rebuilt release 2.1 with the same figures as run
21 and gave **SIGNOFF PASS** for it; its ECO layout failed on three Metal2
spacing errors, fixed in commit `b9ba566`, and run 23 made the ECO layout
again on that build. Its own sign-off configuration
(`signoff/kulan_ddrc_eco.toml`) gives **SIGNOFF PASS** in `func` and `shift`
at every corner, with the frozen check against release 2.1 passing, nothing
pending, and the same power (47.91 mW), slack, clock and lane figures as
release 2.1. Afterwards `signoff run --release` of that configuration on the
same build passed 31 checks, lock and record among them. The patched RTL and testbench are patches in `eco/`, applied to
a copy under `build/`, and the locked testbench still passes on release
2.1. The release note (`doc/release.rst`) and the run record
(`runs/run22_register_eco.rst`) give the spares, nets and masks.

![Release 2.2's change, run 23: the register port with only the changed nets' wires, the flag's flop cluster at the left, the clock gate's NOR2 in the middle and the read mux at the right](runs/register_eco.png)

Release 2.1 (runs 21 and 22, commit `a4f2177` and `5df3f31`) added 285
clusters of spare cells (4,560 cells, 56,364 um2) to the layout of release
2.0, so that a functional fix costs only metal and via masks. Its RTL,
testbench and constraints are those of release 2.0. The gated RTL ran in
lockstep with release 1.1's ungated RTL under all twelve testbench runs with
no mismatch (`make lockstep`, review row R4-10).

Release 2.0 (run 19, commit `c86467d`) gates the clock of 4,790 of the 7,180
`clk_core` flops through 101 clock gates, which took the power from 93.25 mW
to 47.91 mW.

Release 1.2, the ungated layout of run 12 with the timing models of run 13,
is rebuilt from commit `6dc53ef`, and its views from commit `6c2c81f`.

## Targets

Every figure below comes from run 21 (`runs/run21_spare_cells.rst`): one
`make signoff` from a clean checkout of commit `a4f2177`, which built the
layout from the sources, judged it with `signoff run` in `func` and
`shift` at the slow, typical and fast corners, and ran the project's reports
on the final database. Run 22 rebuilt it on commit `5df3f31` with every
recorded sign-off figure equal, and release 2.2 (run 23) has the same
figures at the precision shown here, except clk_core skew at slow (0.347 ns) and the mutants of its patched RTL (29 of 30, 19 of 20).
The views, their check, the lane table and the integration figures were
made from run 23's layout afterwards, without rebuilding it, by the scripts
of the commit that added them to the documents. Figures of release 1.1 (run 12) are given where the
release changed them.

| target | limit | measured (run 21; run 19 where marked) | source |
|---|---|---|---|
| power, typical corner, workload run | at most 60 mW | 47.91 mW: clock network 27.79, flops 14.24, logic 1.98, SRAMs 3.90 (release 1.1: 93.25 mW, of which 49.02, 38.35, 1.99, 3.90) | signoff |
| setup, slow corner, 5% OCV, 220 ps uncertainty | 137.5 MHz | met: +0.107 ns slow (release 2.0: +0.132), +0.162 ns typical, +0.167 ns fast | signoff |
| hold, every corner and mode, ports included | met | `func` +0.090 ns fast, +0.098 ns slow; `shift` +0.061 ns fast (release 2.0: +0.063) | signoff |
| write lanes against the 0.4 ns window at the pins | met | setup +0.141, hold +0.098 ns slow (release 2.0: +0.132, +0.101); +0.162, +0.194 typical; +0.167, +0.244 fast | signoff, lane report |
| write lane spread, every corner | at most 0.8 ns | 0.172 to 0.186 ns slow (release 2.0: 0.174 to 0.184), 0.108 to 0.115 ns typical, 0.074 to 0.078 ns fast | lane report |
| read capture (DQ valid 2.2 ns each side) | met at every corner | setup slack at least 1.469 ns slow (release 2.0: 1.519), hold at least 1.696 ns (1.783) | lane report |
| burst interval, all ranks loaded, each mix | at most 20 core cycles | 20 (reads, writes, mixed) | bench |
| read return, port ready | at most 11 core cycles | 7 (bypass), 10 through the read-line SRAM | bench |
| clk_core insertion delay, every flop and SRAM pin, behind the gates too | at most 2.7 ns | 2.448 ns slow, 1.105 ns fast (release 2.0: 2.454, 1.116) | clock report |
| clk_core skew, the same sinks | at most 0.6 ns | 0.348 ns slow, 0.138 ns fast | clock report |
| port registers against the mean clock arrival | 300 ps | 0.187 ns slow (clk_core) | signoff clocks |
| dqs_in tree skew | at most 0.5 ns | at most 0.029 ns slow (release 2.0: 0.023), 0.023 ns fast (release 2.0: 0.023) | clock report |
| command, address, CS, CKE | valid 10 ns each side of ck_out | met at every corner | signoff |
| requestor ports | 3.3 ns in and out | met (run 19: worst input 0.218 ns of setup slack at slow) | signoff |
| register port | 20 ns in and out | met | signoff |
| outline | die at most 3,022,100 um2 | 2120.64 x 1425.06 um (3,022,039 um2), frozen | signoff goals |
| utilization | 53% at the start | 52.1% at the floorplan (run 19), 55.6% placed with the spares, 60.3% routed | floorplan log, signoff |
| static IR drop | 3% per rail | 0.092% (1.10 mV), supplies on the TopMetal1 pins | signoff |
| slew, capacitance, fanout | Liberty limits | met (figures of run 19: worst slew 0.471 ns at an SRAM `A_DIN`, limit 0.595; capacitance 54.8 fF, limit 64; fanout 8, limit 8) | signoff |
| clock slew | 150 ps | 76.8 ps (release 2.0: 72.9) | signoff |
| DRC, LVS, antennas, routing | clean | clean (the kit's extra rules and density not run) | signoff |
| size | about 31,000 cells (estimate corrected in the specification) | 38,340 synthesized, 54,520 routed with 4,560 spare cells (release 2.0: 50,000) | signoff |
| coverage | 90% of lines and branches | 100% of lines, 98.5% of branches | signoff |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff |
| timing models against sign-off, every port check with an arc, three corners | at most 10 ps optimistic | none above sign-off over 5,382 port checks (release 1.1's models: 0.206 ns, run 13) | views check |

Lane windows and capture at each corner, from the lane report on run 21's
final database (the full table is in the integration notes):

| corner | launch spread (ns) | window setup slack (ns) | window hold slack (ns) | capture setup slack (ns) | capture hold slack (ns) |
|---|---|---|---|---|---|
| slow | 0.172 to 0.186 | 0.141 | 0.098 | 1.469 | 1.696 |
| typical | 0.108 to 0.115 | 0.162 | 0.194 | 1.701 | 1.856 |
| fast | 0.074 to 0.078 | 0.167 | 0.244 | 1.829 | 1.953 |

Each figure is the worst over the five lanes; the launch spread has the
designed quarter-cycle offset of DQS removed.

## What is closed and what is open

Closed:
- Specification (with the corrected cell estimate, the cells and area per
  unit and the clock gating section), interface description, review table,
  model description, integration notes and release note, all in `doc/`.
- Full RTL with `LOOKAHEAD` 1. **RTL freeze at commit `856115d`**; since
  then the stop at elaboration for `LOOKAHEAD` above 1 (R3-6), and the clock
  gates of release 2.0 (commit `0aecf10`), because the power report of
  release 1.1 put 87 of its 93 mW in the clock network and the flops. The
  gating section had a review of its own before the RTL (rows R4 of the
  review table).
- Self-checking testbench of twelve runs with a DRAM model, a reference model
  of per-core ordering and phase assertions, locked since release 1.2. It
  checks every REFRESH against the staggered schedule to the tCK, and covers
  a passed-over core on rank 3 and a register write abandoned by its reset.
  All runs pass on the gated RTL, also from random and all-ones start states
  and on the routed netlist (`signoff` gatesim). Coverage 100% of lines and
  98.5% of branches; mutants 30 of 30 and 19 of 20 in control (run 19, and
  CI).
- Murphi models (`make model`, outside CI): every run that the RTL's window
  of one needs passes, each weakened rule breaks its property, and the window
  of two with port stalls fails as required (R3-6).
- Stray strobe edges (R3-3, R3-4) are answered by requirements on the pad
  ring and board in the integration notes, "Read strobes".
- The flow from synthesis to GDS inside the frozen outline: designed
  floorplan and grid, scan replacement and 14 chains, requestor port paths
  held in the north band, the placed `clk_core` spine with the clock gates
  on taps of their own and a balance step on the built trees, each write
  lane built as one timing unit on its own clock root with its cells fixed
  on the free sites nearest its pins before legalization, detailed routing
  with no violation, antenna repair, and an ECO of up to four rounds, each
  repairing on the extraction of the layout before it, scaled as sign-off
  reads it (macro outputs over their capacitance limit buffered at the pin,
  the strobe trees' latest inverter clones sized up while the skew falls),
  and routing again only the nets that it changed. Each stage is
  saved and rerun only when the content of its inputs changes.
- Run 21 (release 2.1; run 19 for release 2.0), one `make signoff` from a
  clean checkout: **SIGNOFF PASS** and none pending, at 47.91 mW. The clock
  and lane reports, the scan flush of all 14 chains and the reset check pass
  on its database, and each fails on its fault case; the whole `make
  signoff` target ended without error.
  Afterwards `signoff run --release` on the same build, in the project,
  passed 30 checks, lock among them, with its record equal to
  `runs/signoff.csv`. Run 22 (commit `5df3f31`, empty build folder) gave
  release 2.1 again with every recorded figure equal.
- The write lanes against release 1.1 (rows R5 of the review table): run 16
  had left lane 2's cells where legalization pushed them (hold window 0.049
  ns, spread 0.239 ns at slow). With the cells fixed beside their pins (run
  17) and the ECO's two new steps (runs 18 and 19), every lane window,
  spread and read capture figure is better than release 1.1's at all three
  corners, and the strobe tree skew at the slow corner (runs 17 to 19).
- The gating was judged at the clock tree stage before routing (run 15):
  the first tree missed insertion and skew (3.034 and 0.788 ns at slow), and
  the balance step, gate taps of at most eight gates and an ungated
  `lane_pair` brought them to 2.543 and 0.188 ns, with the power estimated
  there at about 48 mW.
- Hand-off views of run 23, the release 2.2 layout (`make views`), read back
  by `make views-check`, which passes: the layout part, the netlist with its
  SPEF and the flat constraints of each corner equal to sign-off's worst
  slack in both modes, and no port check of the late and early models above
  sign-off's figure; both fault cases fail as they must. The integration
  notes say what the chip adds to the models, how it takes the write lanes
  from the lane table, and what it takes again for release 2.2. Lane table,
  spare list and the integration notes' clock, port, model and power tables
  generated from run 23 and its views.
- Release 1.2's timing models (run 13) and the repeat test of the build
  (run 14: two clones at different paths give the same netlist, placement
  and figures; their databases differ only in the stored paths of the RTL
  files). DR-7: global route with no overflow (`runs/congestion.png`) and the
  crossings per macro row (run 19).
- Release 2.1: 285 spare clusters placed by `flow/spare_cells.tcl` where
  the logic is, held by the floorplan check (kinds, ties, open outputs,
  fixed and kept, clear of the lane cones, distance), which fails on a
  removed cluster and on a floating input. The scan flush counts the spare
  flops apart, and the integration notes list every cluster.
- Release 2.2 (runs 22 and 23): the register port ECO on release 2.1's
  final database, from five spares, routed on a scratch copy with every
  other net held and spliced into the database, 19 nets changed. Its
  sign-off passes with the frozen check (base layers, pins, pin order,
  outline, ports, TopVia1 to TopMetal2) and its goals (no cell changed, at
  most 40 nets rerouted). `make register-eco-wiring` finds every supply
  shape and the other 51,361 nets' wires unchanged and fails on a removed
  supply shape; `make register-eco-compare` finds all 45 lane figures and 10
  strobe skews equal to release 2.1's and fails on the lane fault case. The
  scan flush passes through all 14 chains with the new flop, the reset
  check passes on the patched RTL, and CI runs the ECO configuration's
  lock, design, bench, coverage and mutants on the patched copy.
- R4-10: `make lockstep` runs release 1.1's ungated RTL beside the gated RTL
  under each of the twelve testbench runs and compares every output port in
  every cycle: no mismatch over 440,169 `clk_core` and 80,025 `clk_reg`
  cycles; its fault case (the configuration gate without `write_emrs`) fails
  with 43 mismatches.
- Own checks, each seen to fail on its fault case: reset check, elaboration
  stop, floorplan and frozen outline, scan flush, clock and lane reports,
  view read-back (layout and timing models) and integration figures.

Open (nothing is on the pending list):
- Release 2.0's target of strobe trees at least as good as release 1.1's
  is missed by 1 ps at the fast corner: the worst skew is 0.023 ns in
  releases 2.0 and 2.1 against release 1.1's 0.022 ns. The ECO's strobe
  step weighs the slow corner only (run 19 record).
- The write lanes meet their window with 0.098 ns (hold) and 0.141 ns
  (setup) at the slow corner, the least margin in the block; the chip's
  routing from these pins to the pads must stay matched within each lane.
- The read capture groups of lanes 0 and 1 lie 0.4 to 0.6 mm from their
  pins, placed by the global placer (R5-2); the plan had said they stay at
  their pins.
- Two review cases of the gating have no run: the edge of `scan_enable`
  against the gates' latches is left to a tester rule (R4-2), and the reset
  check does not see the latches' state (R4-1). No capture cycle is checked.
- Release 2.1's read capture slack is 16 to 87 ps lower than release 2.0's
  (worst: lane 0 hold 1.696 against 1.783 ns at slow), against the target of
  every lane figure within 10 ps. The cause was not traced beyond the capture
  groups of lanes 0 and 1, which sit away from their pins (run 21 record).
- Release 2.1's strobe tree skew at slow is 0.029 ns against release 2.0's
  0.023 ns, within the 10 ps allowed, and its setup slack fell from +0.132 to
  +0.107 ns.
- The spares' distance rule is checked on the placed design only, with
  1.1 um to spare for the tie-high cells (98.9 um against 100 um); logic in
  the macro channels is up to 140 um from a spare.
- Release 2.2's ECO layout is run 23's, made by the ECO stages on run 22's
  build after a fix; a clean `make signoff` of the final commit, which
  builds both releases in one piece, was not run. The change needs new
  Metal1 to Metal5 and Via1 to Via4 masks; routing it on fewer layers was not
  tried (run 22 record).
- The mutant draw of release 2.2's patched RTL leaves `read_control.v:138`
  (`u_read.pair` never reset) alive, as release 1.1's draw did; the locked
  testbench cannot take a test for it.
- The views of release 2.1 were not built again beside release 2.2's, so
  which view files the ECO changed was not checked file by file; the chip
  is told to take the netlist, SPEF, GDS and models again.
- The models cannot credit the clock path that a lane's data and strobe
  share, so they read these windows 0.192 to 0.218 ns lower, negative at the
  slow corner, and the chip sets those arcs aside for the lane table. The
  models hold for sign-off's input drivers (`sg13g2_buf_4`) and clock slews;
  their check arcs are single values.
- The database checksums still differ between clones at different paths
  (stored RTL paths, run 14); the fix, which changes the databases, was not
  taken into release 2.1.
- `make model` runs with a time-out of 300 s per run, and two runs took up to
  295 s on a loaded machine.
- The mutant that survives, which no test through the ports can tell from
  the design: `line_store.v:401` (a 2-bit credit that four missed decrements
  wrap back to its value; at line 365 in release 1.1, where
  `register_port.v:134` and `read_control.v:138` also survived).
- Not run: the kit's extra DRC rules (left out over 10,000 cells) and DRC
  density; the SRAMs are black boxes in DRC and LVS; the views have not been
  used at a chip top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kulan_ddrc.v` |
| `tb/` | testbench, DRAM model, reference model (locked) |
| `testbench/` | the tests added since the testbench was locked, as a patch that `make` applies to a copy, and its make targets |
| `eco/` | release 2.2's register port ECO: its patches and make targets, outside the build and CI (they run at commit `ed244b0`, with `flow/register_eco_*.tcl`, `scripts/eco_*` and `signoff/kulan_ddrc_eco.toml`) |
| `model/` | Murphi models of the ordering protocol and the issue pipeline |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan, port band, clock, lane, repair, ECO and view scripts |
| `scripts/` | floorplan check, clock and lane reports, lane and unit tables, view read-back, integration figures, scan flush, reset check, pictures, CI and sign-off steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, release note |
| `runs/` | run table, run records, sign-off record and the pictures |
| `tests/` | inputs that the checks read, and their fault cases |

## Tools and commands

The project needs the installed `signoff` command (the sign-off of this
project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and, for
`make model`, the Debian package `rumur`.

| command | does |
|---|---|
| `make ci` | the test command: reset check, elaboration stop, function checks with coverage and mutants on the patched testbench, each mended defect failing its test, the flow through placement, early sign-off, floorplan check and scan flush, each with its fault case |
| `make bench` | lock, design and bench checks of `signoff` |
| `make bench-source` | `build/bench_source`: `rtl/` and `tb/` with `testbench/testbench.patch`, which the sign-off configuration reads |
| `make bench-patched` | the patched testbench's twelve runs outside sign-off (`scripts/bench_patched.sh`; `RUNS` picks some, `BENCH_RTL_PATCH` patches the RTL copy) |
| `make bench-defects-fault` | each of the four mended RTL defects put back into a copy of `rtl/` (`tests/cases/rtl_defects`) must fail its run on its own test and nothing else |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow, each stage rerun when the content of its inputs changes |
| `make eco` | up to four repair rounds on the routed database, each on the extraction of the round before, scaled as sign-off reads it, routing again only the nets that it changed; then the final report and GDS of the eco variant |
| `make signoff` | the layout from a clean checkout to the ECO's GDS, then `signoff run --record`, the clock and lane reports, the scan flush, the reset check and their fault cases |
| `make views` | GDS, LEF, netlist, SPEF, late and early Liberty per corner and SDC per mode and corner of the final layout (`VIEW_RESULTS` names another) in `build/views/`, without running the flow |
| `make views-check`, `views-check-fault`, `views-check-model-fault` | reads the views back against the sign-off run of the same layout; the fault cases move one LEF pin, and shorten one input's setup arcs by 50 ps |
| `make lane-table` | `doc/lane_table.rst` from the lane report at three corners (`TABLE_RUN` names the run) |
| `make integration-figures` | the clock, port, model and power tables of the integration notes from the sign-off run, the views and their check (`FIGURE_RUN` names the run) |
| `make clock-report`, `make lane-report` | clk_core insertion and skew, strobe tree skew, lane launch spread, window and capture slack, one session per corner on the extraction scaled as sign-off reads it (`REPORT_DB` names the database) |
| `make scan-flush` | flushes all 14 chains at 25 MHz in Icarus on a database's netlist (`SCAN_DB`) |
| `make clock-report-fault`, `lane-report-fault`, `scan-flush-fault`, `check-floorplan-bad`, `reset-x-fault`, `integration-figures-fault`, `bench-source-fault`, `bench-defects-fault` | each own check on a broken input, which it must fail |
| `make lookahead-stop` | the RTL must stop elaboration for `LOOKAHEAD` 2 and go through at 1 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the frozen outline, the floorplan and the scan targets |
| `make reset-x` | four-state reset simulation: no control output unknown after reset |
| `make placement-picture`, `make picture` | `runs/placement.png` (cells by unit, spine and lane clocks marked) and `runs/layout.png` (routed) from the final database |
| `make congestion-map`, `make row-crossings` | `runs/congestion.png` from the global route, and the signal nets across each macro row of the routed design |
| `make unit-table` | `doc/unit_table.rst`, cells and area per unit of the synthesized netlist |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed.
