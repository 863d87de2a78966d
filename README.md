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

![Placement of kulan_ddrc, run 12: the eight SRAMs in four rows against the west edge, cells coloured by unit in the bands between them and in the east column, the clk_core spine, its taps and the five lane clock roots](runs/placement.png)

**Release 1.2, signed off.** Release 1.2 is release 1.1's layout with new
timing models, which are never more than 10 ps more optimistic than sign-off
at any port (run 13). The layout is run 12's: one `make signoff` from a clean
checkout gives **SIGNOFF PASS**: 29 checks pass in `func` and `shift` at
the slow, typical and fast corners, and none is pending. Setup is met with
+0.190 ns inside the block and +0.097 ns at the write lanes'
pins, hold with +0.073 ns, and no slew, capacitance or fanout limit is
exceeded. The clock and lane reports, the scan flush of all 14 chains and
the reset check pass on the same database, and `signoff run --release`
on that build passes too. The release note (`doc/release.rst`) lists the
hand-off views, what the chip adds to the models, and what is left open.

**Release 2.0, in progress, not signed off.** From commit `0aecf10` the RTL
gates the clock of 4,790 `clk_core` flops (67%) through 101 clock gates, to
bring the power down from 93.25 mW; the specification's section Clock gating
gives the groups and the reasons. The checkout therefore builds the gated
design, not release 1.2's layout, which is rebuilt from commit `6dc53ef` (its
views from `6c2c81f`). At the clock tree stage the gated tree meets its
targets (insertion 2.543 ns, skew 0.188 ns at the slow corner) and the power
is estimated at about 48 mW (run 15). Its sign-off is run 16, below under
"What is closed and what is open".

## Targets

