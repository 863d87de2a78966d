#!/usr/bin/env python3
"""Late and early timing models of one corner, from the written model and the block's own arc timing."""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
EDGES = ("rising_edge", "falling_edge")


def read_arcs(path):
    arcs = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = (row["port"], row["related"], row["type"], row["data"], row["analysis"])
            if key in arcs:
                raise ValueError(f"{path}: {key} listed twice")
            arcs[key] = {"value": float(row["value"]), "load": float(row["load"]) if row["load"] else None,
                         "driver": float(row["driver"]) if row["driver"] else None,
                         "clock_driver": float(row["clock_driver"])}
    return arcs


def read_drivers(path):
    drivers = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            drivers[(row["port"], row["data"], row["analysis"])] = float(row["driver"])
    return drivers


def wrapper(netlist, target):
    text = netlist.read_text()
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    names = [name for _, _, name in declarations]
    lines = ["module kulan_ddrc_top (" + ", ".join(names) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  kulan_ddrc u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


# Input driving cells
#
# In the block, sign-off's driving cell drives the port's routed net. At the
# top it drives the model's pin capacitance, lumped, and on a long net (the
# scan inputs, the resets) it is tens of picoseconds faster there. Each arc takes the
# difference of its data and clock drivers wherever the top would come out
# better, never where it would come out worse.
def driver_correction(key, arc, drivers):
    port, related, kind, data, analysis = key
    clock_edge = "rise" if "rising" in kind else "fall"
    if kind in CHECKS:
        clock_analysis = "min" if analysis == "max" else "max"
        top_data = drivers.get((port, data, analysis))
        top_clock = drivers.get((related, clock_edge, clock_analysis))
        if top_data is None or top_clock is None or arc["driver"] is None:
            raise ValueError(f"{key}: no driver delay at the top or in the block")
        data_change = top_data - arc["driver"]
        clock_change = top_clock - arc["clock_driver"]
        gain = clock_change - data_change if analysis == "max" else data_change - clock_change
        return max(0.0, gain)
    top_clock = drivers.get((related, clock_edge, analysis))
    if top_clock is None:
        raise ValueError(f"{key}: no driver delay of {related} at the top")
    clock_change = top_clock - arc["clock_driver"]
    return max(0.0, -clock_change) if analysis == "max" else -max(0.0, clock_change)


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, point in enumerate(index[:-1]) if point <= load)
    slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
    return values[low] + slope * (load - index[low])


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def write_model(written, arcs, side, corner, target, used):
    pin = related = kind = table = None
    index = None
    lines = []
    for line in written.splitlines():
        found = re.match(r"\s*library \((\S+)\)", line)
        if found:
            line = line.replace(found.group(1), f"kulan_ddrc_{corner}_{side}")
        if re.match(r"\s*comment\s*:", line):
            line = re.sub(r'".*"', f'"{side} model of kulan_ddrc at the {corner} corner, written by model_libs.py"', line)
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, related, kind = found.group(1), None, None
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
        if found:
            table = found.group(1)
            data = "rise" if "rise" in table else "fall"
            index = None
        found = re.match(r'(\s*)index_1\("([^"]+)"\)', line)
        if found:
            index = numbers(found.group(2))
        found = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if found and kind in CHECKS + EDGES and table:
            if kind in CHECKS:
                analysis = "max" if kind.startswith("setup") else "min"
            else:
                analysis = "max" if side == "late" else "min"
            key = (pin, related, kind, data, analysis)
            if key not in arcs:
                raise ValueError(f"no timing of the arc {key}")
            value, load = arcs[key]["value"], arcs[key]["load"]
            used.add(key)
            if kind in CHECKS:
                line = f'{found.group(1)}values("{value:.5f}");'
            else:
                if index is None or load is None:
                    raise ValueError(f"{key}: table without index or arc without load")
                old = numbers(found.group(2))
                shift = value - interpolate(index, old, load)
                line = f'{found.group(1)}values("' + ",".join(f"{entry + shift:.5f}" for entry in old) + '");'
            table = None
        if re.match(r"\s*(rise_transition|fall_transition)\(", line):
            table = None
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", required=True, help="model from write_timing_model")
    parser.add_argument("--arcs", required=True, help="arc table from model_arcs.tcl")
    parser.add_argument("--drivers", required=True, help="driving cells and derates of the constraints")
    parser.add_argument("--netlist", required=True, help="netlist view, for the ports of the top")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True, help="folder for the first models and the top")
    parser.add_argument("--output", required=True, help="folder of the views")
    arguments = parser.parse_args()

    written = Path(arguments.written).read_text()
    arcs = read_arcs(arguments.arcs)
    work = Path(arguments.work)
    corner = arguments.corner

    # First models, with the arcs as the block times them
    used = set()
    first = {}
    for side in ("late", "early"):
        first[side] = work / f"kulan_ddrc_{corner}_{side}_first.lib"
        write_model(written, arcs, side, corner, first[side], used)
    unused = sorted(set(arcs) - used)
    if unused:
        print(f"model_libs: {len(unused)} timed arcs have no table in the written model, first {unused[0]}", file=sys.stderr)
        return 1

    # Driving cells at a top that holds the first models
    top = work / f"kulan_ddrc_{corner}_top.v"
    wrapper(Path(arguments.netlist), top)
    table = work / f"kulan_ddrc_{corner}_top_drivers.tsv"
    environment = {**os.environ, "DRIVER_CORNER": corner, "DRIVER_LATE": str(first["late"]),
                   "DRIVER_EARLY": str(first["early"]), "DRIVER_TOP": str(top),
                   "DRIVER_SDC": arguments.drivers, "DRIVER_TABLE": str(table)}
    with open(work / f"kulan_ddrc_{corner}_top_drivers.log", "w") as log:
        status = subprocess.run(["sta", "-no_splash", "-exit", "flow/model_drivers.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0 or "DONE model_drivers" not in (work / f"kulan_ddrc_{corner}_top_drivers.log").read_text():
        print(f"model_libs: the driver session at {corner} ended with status {status}", file=sys.stderr)
        return 1
    drivers = read_drivers(table)

    corrections = []
    for key, arc in arcs.items():
        change = driver_correction(key, arc, drivers)
        arc["value"] += change
        if change:
            corrections.append((abs(change), key))
    for side in ("late", "early"):
        write_model(written, arcs, side, corner, Path(arguments.output) / f"kulan_ddrc_{corner}_{side}.lib", set())
    largest = max(corrections) if corrections else (0.0, None)
    print(f"model_libs: {corner}: {len(used)} arc tables written into the late and early models, "
          f"{len(corrections)} moved for the input drivers, by {largest[0]:.3f} ns at most ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
