#!/bin/sh
# Scan flush of every chain at 25 MHz in Icarus, on the gate-level netlist of a database
set -eu
results=build/flow/results/ihp-sg13g2/kulan_ddrc/base
database=${1:-${SCAN_DB:-$results/6_final.odb}}
fault=${2:-}
name=$(basename "$database" .odb)
if [ -n "$fault" ]; then
    name=$name-$(basename "$fault" .tcl)
fi
if [ ! -f "$database" ]; then
    echo "scan flush: no database $database"
    exit 1
fi
out=build/scan/$name
rm -rf "$out"
mkdir -p "$out"

# Netlist, with the fault applied to the database in memory
{
    echo "read_db $database"
    if [ -n "$fault" ]; then
        echo "source $fault"
    fi
    echo "write_verilog $out/netlist.v"
} > "$out/netlist.tcl"
openroad -exit -no_splash -threads 4 "$out/netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; exit 1; }

# Chains traced from scan_out back to scan_in
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 - "$out" "$cells/sg13g2_stdcell.v" <<'EOF'
import re
import sys

out, cells = sys.argv[1:]

outputs = {}
for match in re.finditer(r'^module (\w+)\s*\((.*?)^endmodule', open(cells).read(), re.S | re.M):
    outputs[match.group(1)] = set(re.findall(r'^\s*output\s+(\w+)', match.group(2), re.M))

# Netlist statements
text = open(f'{out}/netlist.v').read()
module = re.search(r'^(module kulan_ddrc\b.*?;)(.*?)^endmodule', text, re.S | re.M)
if not module:
    sys.exit('scan flush: the netlist holds no module kulan_ddrc')
ports = {}
driver = {}
instances = {}
statements = [statement.strip() for statement in module.group(2).split(';') if statement.strip()]
for statement in statements:
    declaration = re.match(r'(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$', statement)
    if declaration:
        kind, bus, high, low, name = declaration.groups()
        if kind != 'wire':
            bits = [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)] if bus else [name]
            for bit in bits:
                ports[bit] = kind
        continue
    instance = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
    if not instance:
        sys.exit(f'scan flush: cannot read the netlist at "{statement[:80]}"')
    master, name, pins = instance.groups()
    connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
    instances[name] = (master, connections)
    for pin in outputs.get(master, ()):
        if connections.get(pin):
            driver[connections[pin]] = (name, pin)

flop = re.compile(r'sg13g2_sdfrbpq?_\d+$')

def through(master):
    if re.match(r'sg13g2_(buf|dlygate)', master):
        return 'A', 0
    if master.startswith('sg13g2_inv_'):
        return 'A', 1
    if re.match(r'sg13g2_s?lgcp_', master):
        return 'CLK', 0
    return None, 0

def clock_root(net):
    inverted = 0
    while net and ports.get(net) != 'input':
        if net not in driver:
            return 'none', inverted
        name = driver[net][0]
        pin, flip = through(instances[name][0])
        if not pin:
            return instances[name][0], inverted
        inverted ^= flip
        net = instances[name][1].get(pin)
    return net, inverted

