#!/usr/bin/env python3
# Prefixed RTL copies and the lockstep top that the bench instantiates as kulan_ddrc
import pathlib
import re
import sys

TOP = "kulan_ddrc"
COPIES = ("gated", "ungated")

# Launching clock of each output port. The register port answers from its
# clk_reg flops. Every other output leaves a clk_core flop, the lane write
# path included: dq_oe and dqs_oe only pass through an AND with scan_mode,
# which the bench ties low, and scan_out is tied to zero until chains are
# stitched.
PORT_CLOCKS = [
    (r"reg_ack|reg_rdata", "clk_reg"),
    (r"core[0-3]_(req_ready|wr_ready|rd_valid|rd_data|rd_id|rd_last|rd_error)", "clk_core"),
    (r"ck_out|ddr_cke|ddr_cs_n|ddr_ras_n|ddr_cas_n|ddr_we_n|ddr_ba|ddr_addr", "clk_core"),
    (r"dq_out|dm_out|dq_oe|dqs_oe|dqs_out", "clk_core"),
    (r"scan_out", "clk_core"),
]

# Start of comparison on each clock: the first release of its reset
CLOCK_RESETS = {"clk_core": "rst_core_n", "clk_reg": "rst_reg_n"}

REPORT_LIMIT = 100


def fail(text):
    print(f"lockstep.py: {text}", file=sys.stderr)
    sys.exit(1)


def rename(files, prefix):
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if TOP not in names:
        fail(f"no module {TOP} in the {prefix} copy")

    # Every occurrence is renamed, so a net that shares a module name stays consistent
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for path, text in texts.items():
        path.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
    return texts


def top_ports(texts):
    for text in texts.values():
        header = re.search(r"^\s*module\s+" + TOP + r"\b[^;]*?\((.*?)\);", text, re.M | re.S)
        if header:
            body = re.sub(r"//.*", "", header.group(1))
            ports = re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", body)
            return [(direction, int(msb or 0) - int(lsb or 0) + 1, name) for direction, msb, lsb, name in ports]
    fail(f"no port list of {TOP}")


def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, name):
            return clock
    fail(f"output {name} has no launching clock in PORT_CLOCKS")


def wrapper(ports):
    lines = ["`timescale 1ns/1ps", f"module {TOP} ("]
    declarations = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"    {direction} wire {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines.append("    // Ungated outputs")
    for width, name in outputs:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    wire {vector}ungated_{name};")
    lines.append("")

    lines.append("    // The gated copy drives the bench")
    lines.append(f"    gated_{TOP} u_gated (")
    lines.append(",\n".join(f"        .{name} ({name})" for _, _, name in ports))
    lines.append("    );")
    lines.append("")
    lines.append(f"    ungated_{TOP} u_ungated (")
    lines.append(",\n".join(
        f"        .{name} ({'ungated_' if direction == 'output' else ''}{name})" for direction, _, name in ports))
    lines.append("    );")
    lines.append("")

    lines.append("    // Mismatch report")
    lines.append("    longint mismatches = 0;")
    lines.append("    bit port_reported [string];")
    lines.append("")
    lines.append(f"    // Beyond the first {REPORT_LIMIT} only the first mismatch of each port is printed")
    lines.append("    task automatic report(string clock, longint cycle, string port, logic [63:0] gated, logic [63:0] ungated);")
    lines.append("        mismatches++;")
    lines.append(f"        if (mismatches <= {REPORT_LIMIT} || !port_reported.exists(port))")
    lines.append("            $display(\"LOCKSTEP MISMATCH at %0.3f ns, %s cycle %0d: %s gated 'h%0h ungated 'h%0h\",")
    lines.append("                     $realtime, clock, cycle, port, gated, ungated);")
    lines.append("        port_reported[port] = 1'b1;")
    lines.append("    endtask")

    by_clock = {}
    for width, name in outputs:
        if width > 64:
            fail(f"output {name} is wider than the 64-bit report")
        by_clock.setdefault(port_clock(name), []).append(name)

    # Each clock's outputs are compared on its falling edge, half a period after
    # the rising edge that launches them, so the flops behind a clock gate
    # (a few delta cycles later) have settled as well.
    for clock, names in by_clock.items():
        reset = CLOCK_RESETS[clock]
        lines.append("")
        lines.append(f"    // {clock} outputs")
        lines.append(f"    bit {clock}_reset_seen = 1'b0;")
        lines.append(f"    bit {clock}_compare = 1'b0;")
        lines.append(f"    longint {clock}_cycles = 0;")
        lines.append("")
        lines.append(f"    always @(negedge {reset})")
        lines.append(f"        {clock}_reset_seen = 1'b1;")
        lines.append("")
        lines.append(f"    always @(posedge {reset})")
        lines.append(f"        if ({clock}_reset_seen)")
        lines.append(f"            {clock}_compare = 1'b1;")
        lines.append("")
        lines.append(f"    always @(negedge {clock}) begin")
        lines.append(f"        if ({clock}_compare) begin")
        lines.append(f"            {clock}_cycles++;")
        for name in names:
            lines.append(f"            if ({name} !== ungated_{name})")
            lines.append(f"                report(\"{clock}\", {clock}_cycles, \"{name}\", 64'({name}), 64'(ungated_{name}));")
        lines.append("        end")
        lines.append("    end")

    counts = " ".join(f"{clock} %0d" for clock in CLOCK_RESETS)
    values = ", ".join(f"{clock}_cycles" if clock in by_clock else "0" for clock in CLOCK_RESETS)
    lines.append("")
    lines.append("    // The bench takes its verdict from the last line not starting with a dash")
    lines.append(f"    final $display(\"- lockstep cycles {counts} mismatches %0d\", {values}, mismatches);")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        fail("usage: lockstep.py BUILD_FOLDER")
    build = pathlib.Path(sys.argv[1])

    ports = {}
    sources = []
    for copy in COPIES:
        files = [build / copy / line for line in (build / copy / "files.txt").read_text().split()]
        if not files:
            fail(f"empty file list of the {copy} copy")
        ports[copy] = top_ports(rename(files, copy + "_"))
        sources += files

    if ports["gated"] != ports["ungated"]:
        fail(f"{TOP} ports differ between the gated and the ungated copy")
    if not any(direction == "output" for direction, _, _ in ports["gated"]):
        fail(f"{TOP} has no outputs")

    top = build / "lockstep_top.sv"
    top.write_text(wrapper(ports["gated"]))
    print(" ".join(str(path) for path in sources + [top]))


main()
