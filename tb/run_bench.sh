#!/bin/sh
# Build the kulan_ddrc testbench with Verilator and run every bench run
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
rm -f "$out"/test=*.log

# Sources and runs come from design.json; DESIGN_FILES, BENCH_FILES and RUNS override them.
# SIM_ARGS replaces the simulator arguments, for example +verilator+rand+reset+2 +verilator+seed+7
field() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
design_files=${DESIGN_FILES:-$(field '" ".join(d["files"])')}
bench_files=${BENCH_FILES:-$(field '" ".join(d["bench"]["files"])')}
runs=${RUNS:-$(field '"\n".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])')}
sim_args=${SIM_ARGS:-+verilator+seed+1}

# PDK models of the two-port SRAM macro and of the standard cells that the wrappers use
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module kulan_ddrc_tb --Mdir "$out/obj" -o kulan_ddrc_tb \
  $models $design_files $bench_files > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; exit 1; }

# Four runs side by side, each with the core period appended last as the sign-off does
for run in $runs; do echo "$run"; done | xargs -P 4 -I RUN sh -c '
  name=$(echo "RUN" | tr -d "+" | tr "," "_")
  start=$(date +%s.%N)
  "'"$out"'/obj/kulan_ddrc_tb" '"$sim_args"' $(echo "RUN" | tr "," " ") +period_ns=7.2727 > "'"$out"'/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v "^- \|^FIGURE\|^\s*$" "'"$out"'/$name.log" | tail -1)
  printf "%-30s %6.1f s  %s\n" "RUN" "$seconds" "$verdict"
'

# Exit status: a run passes only with BENCH PASS as its verdict and no BENCH FAIL anywhere
failed=0
for log in "$out"/test=*.log; do
  if grep -q "BENCH FAIL" "$log" || [ "$(grep -v "^- \|^FIGURE\|^\s*$" "$log" | tail -1)" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || { echo "$failed runs failed"; exit 1; }
