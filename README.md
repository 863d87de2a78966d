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

![Placed kulan_ddrc (run 4): the eight SRAMs in four rows against the west edge, logic in the bands between them and in the east column](runs/layout.png)

The design is **not signed off**. It is placed and globally routed at full
size; the designed clock tree, detailed routing and stream-out are still open.
`signoff run` has so far been run on the sources (lock, design, bench,
mutants) and, as `--early`, on the placed database. The block is one flat
level, so no flat timing script across levels is needed.

## Targets

The flow figures come from runs 4 and 5 (see `runs/`), made on commit
`858eac9`; the RTL, constraints and flow have not changed since. The bench
and mutant figures come from `signoff run --only lock,design,bench,mutants`
on commit `f6af5a8`. "Not measured" means that no check has produced the
figure yet.

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner, 5% OCV, 220 ps uncertainty | 137.5 MHz | placed WNS -0.12 ns, TNS -0.53 ns with ideal clocks; WNS +0.004 ns after the stock tree and global route, flow timing without the forwarded clocks | runs 4, 5 |
| burst interval, all ranks loaded, each mix | at most 20 core cycles | 20 (reads, writes, mixed) | bench |
| read return, port ready | at most 11 core cycles | 7 (bypass), 10 (through the read-line SRAM) | bench |
| clk_core insertion delay | at most 2.7 ns | not met: 2.22 to 3.08 ns with the stock tree (`scripts/clock_report.tcl`) | run 5 |
| clk_core skew | at most 0.6 ns | not met: 0.86 ns between flops, 1.03 ns with the SRAM clock pins, stock tree | run 5 |
| dqs_in tree skew | at most 0.5 ns | not measured | |
| write lane spread, every corner | at most 0.8 ns | not measured | |
| read capture (DQ valid 2.2 ns each side) | setup and hold met | not measured | |
| command, address, CS, CKE | valid 10 ns each side of ck_out | 14.5 ns each side by design; not timed with a tree | |
| requestor ports | 3.3 ns in and out | constrained; early sign-off passes | run 4 |
| register port | 20 ns in and out | constrained; early sign-off passes | run 4 |
| starting utilization | 53% | 54.3% at placement | run 4 |
| static IR drop | 3% per rail | not measured | |
| size | about 31,000 cells | 41,331 synthesized, 47,190 placed | run 4 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | signoff |

## What is closed and what is open

Closed:
- Specification, interface description, review table, model description
  and integration notes (all in `doc/`).
- Full RTL, with `LOOKAHEAD` 1 (the value that brings the placed count nearest
  31,000; see the specification).
- Self-checking testbench of twelve runs with a DRAM model, a reference model
  of per-core ordering and phase assertions; all pass, also from random and
  all-ones start states. The Murphi counterexamples are replayed through the
  ports.
- Murphi models of ordering and of the issue pipeline (`make model`, outside
  CI). They pass with the window of one that the RTL is built with.
- Constraints for `func` and `shift`, and the flow through placement with a
  designed floorplan, power grid, scan replacement and 14 chains.
- Placed timing within 5% of the period at the slow corner (run 4), and no
  global-route overflow (run 5).
- Four-state reset simulation in Icarus: no control output is unknown after
  reset (`make reset-x`), and the check fails on an RTL copy whose CKE
  register has lost its reset (`make reset-x-fault`). Both run in CI.

Open:
- Clock tree: the placed spine of the specification is not built, and the stock
  tree misses the insertion and skew limits.
- Detailed routing, antennas, fill, GDS, LEF, Liberty and SPEF views, and the
  full `signoff run` in both modes; DRC and LVS.
- Coverage in CI and RTL freeze.
- `make model` fails on one run, the issue pipeline with a window of two and
  port stalls (R3-6), whose case file is not replayed by the bench, since the
  bench cannot restart a stopped port there.
- Scan shift simulation, and the checking scripts for insertion, skew, lane
  spread and capture slack (`scripts/clock_report.tcl` only reports).
- Mutants that survive the bench, each looked at and none caught by a test
  through the ports: `register_port.v:109` and `:134` (the held request fields
  are stable whenever the core samples them), `read_control.v:138` (the
  unreset beat-pair register is never read while invalid), `rank_engine.v:74`
  (moves a refresh by 2 tCK, inside its allowance), `rank_engine.v:270` (one
  passed-over case on rank 3) and `line_store.v:365` (a credit that is wrong
  only while it is not read).
- Weaknesses found by reasoning and listed in the review table: an extra
  strobe edge in the preamble is left to ECC (R3-3), a read gate latch that
  powers up open can shift the first line after power-up (R3-4), and with a
  window of two the Murphi model finds a read head passed too often under
  port stalls (R3-6; the RTL is built with a window of one, for which that
  model run passes).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kulan_ddrc.v` |
| `tb/` | testbench, DRAM model, reference model |
| `model/` | Murphi models of the ordering protocol and the issue pipeline |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan and repair hooks |
| `scripts/` | floorplan and scan check, path report, layout picture, CI steps |
| `signoff/` | sign-off configuration; the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs that the checks read |

## Tools and commands

The project needs the installed `signoff` command (the sign-off of this
project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys, OpenROAD, Verilator and, for `make model`, the Debian
package `rumur`. The reset check uses Icarus Verilog.

| command | does |
|---|---|
| `make ci` | the test command: function checks, the flow through placement, early sign-off, floorplan check and its fault case |
| `make bench` | lock, design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | the flow, each stage rerun when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make reset-x`, `make reset-x-fault` | four-state reset simulation, and its fault case |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the full `signoff run` on the latest flow results |

`build/` holds every result and is not committed.
