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

![Routed kulan_ddrc (run 8): the eight SRAMs in four rows against the west edge, logic in the bands between them and in the east column](runs/layout.png)

The design is **not signed off**. It is routed, streamed out and judged by a
full `signoff run` in both modes at the slow, typical and fast corners
(run 8, below). 27 checks pass; the misses, in the slack and electrical
checks, stand in `signoff/pending` with their figures. The block is one flat level, so no flat
timing script across levels is needed. The RTL is frozen at commit `856115d`.

## Targets

Flow and sign-off figures come from run 8 (`runs/`), built with the files of
commit `420282f` by `make gds` and `make eco`, and judged by `signoff run` and
the project's reports on the ECO's database. Bench, coverage and mutant
figures come from the same sign-off run. The commit after it changes only the
names of the spine's clock nets (see the open list).

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, 220 ps uncertainty | 137.5 MHz | not met: WNS -0.189 ns inside the block, 10 of 15,702 endpoints | signoff, run 8 |
| hold, slow, typical and fast corners | met | +0.065 ns inside the block (fast) | signoff, run 8 |
| burst interval, all ranks loaded, each mix | at most 20 core cycles | 20 (reads, writes, mixed) | bench, run 8 |
| read return, port ready | at most 11 core cycles | 7 (bypass; run 8's bench), 10 through the read-line SRAM (bench on commit `f6af5a8`) | bench |
| clk_core insertion delay | at most 2.7 ns | 1.932 ns slow, 0.866 ns fast | clock report, run 8 |
| clk_core skew | at most 0.6 ns | 0.374 ns slow, 0.138 ns fast | clock report, run 8 |
| dqs_in tree skew | at most 0.5 ns | at most 0.028 ns | clock report, run 8 |
| write lane spread, every corner | at most 0.8 ns | 0.233 to 0.690 ns slow, 0.096 to 0.278 ns fast | lane report, run 8 |
| write lanes against the constraints' 0.4 ns window at the pins | met | not met: -0.306 ns setup, -0.309 ns hold slow, -0.076 and -0.061 ns typical; met fast | signoff, run 8 |
| read capture (DQ valid 2.2 ns each side) | setup and hold met at both corners | setup slack at least 1.532 ns, hold at least 1.794 ns | lane report, run 8 |
| command, address, CS, CKE | valid 10 ns each side of ck_out | met: slack at least 2.50 ns (setup) and 4.45 ns (hold) against ck_out, every corner | signoff, run 8 |
| requestor ports | 3.3 ns in and out | constrained; the worst setup miss starts at `core1_req_addr[6]` | signoff, run 8 |
| register port | 20 ns in and out | met | signoff, run 8 |
| starting utilization | 53% | 54.4% at placement | floorplan check in CI |
| static IR drop | 3% per rail | 0.105% (VDD), 0.092% (VSS), supplies on the TopMetal1 pins | signoff, run 8 |
| slew, capacitance, fanout | Liberty limits | not met: 2 pins over slew (2.532 ns, limit 2.507), 3 over capacitance (308.5 fF, limit 300) | signoff, run 8 |
| clock slew | 150 ps | met | signoff, run 8 |
| DRC, LVS, antennas, routing | clean | clean | signoff, run 8 |
| size | about 31,000 cells | 41,323 synthesized, 51,544 routed with the tree, repair and ECO cells | signoff, run 8 |
| power (typical, workload run) | none | 93.2 mW | signoff, run 8 |
| coverage | 90% of lines and branches | 100% of 899 lines, 98.3% of 408 branches | signoff, run 8 and CI |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | signoff, run 8 |

## What is closed and what is open

Closed:
- Specification, interface description, review table, model description
  and integration notes (all in `doc/`).
- Full RTL, with `LOOKAHEAD` 1 (the value that brings the placed count nearest
  31,000; see the specification). **RTL freeze at commit `856115d`.** No run
  since has called for an RTL change; a later one needs a reason from a
  report, a review or a failing test.
- Self-checking testbench of twelve runs with a DRAM model, a reference model
  of per-core ordering and phase assertions; all pass, also from random and
  all-ones start states, and on the synthesized and routed netlists
  (`signoff` gatesim). Line coverage 100% of 899 and branch coverage 98.3%
  (401 of 408), checked in CI by sign-off's coverage check.
- Murphi models of ordering and of the issue pipeline (`make model`, outside
  CI). They pass with the window of one that the RTL is built with.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS: a
  designed floorplan and power grid, scan replacement and 14 chains stitched
  by domain (every flop, the five strobe domains included), the placed
  `clk_core` spine with branches per band and taps (`flow/clock_spine.tcl`),
  the five stock strobe trees each with its inverted branch, lane launch
  cells at their pins, global and detailed routing with no overflow and no
  violation, antenna repair, fill, stream-out, and an ECO stage on the routed
  database. Each stage is saved and rerun only when the content of its
  inputs changes.
- Full `signoff run` in `func` and `shift` at the slow, typical and fast
  corners on the ECO's layout. DRC, LVS, routing, antennas, power grid, IR
  drop, power, equivalence, gate-level simulation, crossings, structure and
  coverage pass (see the table).
- Own checks, each seen to fail on its fault case: four-state reset
  simulation in Icarus (`make reset-x`), floorplan and scan targets
  (`make check-floorplan`), scan flush of all 14 chains at 25 MHz
  (`make scan-flush`, passes on the placed and the final database), clock
  report and lane report at both corners.
- The layout picture (`make picture`, run on run 8). The hand-off views:
  `flow/views.tcl` wrote the LEF, Liberty at three corners (a session each)
  and the flat SDC of each mode from run 8's database, run by the same
  commands as `make views`; that target itself was not run to its end, since
  its prerequisites would have rebuilt the layout.

Open (each miss stands in `signoff/pending` with its figure):
- Setup at the slow corner: 10 endpoints miss by up to 0.189 ns. The worst
  runs from `core1_req_addr[6]` through an input hold delay cell and a weak
  gate driving a net across the Q SRAM row.
- The write lanes against the constraints' window of 0.4 ns at the pins:
  lanes 0 and 1 spread 0.66 and 0.69 ns at the slow corner (within the 0.8 ns
  target, outside the window), so output setup and hold miss by up to 0.31 ns
  at the slow corner and 0.08 ns at the typical one.
- Two slew and three capacitance misses, within sign-off's factor of 1.12 on
  the extraction's nominal capacitance, on which the ECO repairs.
- Run 8's database was judged after a rename of 414 clock nets that the spine
  script had given their drivers' names (`runs/run8_clock_spine.rst`). The
  committed script names them apart; a rebuild with it was run through the
  clock tree stage only, with the same taps and hold buffers as run 8.
- `make signoff` has not been run from a clean checkout in one piece: run 8
  ran its stages (`make gds`, `make eco`, `signoff run`, the reports and
  views) one after the other in a working copy of commit `420282f`.
- Mutants that survive the bench, each looked at and none caught by a test
  through the ports: `register_port.v:109` and `:134` (the held request fields
  are stable whenever the core samples them), `read_control.v:138` (the
  unreset beat-pair register is never read while invalid), `rank_engine.v:74`
  (moves a refresh by 2 tCK, inside its allowance), `rank_engine.v:270` (one
  passed-over case on rank 3) and `line_store.v:365` (a credit that is wrong
  only while it is not read). The mutant check passes with them.
- `make model` fails on one run, the issue pipeline with a window of two and
  port stalls (R3-6), whose case file is not replayed by the bench, since the
  bench cannot restart a stopped port there. The RTL is built with a window
  of one, for which that model run passes.
- Weaknesses found by reasoning and listed in the review table: an extra
  strobe edge in the preamble is left to ECC (R3-3), and a read gate latch
  that powers up open can shift the first line after power-up (R3-4).
- Not run: the kit's extra DRC rules (left out over 10,000 cells, as at a
  release) and DRC density; the SRAMs are black boxes in DRC and LVS. The
  congestion map that the review table names for DR-7 is not in `runs/`.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kulan_ddrc.v` |
| `tb/` | testbench, DRAM model, reference model |
| `model/` | Murphi models of the ordering protocol and the issue pipeline |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock, lane, repair, ECO and view scripts |
| `scripts/` | floorplan check, clock and lane reports, scan flush, reset check, path report, layout picture, CI and sign-off steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tests/` | inputs that the checks read, and their fault cases |

