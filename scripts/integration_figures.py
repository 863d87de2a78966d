#!/usr/bin/env python3
"""Clock, port, model and power tables of the integration notes, from a sign-off run, its views and the clock report (from the project root)."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CORNERS = [("slow", "slow", "slow_1p08V_125C"), ("typical", "typ", "typ_1p20V_25C"), ("fast", "fast", "fast_1p32V_m40C")]
CLOCKS = ["clk_core", "clk_reg"]

# Pins, budget, direction and name pattern of each interface
INTERFACES = [
    ("requestor inputs (``coreN_req_*``, ``coreN_wr_*``, ``coreN_rd_ready``)",
     "3.3 ns against ``clk_core``", "input", r"core\d_"),
    ("requestor outputs (``coreN_req_ready``, ``coreN_wr_ready``, ``coreN_rd_*``)",
     "3.3 ns against ``clk_core``", "output", r"core\d_"),
    ("register inputs (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``)",
     "20 ns against ``clk_reg``", "input", r"reg_"),
    ("register outputs (``reg_ack``, ``reg_rdata``)",
     "20 ns against ``clk_reg``", "output", r"reg_"),
    ("DRAM commands (``ddr_*``)",
     "valid 10 ns before and after each ``ck_out`` rising edge at the pins", "output", r"ddr_"),
    ("write lanes (``dq_out``, ``dm_out``, ``dq_oe``, ``dqs_oe``)",
     "within 0.4 ns of the lane's ``dqs_out`` edge", "output", r"(dq_out|dm_out|dq_oe|dqs_oe)\["),
    ("read lanes (``dq_in``)",
     "valid 2.2 ns before and after each ``dqs_in`` edge at the pins", "input", r"dq_in\["),
]

# Power groups of sign-off's report, in the order of the table
POWER = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("total", "power_mw"),
    ("of which leakage", "leakage_power_mw"),
]

missing = []


def lack(message):
    missing.append(message)
    return None


def read_report(signoff):
    path = signoff / "report.json"
    if not path.is_file():
        return lack(f"{path} missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return lack(f"{path} unreadable ({error})")
    if report.get("top") != "kulan_ddrc":
        return lack(f"{path} is a report of {report.get('top')}, not kulan_ddrc")
    return report


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        return lack(f"figure {name} missing from {path}")
    return float(value)


def item_text(report, check, name, path):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    return lack(f"item {check}/{name} missing from {path}")


# Clock insertion: least and most pin-to-register path of each corner's
# timing model, and sign-off's mean arrival at the registers

def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    opening = text.find("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position]
    return None


def read_library(library):
    if not library.is_file():
        return lack(f"{library} missing")
    text = library.read_text()
    if not re.search(rf"^library \({library.stem}\)", text, re.M):
        return lack(f"{library} is not the library {library.stem}")
    return text


def tree_paths(library, text, clock):
    body = liberty_pin(text, clock)
    if body is None:
        return lack(f"pin {clock} missing from {library}")
    paths = {"min": [], "max": []}
    for arc in body.split("timing()")[1:]:
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", arc)
        if kind:
            paths[kind.group(1)] += [float(value) for value in re.findall(r'values\(\s*"([-0-9.eE+]+)"\s*\)', arc)]
    if not paths["min"] or not paths["max"]:
        return lack(f"no min and max clock tree path on {clock} in {library}")
    return min(paths["min"]), max(paths["max"])


def clock_rows(report, signoff, views):
    libraries = {}
    for _, short, _ in CORNERS:
        library = views / f"kulan_ddrc_{short}_late.lib"
        libraries[short] = (library, read_library(library))
    rows = []
    for clock in CLOCKS:
        for label, short, full in CORNERS:
            library, text = libraries[short]
            paths = tree_paths(library, text, clock) if text is not None else None
            arrival = figure(report, f"clock_arrival_{clock}_func_{full}_ns", signoff / "report.json")
            if paths and arrival is not None:
                rows.append([f"``{clock}``", label, f"{paths[0]:.3f}", f"{paths[1]:.3f}", f"{arrival:.3f}"])
    return rows


# Clock targets from the clock report of the same layout, on the extraction
# scaled as sign-off reads each corner

CLOCK_REPORT_CORNERS = [("slow", "slow", "1.12"), ("fast", "fast", "0.88")]
LANES = 5


def clock_report_rows(reports, database):
    rows = []
    for label, short, factor in CLOCK_REPORT_CORNERS:
        path = reports / f"clock_report_{short}.txt"
        if not path.is_file():
            lack(f"{path} missing")
            continue
        text = path.read_text()
        if not re.search(rf"^DATABASE {re.escape(database)}$", text, re.M):
            lack(f"{path} is not a report of {database}")
            continue
        if not re.search(rf"^PARASITICS {short} extract_parasitics, capacitance x{re.escape(factor)}$", text, re.M):
            lack(f"{path} was not timed on the extraction scaled by {factor}")
            continue
        figures = dict(re.findall(rf"^FIGURE (\S+) {short} ([-0-9.]+) ", text, re.M))
        names = ["clk_core_insertion_ns", "clk_core_skew_ns"] + [f"dqs_in_{lane}_skew_ns" for lane in range(LANES)]
        absent = [name for name in names if name not in figures]
        if absent:
            lack(f"{', '.join(absent)} missing from {path}")
            continue
        strobe = max(float(figures[f"dqs_in_{lane}_skew_ns"]) for lane in range(LANES))
        rows.append([label, f"{float(figures['clk_core_insertion_ns']):.3f}", f"{float(figures['clk_core_skew_ns']):.3f}",
                     f"{strobe:.3f}"])
    return rows


# Port timing: worst slack of sign-off's listed paths at each interface
#
# sta.tsv lists the worst path of every endpoint. An input path counts where
# it starts at the pin, an output path where it ends there.

def port_slacks(signoff, full):
    table = signoff / "timing/func" / full / "sta.tsv"
    if not table.is_file():
        return lack(f"{table} missing")
    directions, paths = {}, []
    with open(table) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) > 2:
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack" and len(fields) > 6:
                paths.append(fields)
    worst = {}
    for fields in paths:
        delay, kind, end, start = fields[1], fields[2], fields[5], fields[6]
        if kind in ("output setup", "output hold"):
            port = end
        elif kind in ("setup", "hold"):
            port = start
        else:
            continue
        direction = directions.get(port)
        check = "setup" if delay == "max" else "hold"
        for index, (_, _, wanted, pattern) in enumerate(INTERFACES):
            if direction == wanted and re.match(pattern, port):
                value = float(fields[4])
                if (index, check) not in worst or value < worst[(index, check)]:
                    worst[(index, check)] = value
    for index, (pins, _, _, _) in enumerate(INTERFACES):
        for check in ("setup", "hold"):
            if (index, check) not in worst:
                lack(f"no {check} path through the {pins.split(' (')[0]} in {table}")
    return worst


def port_rows(signoff):
    slacks = [port_slacks(signoff, full) for _, _, full in CORNERS]
    if any(corner is None for corner in slacks):
        return []
    rows = []
    for index, (pins, budget, _, _) in enumerate(INTERFACES):
        for check in ("setup", "hold"):
            values = [corner.get((index, check)) for corner in slacks]
            if any(value is None for value in values):
                continue
            first = [pins, budget] if check == "setup" else ["", ""]
            rows.append(first + [check] + [f"{value:.3f}" for value in values])
    return rows


# Timing models against sign-off: the pessimism of each interface
#
# ports.tsv of the views check holds every port check of the models, with
# sign-off's figure less the model's. Setup counts at the slow corner and hold
# at the fast one.

MODEL_INTERFACES = [
    ("requestor", "requestor ports"),
    ("register", "register port"),
    ("command", "DRAM commands"),
    ("write_lanes", "write lanes"),
    ("read_lanes", "read lanes"),
    ("other", "resets and scan"),
]


def model_rows(check_folder):
    table = check_folder / "ports.tsv"
    if not table.is_file():
        return lack(f"{table} missing")
    margins = {}
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:4] != ["interface", "port", "corner", "check"] or "pessimism" not in header:
            return lack(f"{table} has no interface, port, corner, check and pessimism columns")
        column = header.index("pessimism")
        verdict = header.index("verdict")
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[verdict] == "fail":
                lack(f"{table} lists a failed port check: {row.strip()}")
            if fields[verdict] != "pass":
                continue
            margins.setdefault((fields[0], fields[2], fields[3]), []).append(float(fields[column]))
    result = []
    for interface, label in MODEL_INTERFACES:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            values = sorted(margins.get((interface, corner, check), []))
            if not values:
                lack(f"no {check} check of the {label} at {corner} in {table}")
                continue
            middle = len(values) // 2
            median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
            result.append([label if check == "setup" else "", f"{check}, {corner}", str(len(values))]
                          + [f"{value:.3f}".replace("-0.000", "0.000") for value in (values[0], median, values[-1])])
    return result


# Power and static IR drop

def power_rows(report, path):
    rows = []
    for label, name in POWER:
        value = figure(report, name, path)
        if value is not None:
            rows.append([label, f"{value:.3f}" if name == "leakage_power_mw" else f"{value:.2f}"])
    return rows


def workload(report, path):
    text = item_text(report, "power", "total", path)
    if text is None:
        return None
    found = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", text)
    if not found:
        return lack(f"no workload run, mode and corner in power/total of {path}: {text}")
    return found.groups()


def supply_voltage(signoff):
    log = signoff / "ir/VDD.log"
    if not log.is_file():
        return lack(f"{log} missing")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not found or float(found.group(1)) <= 0:
        return lack(f"no supply voltage in {log}")
    return float(found.group(1))


def drop_rows(report, signoff):
    path = signoff / "report.json"
    supply = supply_voltage(signoff)
    rows = []
    for rail in ("VDD", "VSS"):
        text = item_text(report, "ir", f"drop/{rail}", path)
        if text is None:
            continue
        found = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text)
        if not found:
            lack(f"drop/{rail} of {path} does not read as a drop, limit and place: {text}")
            continue
        percent, limit, millivolts, instance, x, y = found.groups()
        if supply is None:
            continue
        rows.append([
            rail,
            f"{float(millivolts):.2f} mV ({float(percent):.3f}%)",
            f"{float(limit):g}% ({float(limit) / 100 * supply * 1000:.0f} mV)",
            f"``{instance}``, ({float(x):.0f}, {float(y):.0f}) um",
        ])
    return rows


# Tables

def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            lines.append((lead + cell).rstrip())
    return lines


def write(path, source, tables):
    lines = [f".. Generated by scripts/integration_figures.py (make integration-figures) from {source}. Do not edit.", ""]
    for table in tables:
        lines += table + [""]
    path.write_text("\n".join(lines[:-1]) + "\n")
    print(f"integration_figures: {path} written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/kulan_ddrc", help="sign-off folder of the final layout")
    parser.add_argument("--views", default="build/views", help="views of the same layout")
    parser.add_argument("--views-check", default="build/views_check", help="views check of the same views")
    parser.add_argument("--run", required=True, help='the run that made both, for example "run 10"')
    parser.add_argument("--reports", default="build/reports", help="clock report of the same layout")
    parser.add_argument("--report-db", default="build/flow/results/ihp-sg13g2/kulan_ddrc/eco/6_final.odb",
                        help="the database that the clock report read")
    parser.add_argument("--output", default="doc")
    arguments = parser.parse_args()
    signoff, views, output, run = Path(arguments.signoff), Path(arguments.views), Path(arguments.output), arguments.run
    if not run.strip():
        print("integration_figures: no run named (--run)", file=sys.stderr)
        return 2

    # Every figure first, so that a missing one leaves the old files alone
    report = read_report(signoff)
    clocks, targets, ports, power, drop, load = [], [], [], [], [], None
    models = model_rows(Path(arguments.views_check))
    if report is not None:
        clocks = clock_rows(report, signoff, views)
        targets = clock_report_rows(Path(arguments.reports), arguments.report_db)
        ports = port_rows(signoff)
        power = power_rows(report, signoff / "report.json")
        load = workload(report, signoff / "report.json")
        drop = drop_rows(report, signoff)
    if missing:
        for message in missing:
            print(f"integration_figures: {message}", file=sys.stderr)
        print(f"integration_figures: {len(missing)} missing, nothing written", file=sys.stderr)
        return 1

    output.mkdir(parents=True, exist_ok=True)
    write(output / "integration_clocks.rst", f"{signoff} and {views} ({run})", [
        list_table(f"Clock insertion inside the block, {run} (ns)",
                   ["clock", "corner", "least, pin to register", "most, pin to register", "mean arrival, port budgets"],
                   clocks)])
    write(output / "integration_clock_targets.rst", f"{arguments.reports} of {arguments.report_db} ({run})", [
        list_table(f"Clock targets inside the block, {run} clock report, 5% derates (ns)",
                   ["corner", "``clk_core`` insertion", "``clk_core`` skew", "worst ``dqs_in`` tree skew"], targets)])
    write(output / "integration_ports.rst", f"{signoff} ({run})", [
        list_table(f"Port timing as the block sees it, {run} sign-off (ns)",
                   ["pins", "budget", "check", "slow", "typical", "fast"], ports)])
    write(output / "integration_models.rst", f"{arguments.views_check}/ports.tsv of {views} ({run})", [
        list_table(f"Timing models against sign-off, {run}: sign-off's slack less the model's (ns)",
                   ["interface", "check", "port checks", "least", "median", "most"], models)])
    run_name, mode, corner = load
    write(output / "integration_power.rst", f"{signoff} ({run})", [
        list_table(f"Power of ``{run_name}`` in {mode} mode at {corner}, {run} sign-off (mW)",
                   ["group", "power"], power),
        list_table(f"Static IR drop, {run} sign-off",
                   ["rail", "drop", "limit", "worst at"], drop)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
