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

![Placement of kulan_ddrc, run 27 (release 2.4): the eight SRAMs in four rows against the west edge, cells coloured by unit in the bands between them and in the east column, the clk_core spine and its taps, the clock gates as white dots, the five lane clock roots, and the spare clusters as crosses](runs/placement.png)

**Release 2.4, signed off.** Release 2.4 is a new layout of the RTL with the
write hold mended ("Design review", row R6-4). At CL 2 with a short refresh
interval, a read behind two write streams to its rank still waited for most
of the writes, because the write hold claim read tWTR and the refresh
lockout one tCK after the decision had. The claim now compares both
counters as the decision saw them, at every CL. The fairness run checks the
bound of 12 bursts right after a REFRESH at CL 3 and CL 2, and its CL 2
trials fail with the old comparison put back (`make bench-defects-fault`,
five defects in all). Run 27 built the layout from an empty build folder
in one `make eco` (commit `e8e642c`) and one `make signoff` (commit
`1452305`), and its sign-off gives **SIGNOFF PASS** in `func` and `shift`
at every corner with nothing pending, at 47.54 mW, with +0.127 ns of setup
and +0.066 ns of hold slack and a `clk_core` insertion of 2.480 ns at slow.
The release note (`doc/release.rst`) and the run record
(`runs/run27_write_hold.rst`) give the details.

Release 2.3 (run 26, commit `d4de184`) mended four defects of release 2.2
(review rows R6-1 to R6-4), took release 2.2's register port change into the
RTL, and added the clock balance step's late-gate move and the ECO's last
stage (`runs/run24_rtl_defects.rst`).

Release 2.2 (run 23, commit `ed244b0`) made the register port change in
metal on release 2.1's layout, from five spare cells. Its patches, scripts
and sign-off configuration stay in the tree, outside the build and CI, and
run at that commit.

Release 2.1 (runs 21 and 22, commits `a4f2177` and `5df3f31`) added spare
cell clusters to the layout of release 2.0, so that a functional fix costs
only metal and via masks. The gated RTL of release 2.1 ran in lockstep with
release 1.1's ungated RTL under all twelve testbench runs with no mismatch
(`make lockstep`, review row R4-10).

Release 2.0 (run 19, commit `c86467d`) gates the clock of 4,790 of the 7,180
`clk_core` flops through 101 clock gates, which took the power from 93.25 mW
to 47.91 mW.

Release 1.2, the ungated layout of run 12 with the timing models of run 13,
is rebuilt from commit `6dc53ef`, and its views from commit `6c2c81f`.

## Targets

Every figure below comes from run 27 (`runs/run27_write_hold.rst`): one
`make eco` from an empty build folder on commit `e8e642c`, then one `make
signoff` on commit `1452305`, which judged the layout with `signoff run` in
`func` and `shift` at the slow, typical and fast corners and ran the
project's reports on the final database. The views, their check, the lane
table, the floorplan check and the integration figures were made from the
same build afterwards. The commits after `1452305` change no input of a
layout stage. Figures of release 2.3 (run 26) and release 1.1 (run 12) are
given where they changed.