# Each chain must run from its own scan_in through buffers and scan flops alone
chains = []
for chain in range(14):
    net = f'scan_out[{chain}]'
    members = []
    fault = ''
    while not fault:
        if ports.get(net) == 'input':
            if net != f'scan_in[{chain}]':
                fault = f'starts at {net}'
            break
        if not net:
            fault = f'open scan input at {members[-1]}'
            break
        if net not in driver:
            fault = f'net {net} has no driver'
            break
        name, pin = driver[net]
        master, connections = instances[name]
        if flop.match(master) and pin == 'Q':
            if name in members:
                fault = f'loops at {name}'
            members.append(name)
            net = connections.get('SCD')
        elif master.startswith('sg13g2_buf_') or master.startswith('sg13g2_dlygate'):
            net = connections.get('A')
        else:
            fault = f'traced from scan_out into {master} {name}'
    members.reverse()
    if not members and not fault:
        fault = 'holds no flop'

    # Shift cycles from scan_in to scan_out: scan_in changes at 5 ns into a cycle, clocks
    # rise at 20 ns and fall at 40 ns, and scan_out is strobed at 15 ns
    time = 5
    runs = []
    for member in members:
        port, inverted = clock_root(instances[member][1].get('CLK'))
        edge = 'fall' if inverted else 'rise'
        time = (time // 40 + 1) * 40 if inverted else ((time - 20) // 40 + 1) * 40 + 20
        if runs and runs[-1][:2] == [port, edge]:
            runs[-1][2] += 1
        else:
            runs.append([port, edge, 1])
    delay = 0 if fault else (time - 15) // 40 + 1
    clock = ', '.join(f'{port} {edge} {count}' if index == 0 or runs[index - 1][0] != port else f'{edge} {count}'
                      for index, (port, edge, count) in enumerate(runs))
    chains.append((chain, clock, len(members), delay, fault))

with open(f'{out}/chains.txt', 'w') as file:
    for chain in chains:
        file.write('\t'.join(str(field) for field in chain) + '\n')
with open(f'{out}/delays.hex', 'w') as file:
    for chain in chains:
        file.write(f'{chain[3]:04x}\n')
stitched = sum(chain[2] for chain in chains)
scan_flops = sum(1 for master, _ in instances.values() if flop.match(master))

# Spare flops stay off the chains, each with its clock on a tie-low cell
def held_spare(name, master, pins):
    source = driver.get(pins.get('CLK', ''))
    return (flop.match(master) and re.match(r'spare_\d+_flop_\d+$', name)
            and source is not None and instances[source[0]][0] == 'sg13g2_tielo')

held = sum(1 for name, (master, pins) in instances.items() if held_spare(name, master, pins))
with open(f'{out}/unstitched.txt', 'w') as file:
    file.write(f'{scan_flops - stitched - held} {held}\n')

# We delay every flop output by 1 ns. With zero-delay cells, a flop one clock buffer
# deeper than its neighbour in the chain could otherwise take the neighbour's new value.
lines = [module.group(1)]
for statement in statements:
    instance = re.match(r'(\w+)\s+(\\\S+|\w+)', statement)
    if instance and flop.match(instance.group(1)):
        index = len(lines)
        q = instances[instance.group(2)][1].get('Q')
        if q:
            statement = re.sub(r'\.Q\([^()]*\)', f'.Q(flop_q_{index})', statement)
            lines.append(f'wire flop_q_{index}')
            lines.append(f'assign #1 {q} = flop_q_{index}')
    lines.append(statement)
with open(f'{out}/netlist_sim.v', 'w') as file:
    file.write(' ;\n'.join(lines) + ' ;\nendmodule\n')
EOF

# Simulation
iverilog -g2012 -o "$out/sim" -s scan_flush_tb \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$out/netlist_sim.v" scripts/scan_flush_tb.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/sim" +delays="$out/delays.hex" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; exit 1; }

# One line per chain
python3 - "$out" <<'EOF'
import re
import sys

out = sys.argv[1]
run = open(f'{out}/run.log').read()
results = {chain: (verdict, detail) for chain, verdict, detail in
           re.findall(r'^SCAN CHAIN (\d+) (PASS|FAIL) (.*)$', run, re.M)}
failed = False
if not re.search(r'^SCAN DONE', run, re.M):
    print('the simulation did not finish')
    failed = True
for line in open(f'{out}/chains.txt'):
    chain, clock, flops, delay, fault = line.rstrip('\n').split('\t')
    verdict, detail = ('FAIL', fault) if fault else results.get(chain, ('FAIL', 'no result from the simulation'))
    note = f' in {delay} cycles' if delay not in ('0', flops) else ''
    failed |= verdict == 'FAIL'
    print(f'chain {int(chain):2d}  {clock:<28}  length {int(flops):4d}{note}  {verdict}  {detail}')
unstitched, held = (int(field) for field in open(f'{out}/unstitched.txt').read().split())
print(f'{held} spare flops off the chains, clock tied low')
if unstitched:
    print(f'{unstitched} scan flops are on no chain')
    failed = True
sys.exit(1 if failed else 0)
EOF