Every figure below comes from run 12 (`runs/run12_signoff_pass.rst`): one
`make signoff` from a clean checkout of commit `6dc53ef`, which built the
layout from the sources, judged it with `signoff run` in `func` and
`shift` at the slow, typical and fast corners, and ran the project's reports
on the final database. The views of release 1.2, their check, the lane table
and the integration figures were made from that build afterwards, without
rebuilding it, by the scripts of commit `6c2c81f` (run 13).

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, 220 ps uncertainty | 137.5 MHz | met: +0.190 ns inside the block (`u_line/word_index` to a read-line SRAM address), +0.097 ns at the write lane pins; +0.139 ns typical, +0.156 ns fast | signoff |
| hold, every corner and mode, ports included | met | +0.073 ns (`shift`, fast, `dq_in[35]`); `func` +0.074 ns (slow, `dm_out[3]` against its strobe) | signoff |
| write lanes against the 0.4 ns window at the pins | met | setup +0.097, hold +0.074 ns slow; +0.139, +0.180 typical; +0.156 setup fast | signoff |
| write lane spread, every corner | at most 0.8 ns | 0.145 to 0.211 ns slow, 0.093 to 0.129 ns typical, 0.066 to 0.086 ns fast (run 8: up to 0.690 slow) | lane report |
| read capture (DQ valid 2.2 ns each side) | met at every corner | setup slack at least 1.481 ns, hold at least 1.778 ns | lane report |
| burst interval, all ranks loaded, each mix | at most 20 core cycles | 20 (reads, writes, mixed) | bench |
| read return, port ready | at most 11 core cycles | 7 (bypass), 10 through the read-line SRAM (bench on commit `f6af5a8`) | bench |
| clk_core insertion delay | at most 2.7 ns | 1.936 ns slow, 0.864 ns fast | clock report |
| clk_core skew | at most 0.6 ns | 0.336 ns slow, 0.114 ns fast | clock report |
| port registers against the mean clock arrival | 300 ps | 0.168 ns slow (clk_core) | signoff clocks |
| dqs_in tree skew | at most 0.5 ns | at most 0.030 ns | clock report |
| command, address, CS, CKE | valid 10 ns each side of ck_out | met at every corner | signoff |
| requestor ports | 3.3 ns in and out | met; worst input 1.668 ns of setup slack at typical | signoff |
| register port | 20 ns in and out | met | signoff |
| outline | die at most 3,022,100 um2 | 2120.64 x 1425.06 um (3,022,039 um2), frozen | signoff goals |
| utilization | 53% at the start | 52.9% at the floorplan, 58.1% routed | floorplan log, signoff |
| static IR drop | 3% per rail | 0.099% (1.19 mV), supplies on the TopMetal1 pins | signoff |
| slew, capacitance, fanout | Liberty limits | met: worst slew 0.505 ns at an SRAM `B_MEN` (limit 0.595), capacitance 56.3 fF (limit 64), fanout 8 (limit 8) | signoff |
| clock slew | 150 ps | 34.3 ps | signoff |
| DRC, LVS, antennas, routing | clean | clean (the kit's extra rules and density not run) | signoff |
| size | about 31,000 cells (estimate corrected in the specification) | 41,323 synthesized, 51,678 routed | signoff |
| power (typical, workload run) | none | 93.25 mW | signoff |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | signoff |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff |
| timing models against sign-off, every port check with an arc, three corners | at most 10 ps optimistic | at most 9 ps optimistic over 5,382 port checks; release 1.1's models: 0.206 ns, 2,872 checks over 10 ps (run 13) | views check |

Lane windows and capture at each corner, from the lane report on run 12's
final database (the full table is in the integration notes):

| corner | launch spread (ns) | window setup slack (ns) | window hold slack (ns) | capture setup slack (ns) | capture hold slack (ns) |
|---|---|---|---|---|---|
| slow | 0.145 to 0.211 | 0.097 | 0.074 | 1.481 | 1.778 |
| typical | 0.093 to 0.129 | 0.139 | 0.180 | 1.713 | 1.907 |
| fast | 0.066 to 0.086 | 0.156 | 0.237 | 1.833 | 1.981 |

Each figure is the worst over the five lanes; the launch spread has the
designed quarter-cycle offset of DQS removed.

## What is closed and what is open

Closed:
- Specification (with the corrected cell estimate and the cells and area per
  unit), interface description, review table, model description, integration
  notes and release note, all in `doc/`.
- Full RTL with `LOOKAHEAD` 1. **RTL freeze at commit `856115d`**; since then
  only the stop at elaboration for `LOOKAHEAD` above 1 (R3-6), which leaves
  the synthesized netlist unchanged (run 10's is identical to run 8's apart
  from source attributes).
- Self-checking testbench of twelve runs with a DRAM model, a reference model
  of per-core ordering and phase assertions. It checks every REFRESH against
  the staggered schedule to the tCK, and covers a passed-over core on rank 3
  and a register write abandoned by its reset. All runs pass, also from random
  and all-ones start states and on the routed netlist (`signoff` gatesim).
  Coverage 100% of lines and 98.8% of branches; mutants 29 of 30 and 18 of 20
  in control (run 12, and CI).
- Murphi models (`make model`, outside CI): every run that the RTL's window
  of one needs passes, each weakened rule breaks its property, and the window
  of two with port stalls fails as required (R3-6).
- Stray strobe edges (R3-3, R3-4) are answered by requirements on the pad
  ring and board in the integration notes, "Read strobes".
- The flow from synthesis to GDS inside the frozen outline: designed
  floorplan and grid, scan replacement and 14 chains, requestor port paths
  held in the north band, the placed `clk_core` spine, each write lane built
  as one timing unit on its own clock root, detailed routing with no
  violation, antenna repair, and an ECO of up to three rounds, each
  repairing on the extraction of the layout before it, scaled as sign-off
  reads it, and routing again only the nets that it changed. Each stage is
  saved and rerun only when the content of its inputs changes.
- Run 12, one `make signoff` from a clean checkout: **SIGNOFF PASS**, 29
  checks pass and none is pending. Setup, hold, slew, capacitance and
  fanout are met at every corner in both modes, ports and write lanes
  included. The clock and lane reports, the scan flush of all 14 chains and
  the reset check pass on its database, and each fails on its fault case;
  the whole `make signoff` target ended without error.
- The misses of run 10 (setup -0.119 ns at 5 endpoints, 3 slew pins), each
  at its cause: the ECO repaired once and routed its changes without
  extracting them again (run 11 record).
- Hand-off views of run 12 (`make views`) read back by `make views-check`,
  which passes: the layout part, the netlist with its SPEF within 0.006 ns
  of sign-off in both modes at every corner, and every port check of the
  late and early models at most 9 ps above sign-off's figure, against the
  10 ps that the check allows (run 13). The integration notes say what the
  chip adds to the models and how it takes the write lanes from the lane
  table. Lane table and the integration notes' clock, port, model and power
  tables generated from run 12 and its views.
- The build repeats: two clones at different paths give the same netlist,
  placement and figures; their databases differ only in the stored paths of
  the RTL files (run 14). DR-7: global route with no
  overflow (`runs/congestion.png`) and the crossings per macro row in the
  run 12 record.
- Own checks, each seen to fail on its fault case: reset check, elaboration
  stop, floorplan and frozen outline, scan flush, clock and lane reports,
  view read-back (layout and timing models) and integration figures.

Open (nothing is on the pending list):
- Release 2.0, clock gating: the RTL, the flow's tree steps and the
  specification are in from commit `0aecf10`, and the section had a review of
  its own (`doc/design_review.rst`, rows R4). CI passes on it. The trees were
  judged at the clock tree stage (run 15); the layout from this checkout has
  not yet been signed off, so release 1.2 remains the released layout. Three
  review cases have no run: the edge of `scan_enable` against the gates'
  latches is left to a tester rule (R4-2), the reset check does not see the
  latches' state (R4-1), and no cycle-by-cycle comparison of gated and ungated
  RTL exists (R4-10).
- The write lanes meet their window with 0.074 ns (hold) and 0.097 ns
  (setup) at the slow corner, the least margin in the block; the chip's
  routing from these pins to the pads must stay matched within each lane.
  The models cannot credit the clock path that a lane's data and strobe
  share, so they read these windows 0.145 to 0.174 ns lower, negative at the
  slow corner, and the chip sets those arcs aside for the lane table.
- The models hold for sign-off's input drivers (`sg13g2_buf_4`) and clock
  slews; their check arcs are single values.
- The database checksums still differ between clones at different paths
  (stored RTL paths, run 14); the fix changes the databases and waits for the
  next layout.
- `make model` runs with a time-out of 300 s per run, and two runs took up to
  295 s on a loaded machine.
- Mutants that survive, none of which a test through the ports can tell from
  the design: `register_port.v:134` (the captured data equals the held value
  in every cycle that uses it), `read_control.v:138` (the unreset beat pair is
  reloaded on every edge and never read while invalid) and `line_store.v:365`
  (a 2-bit credit that four missed decrements wrap back to its value).
- Not run: the kit's extra DRC rules (left out over 10,000 cells) and DRC
  density; the SRAMs are black boxes in DRC and LVS; the views have not been
  used at a chip top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kulan_ddrc.v` |
| `tb/` | testbench, DRAM model, reference model |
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
| `make ci` | the test command: reset check, elaboration stop, function checks with coverage and mutants, the flow through placement, early sign-off, floorplan check and scan flush, each with its fault case |
| `make bench` | lock, design and bench checks of `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow, each stage rerun when the content of its inputs changes |
| `make eco` | up to three repair rounds on the routed database, each on the extraction of the round before, scaled as sign-off reads it, routing again only the nets that it changed; then the final report and GDS of the eco variant |
| `make signoff` | everything from a clean checkout to the ECO's GDS, then `signoff run --record`, the clock and lane reports, the scan flush, the reset check and their fault cases |
| `make views` | GDS, LEF, netlist, SPEF, late and early Liberty per corner and per-mode SDC of the built layout in `build/views/`, without running the flow |
| `make views-check`, `views-check-fault`, `views-check-model-fault` | reads the views back against the sign-off run of the same layout; the fault cases move one LEF pin, and shorten one input's setup arcs by 50 ps |
| `make lane-table` | `doc/lane_table.rst` from the lane report at three corners (`TABLE_RUN` names the run) |
| `make integration-figures` | the clock, port, model and power tables of the integration notes from the sign-off run, the views and their check (`FIGURE_RUN` names the run) |
| `make clock-report`, `make lane-report` | clk_core insertion and skew, strobe tree skew, lane launch spread, window and capture slack, one session per corner (`REPORT_DB` names the database) |
| `make scan-flush` | flushes all 14 chains at 25 MHz in Icarus on a database's netlist (`SCAN_DB`) |
| `make clock-report-fault`, `lane-report-fault`, `scan-flush-fault`, `check-floorplan-bad`, `reset-x-fault`, `integration-figures-fault` | each own check on a broken input, which it must fail |
| `make lookahead-stop` | the RTL must stop elaboration for `LOOKAHEAD` 2 and go through at 1 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the frozen outline, the floorplan and the scan targets |
| `make reset-x` | four-state reset simulation: no control output unknown after reset |
| `make placement-picture`, `make picture` | `runs/placement.png` (cells by unit, spine and lane clocks marked) and `runs/layout.png` (routed) from the final database |
| `make congestion-map`, `make row-crossings` | `runs/congestion.png` from the global route, and the signal nets across each macro row of the routed design |
| `make unit-table` | `doc/unit_table.rst`, cells and area per unit of the synthesized netlist |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed.