## Tools and commands

The project needs the installed `signoff` command (the sign-off of this
project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for
`make model`, the Debian package `rumur`.

| command | does |
|---|---|
| `make ci` | the test command: reset check, function checks with coverage and mutants, the flow through placement, early sign-off, floorplan check and scan flush, each with its fault case |
| `make bench` | lock, design and bench checks of `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow, each stage rerun when the content of its inputs changes |
| `make eco` | repairs on the routed database with extracted parasitics, then the final report and GDS of the eco variant |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and per-mode SDC of the final layout in `build/views/` |
| `make signoff` | everything from a clean checkout to the ECO's GDS, then `signoff run`, the clock and lane reports, the scan flush and their fault cases |
| `make clock-report`, `make lane-report` | clk_core insertion and skew, strobe tree skew, lane launch spread and capture slack, one session per corner (`REPORT_DB` names the database) |
| `make scan-flush` | flushes all 14 chains at 25 MHz in Icarus on a database's netlist (`SCAN_DB`) |
| `make clock-report-fault`, `lane-report-fault`, `scan-flush-fault`, `check-floorplan-bad`, `reset-x-fault` | each own check on a broken input, which it must fail |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make reset-x` | four-state reset simulation: no control output unknown after reset |
| `make picture` | draws `runs/layout.png` from the final database |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed.
