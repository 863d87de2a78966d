#!/usr/bin/env python3
"""Read-back of the hand-off views in the tools that use them (from the project root)."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
INTERFACES = {
    "requestor": r"core\d_",
    "register": r"reg_",
    "command": r"ddr_",
    "write_lanes": r"(dq_out|dm_out|dq_oe|dqs_oe)\[",
    "read_lanes": r"dq_in\[",
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Tolerances
#
# The flat constraints of each corner count port budgets from the register
# that sign-off counts them from, and the view's extraction differs a little
# from sign-off's: 20 ps between the routed netlist and sign-off. A timing
# model may be pessimistic by any
# amount, and optimistic by 10 ps at most, which is the rounding of the
# reports that its arcs are timed from.
PIN_NM = 5
NETLIST_NS = 0.020
MODEL_NS = 0.010
SESSION_SECONDS = 1200
FORWARDED = re.compile(r"(ck_out|dqs_out\[\d+\])$")

misses = 0


def miss(message):
    global misses
    misses += 1
    print("MISS " + message)


def figure(name, corner, value, bound, limit):
    global misses
    passed = value <= limit if bound == "max" else value >= limit
    if not passed:
        misses += 1
    print(f"FIGURE {name} {corner} {value:.3f} {bound} {limit:.3f} {'pass' if passed else 'fail'}")


# Layout: the LEF and the GDS together in KLayout

def layer_numbers(map_file):
    pins, labels, obstructions, drawn = {}, {}, {}, {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = words
        entry = (int(number), int(datatype))
        if name == "NAME" and kinds.endswith("/PIN"):
            labels[kinds.split("/")[0]] = entry
        elif name == "DIEAREA":
            drawn["outline"] = entry
        elif kinds == "PIN,LEFPIN":
            pins[name] = entry
        elif kinds == "LEFOBS":
            obstructions[name] = entry
        elif kinds.startswith("NET,"):
            drawn[name] = entry
    return pins, labels, obstructions, drawn


def box_text(box, dbu):
    return "({:.3f} {:.3f} {:.3f} {:.3f})".format(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def check_layout(views, lef_path, netlist_ports):
    import klayout.db as db

    map_file = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.map"
    pins, labels, obstructions, drawn = layer_numbers(map_file)
    for layer in LAYERS:
        if layer not in pins or layer not in labels or layer not in drawn:
            miss(f"layout: {layer} missing from {map_file}")
            return

    gds = db.Layout()
    gds.read(str(views / "kulan_ddrc.gds"))
    tops = [cell.name for cell in gds.top_cells()]
    if tops != ["kulan_ddrc"]:
        miss(f"layout: GDS top cells are {tops}, not kulan_ddrc")
        return
    top = gds.top_cell()

    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = str(map_file)
    options.lefdef_config.pin_property_name = "pin"
    lef = db.Layout()
    lef.read(str(lef_path), options)
    macro = lef.cell("kulan_ddrc")
    if macro is None:
        miss(f"layout: {lef_path} holds no macro kulan_ddrc")
        return
    tolerance = int(round(PIN_NM / 1000 / gds.dbu))
    scale = round(lef.dbu / gds.dbu)

    # Outline
    outline = gds.find_layer(*drawn["outline"])
    gds_outline = top.bbox_per_layer(outline) if outline is not None else db.Box()
    lef_outline = macro.bbox().transformed(db.ICplxTrans(scale))
    for name, box in (("GDS", gds_outline), ("LEF", lef_outline)):
        print(f"OUTLINE {name} {box_text(box, gds.dbu)}")
    if gds_outline.empty() or lef_outline != gds_outline:
        miss(f"layout: outline {box_text(lef_outline, gds.dbu)} in the LEF, {box_text(gds_outline, gds.dbu)} in the GDS")

    # Pins of the LEF, by name, and of the GDS, named by their labels
    lef_pins, gds_pins = {}, {}
    lef_regions, gds_regions = {}, {}
    for layer in LAYERS:
        lef_regions[layer] = db.Region()
        index = lef.find_layer(*pins[layer])
        if index is not None:
            for shape in macro.shapes(index).each():
                box = shape.bbox().transformed(db.ICplxTrans(scale))
                lef_pins.setdefault(shape.property("pin"), []).append((layer, box))
                lef_regions[layer].insert(box)
        gds_regions[layer] = db.Region()
        index = gds.find_layer(*pins[layer])
        if index is None:
            continue
        shapes = [shape.bbox() for shape in top.shapes(index).each()]
        for box in shapes:
            gds_regions[layer].insert(box)
        text_index = gds.find_layer(*labels[layer])
        if text_index is None:
            continue
        for text in top.shapes(text_index).each():
            if not text.is_text():
                continue
            point = db.Point(text.text_pos.x, text.text_pos.y)
            under = [box for box in shapes if box.contains(point)]
            gds_pins.setdefault(text.text_string, []).append((layer, under[0] if under else None))

    supplies = [name for name in lef_pins if name in ("VDD", "VSS")]
    signals = sorted(set(lef_pins) - set(supplies))
    print(f"PINS LEF {len(signals)} signal {len(supplies)} supply, GDS {len(gds_pins)} labelled, netlist {len(netlist_ports)} ports")
    for name in sorted(set(netlist_ports) - set(signals)):
        miss(f"layout: netlist port {name} has no LEF pin")
    for name in sorted(set(signals) - set(netlist_ports)):
        miss(f"layout: LEF pin {name} is no port of the netlist")

    # Signal pins: one shape each, on an edge, where the GDS has it
    moved = 0
    for name in signals:
        shapes = lef_pins[name]
        if len(shapes) != 1:
            miss(f"layout: LEF pin {name} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        if not any(
            (box.left == lef_outline.left, box.right == lef_outline.right,
             box.bottom == lef_outline.bottom, box.top == lef_outline.top)):
            miss(f"layout: LEF pin {name} {box_text(box, gds.dbu)} is off the edge")
        found = gds_pins.get(name, [])
        if len(found) != 1 or found[0][1] is None:
            miss(f"layout: pin {name} has {len(found)} labelled pin shapes in the GDS")
            continue
        gds_layer, gds_box = found[0]
        if gds_layer != layer:
            miss(f"layout: pin {name} is on {layer} in the LEF, on {gds_layer} in the GDS")
            continue
        offset = max(abs(box.left - gds_box.left), abs(box.right - gds_box.right),
                     abs(box.bottom - gds_box.bottom), abs(box.top - gds_box.top))
        if offset > tolerance:
            moved += 1
            miss(f"layout: pin {name} {layer} at {box_text(box, gds.dbu)} in the LEF, {box_text(gds_box, gds.dbu)} in the GDS")
    figure("layout_pins_moved", "all", moved, "max", 0)

    # Supply pins: the TopMetal1 straps, the same in both, each label on its own net's straps
    for layer in LAYERS:
        if layer != "TopMetal1" and any(shape_layer == layer for name in supplies for shape_layer, _ in lef_pins[name]):
            miss(f"layout: supply pin shapes on {layer}")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            miss(f"layout: LEF has no supply pin {name}")
            continue
        own = db.Region()
        for layer, box in lef_pins[name]:
            if layer == "TopMetal1":
                own.insert(box)
        for layer, box in gds_pins.get(name, []):
            if box is None or own.interacting(db.Region(box)).is_empty():
                miss(f"layout: GDS label {name} is not on a LEF {name} strap")
        print(f"SUPPLY {name} TopMetal1 straps in the LEF {own.count()}, labels in the GDS {len(gds_pins.get(name, []))}")
    difference = (lef_regions["TopMetal1"] ^ gds_regions["TopMetal1"]).area() * gds.dbu ** 2
    figure("layout_supply_pin_difference_um2", "all", difference, "max", 0.0)

    # Obstructions: the outline on Metal1 to Metal5, nothing above
    for layer in LAYERS:
        index = lef.find_layer(*obstructions[layer])
        region = db.Region()
        if index is not None:
            region.insert(macro.shapes(index))
        region = region.transformed(db.ICplxTrans(scale))
        if layer in BLOCKED and not (region ^ db.Region(lef_outline)).is_empty():
            miss(f"layout: LEF obstruction on {layer} is {box_text(region.bbox(), gds.dbu)}, not the outline")
        if layer not in BLOCKED and not region.is_empty():
            miss(f"layout: LEF obstructs {layer}")

    # With TopMetal1 open in the LEF, every TopMetal1 shape of the GDS must be a pin
    for layer in ("TopMetal1", "TopMetal2"):
        index = gds.find_layer(*drawn[layer])
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        outside = (region - gds_regions["TopMetal1"]).area() * gds.dbu ** 2
        figure(f"layout_{layer}_outside_pins_um2", "all", outside, "max", 0.0)


# Timing: sign-off's port slacks

def read_signoff(signoff, corner):
    slacks = {}
    table = signoff / "timing/func" / CORNERS[corner] / "sta.tsv"
    with open(table) as rows:
        for row in rows:
            if not row.startswith("slack\t"):
                continue
            fields = row.rstrip("\n").split("\t")
            delay, kind, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if kind in ("output setup", "output hold"):
                port, endpoint = end, None
            elif kind in ("setup", "hold"):
                port, endpoint = start, end
            else:
                continue
            check = "setup" if delay == "max" else "hold"
            slacks.setdefault((port, check), []).append((value, endpoint))
    return slacks


def interface_of(port):
    for name, pattern in INTERFACES.items():
        if re.match(pattern, port):
            return name
    return None


# Ports of the model with a data arc, and the checks that each one takes part
# in at the top. The forwarded clocks are clocks there, and their arcs are
# timed in the checks of the command and write-lane ports.
def model_ports(library):
    ports = {}
    pin = None
    for line in library.read_text().splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if not found:
            continue
        kind = found.group(1)
        if kind.startswith("setup"):
            checks = {"setup"}
        elif kind.startswith("hold"):
            checks = {"hold"}
        elif kind in ("rising_edge", "falling_edge"):
            checks = {"setup", "hold"}
        else:
            continue
        ports.setdefault(pin, set()).update(checks)
    return {port: checks for port, checks in ports.items() if not FORWARDED.match(port)}


def wrapper(netlist, target):
    text = netlist.read_text()
    header = text[:text.index(");") + 2]
    module = re.match(r"\s*module\s+kulan_ddrc\s*\(", header)
    if module is None:
        raise RuntimeError(f"{netlist} does not start with module kulan_ddrc")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    names = [name for _, _, name in declarations]
    lines = ["module kulan_ddrc_top (" + ", ".join(names) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  kulan_ddrc u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return names


def port_bits(netlist):
    text = netlist.read_text()
    bits = []
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        if high:
            bits += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            bits.append(name)
    return bits


# The flat constraints count port budgets from a register's clock pin inside
# the block (-reference_pin), the same register as sign-off at each corner. At
# the top that pin is gone, so each such delay is moved by that pin's clock
# arrival, which the netlist session reads: late for a -max delay at an input
# and early for its -min, the other way round at an output.
def top_constraints(source, target, references):
    text = source.read_text().replace("\\\n", " ")
    pattern = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\](.*) "
                         r"-reference_pin \[get_pins \{([^}]+)\}\](.*)$")
    lines = []
    for line in text.splitlines():
        found = pattern.match(line)
        if found:
            command, value, clock, before, pin, after = found.groups()
            if pin not in references:
                raise RuntimeError(f"no clock arrival at the reference pin {pin} from the netlist session")
            bound = re.search(r" -(min|max) ", before + " ")
            if bound is None:
                raise RuntimeError(f"delay with neither -min nor -max: {line}")
            late = (bound.group(1) == "max") == (command == "set_input_delay")
            arrival = references[pin][0 if late else 1]
            shift = arrival if command == "set_input_delay" else -arrival
            line = f"{command} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}]{before}{after}"
        elif "get_pins" in line:
            raise RuntimeError(f"constraint on an inner pin: {line}")
        lines.append(line)

    # The late and early models already hold the block's derates
    lines.append("set_timing_derate -cell_delay -early 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -cell_delay -late 1.0 [get_cells u_block]")
    target.write_text("\n".join(lines) + "\n")


def run_session(environment, log):
    command = ["sta", "-no_splash", "-exit", "scripts/views_timing.tcl"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {SESSION_SECONDS} s"
    text = Path(log).read_text()
    if status != 0 or "\nDONE " not in text:
        return f"ended with status {status} before its last step"
    return None


def results(log):
    setup, worst, ports, listed = [], {}, {}, {}
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "REFERENCE" and len(words) == 4:
            listed[("reference", words[1])] = (float(words[2]), float(words[3]))
        elif words[0] == "SETUP":
            setup.append(line)
        elif words[0] == "WORST":
            worst[words[3]] = float(words[4])
        elif words[0] in ("PORT", "LISTED"):
            figures = (float(words[5]), float(words[6])) if len(words) == 7 else None
            (ports if words[0] == "PORT" else listed)[(words[3], words[4])] = figures
    return setup, worst, ports, listed


def check_timing(views, signoff, output, corners):
    report = json.loads((signoff / "report.json").read_text())["figures"]
    slacks = {corner: read_signoff(signoff, corner) for corner in corners}
    ports = model_ports(views / f"kulan_ddrc_{corners[0]}_late.lib")
    for corner in corners[1:]:
        for side in ("late", "early"):
            if model_ports(views / f"kulan_ddrc_{corner}_{side}.lib") != ports:
                miss(f"timing: the {side} model at {corner} has other arcs than the late model at {corners[0]}")
    print(f"MODEL_PORTS {len(ports)} ports with data arcs, "
          f"{sum(len(checks) for checks in ports.values())} port checks at each corner")
    netlist = views / "kulan_ddrc.v"
    top = output / "kulan_ddrc_top.v"
    wrapper(netlist, top)

    # One sta session for each view, corner and mode: the netlist first, since
    # the model's top takes the reference registers' arrivals from it
    netlist_sessions = {}
    bases = {}
    for corner in corners:
        items = []
        for port in sorted(ports):
            for check in sorted(ports[port]):
                listed = slacks[corner].get((port, check))
                items.append(f"{port}|{check}|{min(listed)[1] or '' if listed else ''}")
        item_file = output / f"ports_{corner}.txt"
        item_file.write_text("\n".join(items) + "\n")
        bases[corner] = {"CHECK_VIEWS": str(views), "CHECK_CORNER": corner, "CHECK_PORTS": str(item_file)}
        for mode in ("func", "shift"):
            netlist_sessions[("netlist", mode, corner)] = {**bases[corner], "CHECK_PART": "netlist", "CHECK_MODE": mode}
    logs = {}
    found = {}

    def run_all(sessions):
        for key in sessions:
            logs[key] = output / f"{key[0]}_{key[1]}_{key[2]}.log"
        with ThreadPoolExecutor(max_workers=4) as pool:
            errors = dict(zip(sessions, pool.map(lambda key: run_session(sessions[key], logs[key]), sessions)))
        for key, error in errors.items():
            if error:
                miss(f"timing: {key[0]} session, {key[1]} at {key[2]}, {error} (see {logs[key]})")
            else:
                found[key] = results(logs[key])

    run_all(netlist_sessions)
    model_sessions = {}
    for corner in corners:
        if ("netlist", "func", corner) not in found:
            continue
        references = {pin[1]: times for pin, times in found[("netlist", "func", corner)][3].items()
                      if pin[0] == "reference"}
        sdc = output / f"kulan_ddrc_top_{corner}.sdc"
        try:
            top_constraints(views / f"kulan_ddrc_func_{corner}.sdc", sdc, references)
        except RuntimeError as error:
            miss(f"timing: top constraints at {corner}: {error}")
            continue
        model_sessions[("model", "func", corner)] = {**bases[corner], "CHECK_PART": "model", "CHECK_MODE": "func",
                                                     "CHECK_TOP": str(top), "CHECK_SDC": str(sdc)}
    run_all(model_sessions)

    # Constraints clean, and the whole netlist as sign-off saw it
    for (part, mode, corner), (setup, worst, _, _) in sorted(found.items()):
        for line in setup:
            if " miss " in line or " other " in line:
                miss(f"timing: check_setup on the {part}, {mode} at {corner}: {line.split(' ', 4)[4]}")
        accepted = sorted({line.split()[4] for line in setup if " accepted " in line})
        print(f"CHECK_SETUP {part} {mode} {corner} accepted: {' '.join(accepted) or 'none'}")
        if part != "netlist":
            continue
        for check in ("setup", "hold"):
            name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if name not in report or check not in worst:
                miss(f"timing: no worst {check} slack for {mode} at {corner}")
                continue
            print(f"WORST {mode} {corner} {check} netlist {worst[check]:.3f} sign-off {report[name]:.3f}")
            figure(f"netlist_{mode}_worst_{check}_difference_ns", corner, abs(worst[check] - report[name]), "max", NETLIST_NS)

    # Every port check of the model against sign-off
    #
    # Sign-off lists the worst path of each endpoint. Where a port's own worst
    # clocked path is among them, the lower of sign-off's figure and the routed
    # netlist's counts; elsewhere the netlist's, which matches sign-off on every
    # listed path.
    table = [["interface", "port", "corner", "check", "reference", "sign-off", "netlist", "liberty",
              "pessimism", "verdict"]]
    pessimism = {}
    optimistic = 0
    untimed = 0
    for corner in corners:
        netlist_ports, netlist_listed = found.get(("netlist", "func", corner), (None, None, {}, {}))[2:]
        model_slacks = found.get(("model", "func", corner), (None, None, {}, {}))[2]
        if not netlist_ports or not model_slacks:
            continue
        for port in sorted(ports):
            interface = interface_of(port) or "other"
            for check in sorted(ports[port]):
                own = netlist_ports.get((port, check))
                model = model_slacks.get((port, check))
                listed = slacks[corner].get((port, check))
                if own is None and model is None:
                    untimed += 1
                    table.append([interface, port, corner, check, "none", "", "", "", "", "untimed in both"])
                    continue
                if own is None or model is None:
                    miss(f"timing: {check} at {port} ({corner}) is timed only in the {'netlist' if own else 'model'}")
                    continue
                reference, source = own[0], "netlist"
                if listed:
                    value, endpoint = min(listed)
                    on_path = netlist_listed.get((port, check), own) if endpoint else own
                    if on_path is None or abs(on_path[0] - value) > NETLIST_NS:
                        miss(f"timing: netlist {check} slack at {port} ({corner}) on sign-off's path is "
                             f"{'missing' if on_path is None else f'{on_path[0]:.3f}'}, sign-off's {value:.3f}")
                    if abs(value - own[0]) <= NETLIST_NS and value <= own[0]:
                        reference, source = value, "sign-off"
                margin = reference - model[0]
                if margin < -MODEL_NS:
                    optimistic += 1
                    verdict = "fail"
                    miss(f"timing: Liberty {check} slack at {port} ({corner}) is {model[0]:.3f}, "
                         f"{-margin:.3f} above the {source} figure {reference:.3f}")
                else:
                    verdict = "pass"
                pessimism.setdefault((interface, check, corner), []).append(margin)
                table.append([interface, port, corner, check, source,
                              f"{min(listed)[0]:.3f}" if listed else "", f"{own[0]:.3f}", f"{model[0]:.3f}",
                              f"{margin:.3f}", verdict])
    (output / "ports.tsv").write_text("\n".join("\t".join(row) for row in table) + "\n")
    print(f"PORTS {len(table) - 1} port checks in {output / 'ports.tsv'}, {untimed} untimed in both views")
    print("PESSIMISM interface check corner count least median most")
    for (interface, check, corner), values in sorted(pessimism.items()):
        values = sorted(values)
        middle = len(values) // 2
        median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
        figures = " ".join(f"{value:.3f}".replace("-0.000", "0.000") for value in (values[0], median, values[-1]))
        print(f"PESSIMISM {interface} {check} {corner} {len(values)} {figures}")
    figure("liberty_paths_optimistic", "all", optimistic, "max", 0)
    for interface in list(INTERFACES) + ["other"]:
        count = sum(len(values) for (name, _, _), values in pessimism.items() if name == interface)
        if interface != "other" or count:
            figure(f"liberty_{interface}_paths_compared", "all", count, "min", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/views")
    parser.add_argument("--signoff", default="build/signoff/kulan_ddrc", help="sign-off folder of the same layout")
    parser.add_argument("--output", default="build/views_check")
    parser.add_argument("--only", choices=["layout", "timing"])
    parser.add_argument("--fault", help="awk script applied to the LEF before it is read")
    parser.add_argument("--fault-model", help="awk script applied to every timing model before it is read")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    signoff = Path(arguments.signoff)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    print(f"VIEWS {views}")
    if arguments.only != "layout":
        print(f"SIGNOFF {signoff}")

    needed = ["kulan_ddrc.gds", "kulan_ddrc.lef", "kulan_ddrc.v"]
    needed += [f"kulan_ddrc_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
    needed += [f"kulan_ddrc_{corner}.spef" for corner in CORNERS]
    needed += [f"kulan_ddrc_{corner}_{side}.lib" for corner in CORNERS for side in ("late", "early")]
    for name in needed:
        if not (views / name).is_file():
            miss(f"views: {views / name} missing")
    if arguments.only != "layout":
        for name in ["report.json"] + [f"timing/func/{CORNERS[corner]}/sta.tsv" for corner in CORNERS]:
            if not (signoff / name).is_file():
                miss(f"sign-off: {signoff / name} missing")
    if misses:
        print(f"RESULT views_check fail {misses}")
        return 1

    lef = views / "kulan_ddrc.lef"
    if arguments.fault:
        print(f"FAULT {arguments.fault}")
        faulty = output / "kulan_ddrc_fault.lef"
        with open(faulty, "w") as target:
            subprocess.run(["awk", "-f", arguments.fault, str(lef)], stdout=target, check=True)
        lef = faulty

    if arguments.only != "timing":
        check_layout(views, lef, port_bits(views / "kulan_ddrc.v"))
    if arguments.only != "layout":
        timed = views
        if arguments.fault_model:
            print(f"FAULT {arguments.fault_model}")
            timed = output / "fault_views"
            timed.mkdir(exist_ok=True)
            for view in views.iterdir():
                copy = timed / view.name
                if copy.is_symlink() or copy.exists():
                    copy.unlink()
                if view.name.endswith(("_late.lib", "_early.lib")):
                    with open(copy, "w") as target:
                        subprocess.run(["awk", "-f", arguments.fault_model, str(view)], stdout=target, check=True)
                else:
                    copy.symlink_to(view.resolve())
        check_timing(timed, signoff, output, list(CORNERS))

    print(f"RESULT views_check {'fail ' + str(misses) if misses else 'pass'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