| target | limit | measured (run 27) | source |
|---|---|---|---|
| power, typical corner, workload run | at most 60 mW | 47.54 mW: clock network 27.47, flops 14.24, logic 1.92, SRAMs 3.90 (release 2.3: 48.59; release 1.1: 93.25) | signoff |
| setup, slow corner, 5% OCV, 220 ps uncertainty | 137.5 MHz | met: +0.127 ns slow (release 2.3: +0.128), +0.155 ns typical, +0.162 ns fast | signoff |
| hold, every corner and mode, ports included | met | `func` +0.096 ns fast, +0.100 ns slow; `shift` +0.066 ns fast (release 2.3: +0.064) | signoff |
| write lanes against the 0.4 ns window at the pins | met | setup +0.127, hold +0.100 ns slow (release 2.3: +0.131, +0.095); +0.155, +0.195 typical; +0.162, +0.245 fast | signoff, lane report |
| write lane spread, every corner | at most 0.8 ns | 0.176 to 0.183 ns slow (release 2.3: 0.170 to 0.190), 0.110 to 0.114 ns typical, 0.075 to 0.078 ns fast | lane report |
| read capture (DQ valid 2.2 ns each side) | met at every corner | setup slack at least 1.469 ns slow (release 2.3: 1.501), hold at least 1.771 ns (1.713) | lane report |
| burst interval, all ranks loaded, each mix | at most 20 core cycles | 20 (reads, writes, mixed) | bench |
| read return, port ready | at most 11 core cycles | 7 (bypass), 10 through the read-line SRAM | bench |
| clk_core insertion delay, every flop and SRAM pin, behind the gates too | at most 2.7 ns | 2.480 ns slow, 1.093 ns fast, on the extraction scaled as sign-off reads each corner (release 2.3: 2.518, 1.101) | clock report |
| clk_core skew, the same sinks | at most 0.6 ns | 0.375 ns slow, 0.153 ns fast (release 2.3: 0.402, 0.153) | clock report |
| port registers against the mean clock arrival | 300 ps | 0.202 ns slow (clk_core; release 2.3: 0.205) | signoff clocks |
| dqs_in tree skew | at most 0.5 ns | at most 0.025 ns slow, 0.016 ns fast (release 2.3: 0.035, 0.027) | clock report |
| command, address, CS, CKE | valid 10 ns each side of ck_out | met at every corner | signoff |
| requestor ports | 3.3 ns in and out | met | signoff |
| register port | 20 ns in and out | met | signoff |
| outline | die at most 3,022,100 um2 | 2120.64 x 1425.06 um (3,022,039 um2), frozen | signoff goals |
| utilization | 53% at the start | 55.5% placed with the spares, 60.3% routed | floorplan check, signoff |
| static IR drop | 3% per rail | 0.087% (1.05 mV), supplies on the TopMetal1 pins | signoff |
| slew, capacitance, fanout | Liberty limits | met: worst slew 0.486 ns at an SRAM `A_ADDR` (limit 0.595), capacitance 58.18 fF at an SRAM `B_DOUT` (limit 64), fanout 8 (limit 8) | signoff |
| clock slew | 150 ps | 99.4 ps (release 2.3: 76.2) | signoff |
| DRC, LVS, antennas, routing | clean | clean (the kit's extra rules and density not run) | signoff |
| size | about 31,000 cells (estimate corrected in the specification) | 38,293 synthesized, 54,337 placed with 4,480 spare cells | signoff |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | signoff |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff |
| timing models against sign-off, every port check with an arc, three corners | at most 10 ps optimistic | none above sign-off over 5,382 port checks (release 1.1's models: 0.206 ns, run 13) | views check |

Lane windows and capture at each corner, from the lane report on run 27's
final database (the full table is in the integration notes):

| corner | launch spread (ns) | window setup slack (ns) | window hold slack (ns) | capture setup slack (ns) | capture hold slack (ns) |
|---|---|---|---|---|---|
| slow | 0.176 to 0.183 | 0.127 | 0.100 | 1.469 | 1.771 |
| typical | 0.110 to 0.114 | 0.155 | 0.195 | 1.704 | 1.903 |
| fast | 0.075 to 0.078 | 0.162 | 0.245 | 1.830 | 1.981 |

Each figure is the worst over the five lanes; the launch spread has the
designed quarter-cycle offset of DQS removed.

## What is closed and what is open

Closed:
- Specification (with the corrected cell estimate, the cells and area per
  unit and the clock gating section), interface description, review table,
  model description, integration notes and release note, all in `doc/`.
- Full RTL with `LOOKAHEAD` 1. **RTL freeze at commit `856115d`**; since
  then the stop at elaboration for `LOOKAHEAD` above 1 (R3-6), the clock
  gates of release 2.0 (commit `0aecf10`), because the power report of
  release 1.1 put 87 of its 93 mW in the clock network and the flops, and
  in release 2.3 the register port change of release 2.2 and the mends of
  four defects that legal register values showed at the ports (rows R6 of
  the review table, commit `020b4aa`), and in release 2.4 the write hold
  claim's comparison (R6-4, commit `e8e642c`).
- Self-checking testbench of twelve runs with a DRAM model, a reference model
  of per-core ordering and phase assertions, locked since release 1.2, with
  the tests added since then in `testbench/testbench.patch`, which `make`
  applies to a copy: the `ECC_ADDRESS` and STATUS[3] checks of release 2.2,
  and one test of each mended defect, which fails with its defect put back
  (`make bench-defects-fault`, five defects, in CI). All runs pass, also on
  the routed netlist (`signoff` gatesim). Coverage 100% of lines and 98.8%
  of branches; mutants 30 of 30 and 19 of 20 in control (run 27).
- Murphi models (`make model`, outside CI): every run that the RTL's window
  of one needs passes, each weakened rule breaks its property, and the window
  of two with port stalls fails as required (R3-6).
- Stray strobe edges (R3-3, R3-4) are answered by requirements on the pad
  ring and board in the integration notes, "Read strobes"; an extra edge in
  the first core cycle of a gate opening costs only its own line (R6-2).
- The flow from synthesis to GDS inside the frozen outline: designed
  floorplan and grid, scan replacement and 14 chains, requestor port paths
  held in the north band, the placed `clk_core` spine with the clock gates
  on taps of their own and a balance step on the built trees, which moves
  a gate whose own tree sets the target onto its tap, each write lane built
  as one timing unit on its own clock root with its cells fixed on the free
  sites nearest its pins before legalization, spare clusters where the
  logic is, detailed routing with no violation, antenna repair, and an ECO
  of three rounds, each repairing on the extraction of the layout before
  it, scaled as sign-off reads it, and a last stage that buffers every macro
  output within 3% of its capacitance limit on sign-off's own extraction,
  each routing again only the nets that it changed. Each stage is saved and
  rerun only when the content of its inputs changes.
- Run 27 (release 2.4), one `make eco` from an empty build folder on
  commit `e8e642c` and one `make signoff` on commit `1452305`: **SIGNOFF
  PASS** and none pending, at 47.54 mW; `runs/signoff.csv` holds its
  record. The clock and lane reports, the scan flush of all 14 chains and
  the reset check pass on its database, and each fails on its fault case;
  the whole `make signoff` target ended without error. Afterwards `signoff
  run --release` on the same build, in the project, passed 30 checks, lock
  and record among them. The layout is one build in one piece, so release
  2.3's open item of a layout assembled from three runs is closed. CI
  (`.ci/run`, empty `HOME`) passed 14 of 14 steps on a clean clone of commit
  `87c0096`; the later commits change only documents.
- The clock report times the clock targets on the extraction scaled as
  sign-off reads each corner (1.12 at slow, 0.88 at fast), as the lane
  report does, and still fails on its fault case; its figures are in the
  integration notes as a generated table.
- The interface description fills the gaps and corrects the statements
  that the design did not meet (acceptance after reset, writes waiting for
  data, the read channel, the other beat of a word with an uncorrectable
  beat, register reads and writes, the init timing, the rule table).
- The write lanes against release 1.1 (rows R5 of the review table): run 16
  had left lane 2's cells where legalization pushed them (hold window 0.049
  ns, spread 0.239 ns at slow). With the cells fixed beside their pins (run
  17) and the ECO's two steps (runs 18 and 19), every lane window, spread
  and read capture figure is better than release 1.1's at all three
  corners.
- The gating was judged at the clock tree stage before routing (run 15),
  and the balance step's late-gate move at the clock tree stage of run 24's
  placement (target 2.600 to 2.404 ns) before run 25 was started. Run 27
  was built without a trial, since its RTL change is four comparators.
- Hand-off views of run 27 (`make views`), read back by `make views-check`,
  which passes: the layout part, the netlist with its SPEF and the flat
  constraints of each corner equal to sign-off's worst slack in both modes,
  and no port check of the late and early models above sign-off's figure;
  both fault cases fail as they must. The integration notes say what the chip adds to the
  models, how it takes the write lanes from the lane table, and that it
  takes every view of release 2.4 again; the LEF is the same file as
  release 2.3's. Lane table, spare list, unit table and the integration
  notes' clock, clock target, port, model and power tables are generated
  from run 27 and its views.
- Release 1.2's timing models (run 13) and the repeat test of the build
  (run 14: two clones at different paths give the same netlist, placement
  and figures; their databases differ only in the stored paths of the RTL
  files). DR-7: global route with no overflow (`runs/congestion.png`, run
  27's global route) and the crossings per macro row (run 27).
- Spare clusters placed by `flow/spare_cells.tcl` where the logic is (280
  in release 2.4), held by the floorplan check (kinds, ties, open outputs,
  fixed and kept, clear of the lane cones, distance), which fails on a
  removed cluster and on a floating input. The scan flush counts the spare
  flops apart, and the integration notes list every cluster.
- Own checks, each seen to fail on its fault case: reset check, elaboration
  stop, floorplan and frozen outline, scan flush, clock and lane reports,
  view read-back (layout and timing models), integration figures, the
  testbench copy (a stale patch) and the mended defects (each defect put
  back).

Open (nothing is on the pending list):
- The strobe trees against release 1.1's, a target of release 2.0: the
  worst skew is 0.025 ns at slow and 0.016 ns at fast, below release 1.1's
  0.030 and 0.022 ns (release 2.3: 0.035 and 0.027). Those figures of
  release 1.1 were read on nominal parasitics, and the trees were not
  compared on the same extraction. The ECO's strobe step weighs the slow
  corner only.
- The write lanes meet their window with 0.100 ns (hold) and 0.127 ns
  (setup) at the slow corner, the least margin in the block; the chip's
  routing from these pins to the pads must stay matched within each lane.
- The read capture groups of lanes 0 and 1 lie 0.4 to 0.6 mm from their
  pins, placed by the global placer (R5-2); the plan had said they stay at
  their pins.
- Two review cases of the gating have no run: the edge of `scan_enable`
  against the gates' latches is left to a tester rule (R4-2), and the reset
  check does not see the latches' state (R4-1). No capture cycle is checked.
- The power went from 47.91 mW (release 2.2) to 48.59 mW (release 2.3) and
  47.54 mW (release 2.4), the clock network by +0.70 and -1.02 mW. The
  clock slew rose from 76.2 ps to 99.4 ps (limit 150 ps). Neither move was
  traced to a cause.
- The ECO's last stage buffers macro outputs only; the repair rounds' timer
  still compares one of a pin's rise and fall loads, so another cell's pin
  within a fraction of a femtofarad of its limit would pass them and fail
  sign-off. Sign-off found none in run 27.
- The spares' distance rule is checked on the placed design only, with
  3.0 um to spare for the tie-high cells (97.0 um against 100 um); logic in
  the macro channels is up to 160 um from a spare.
- The lockstep comparison with release 1.1's ungated RTL (`make lockstep`,
  R4-10) was run on release 2.1's RTL. Releases 2.2 to 2.4 change what the
  register port, the read path and the issue order give in the cases that
  they mend, so it was not run again.
- The register port ECO of release 2.2 (`eco/`, `flow/register_eco_*.tcl`,
  `scripts/eco_*`, `signoff/kulan_ddrc_eco.toml`) runs at commit `ed244b0`
  only; its make targets are not part of the build.
- The models cannot credit the clock path that a lane's data and strobe
  share, so they read these windows lower, negative at the slow corner, and
  the chip sets those arcs aside for the lane table. The models hold for
  sign-off's input drivers (`sg13g2_buf_4`) and clock slews; their check
  arcs are single values.
- The database checksums still differ between clones at different paths
  (stored RTL paths, run 14); the fix, which changes the databases, was not
  taken.
- The Murphi model of the issue pipeline leaves refresh out, so it does not
  cover the write hold claim on the refresh lockout (R6-4); the bench's
  fairness run is the only check of it.
- The CL 2 trials of the fairness run catch a claim that misses the lockout
  statistically: with the release 2.3 comparison put back, 7 to 10 of the 10
  trials failed in each of seeds 1 to 40, since a trial in which the grant
  after each REFRESH falls to the other write stream passes. The run ends at
  about 949 us of its 1,091 us watchdog.
- Verilator evaluated a `$urandom` expression written straight to a field
  of the wide packed timing structure once for each 32-bit word of the
  field, which gave tRC 0 once. The new CL 2 trials draw through a function.
  A search of `tb/` and the testbench patch for other one-line writes of
  `$urandom` to a structure field found five, none of which crosses a word.
- `make model` runs with a time-out of 300 s per run, and two runs took up to
  295 s on a loaded machine.
- The mutant that survives, which no test through the ports can tell from
  the design: `line_store.v:404` (a 2-bit credit that four missed decrements
  wrap back to its value; at line 365 in release 1.1).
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
| `make bench-defects-fault` | each of the five mended RTL defects put back into a copy of `rtl/` (`tests/cases/rtl_defects`) must fail its run on its own test and nothing else |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow, each stage rerun when the content of its inputs changes |
| `make eco` | three repair rounds on the routed database, each on the extraction of the round before, scaled as sign-off reads it, then a last stage that buffers every macro output within 3% of its capacitance limit on sign-off's extraction, each routing again only the nets that it changed; then the final report and GDS of the eco variant |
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
