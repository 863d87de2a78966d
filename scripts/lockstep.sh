#!/bin/sh
# Gated RTL in lockstep with release 1.1's ungated RTL under the unchanged bench.
# With a patch file as argument, the gated copy is patched first.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${LOCKSTEP_OUT:-build/lockstep}
reference=${LOCKSTEP_REFERENCE:-6dc53ef}
patch_file=${1:-}
start=$(date +%s)

give_up() {
    echo "LOCKSTEP FAIL: $1"
    exit 1
}

git rev-parse --verify --quiet "$reference^{commit}" > /dev/null || give_up "no commit $reference in the git history"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/gated" "$out/ungated" "$out/lockstep_top.sv"
mkdir -p "$out/gated" "$out/ungated"

# Gated copy from the working tree
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || give_up "no file list in design.json"
for file in $files; do
    [ -f "$file" ] || give_up "missing $file"
    mkdir -p "$out/gated/$(dirname "$file")"
    cp "$file" "$out/gated/$file"
    echo "$file" >> "$out/gated/files.txt"
done
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || give_up "missing $patch_file"
    patch --batch -d "$out/gated" -p1 < "$patch_file" > "$out/patch.log" 2>&1 || give_up "$patch_file does not apply"
fi

# Ungated copy from the reference commit, with that commit's own file list
git show "$reference:design.json" > "$out/ungated/design.json" 2> /dev/null || give_up "no design.json at $reference"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$out/ungated/design.json") \
    || give_up "no file list in design.json at $reference"
for file in $files; do
    mkdir -p "$out/ungated/$(dirname "$file")"
    git show "$reference:$file" > "$out/ungated/$file" 2> /dev/null || give_up "missing $file at $reference"
    echo "$file" >> "$out/ungated/files.txt"
done

# Prefixed modules and the lockstep top
sources=$(python3 scripts/lockstep.py "$out") || give_up "lockstep top not generated"

# Bench build and runs through the bench's own script, so flags and parallelism match
runs=${LOCKSTEP_RUNS:-$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')}
expected=$(echo "$runs" | wc -w)
[ "$expected" -gt 0 ] || give_up "no bench runs"
rm -f "$out/bench/obj/kulan_ddrc_tb"
bench_status=0
BENCH_OUT="$out/bench" DESIGN_FILES="$sources" RUNS="$runs" sh tb/run_bench.sh > "$out/run_bench.log" 2>&1 || bench_status=$?
[ -x "$out/bench/obj/kulan_ddrc_tb" ] || { cat "$out/run_bench.log"; give_up "bench build failed, see $out/bench/build.log"; }

# Summary per run
printf "%-32s %10s %9s %10s  %s\n" run clk_core clk_reg mismatches bench
failed=0
logs=0
for run in $runs; do
    name=$(echo "$run" | tr -d "+" | tr "," "_")
    log="$out/bench/$name.log"
    [ -f "$log" ] && logs=$((logs + 1))
    verdict=$(grep -v "^- \|^FIGURE\|^\s*$" "$log" 2> /dev/null | tail -1 || true)
    counts=$(sed -n 's/^- lockstep cycles clk_core \([0-9]\+\) clk_reg \([0-9]\+\) mismatches \([0-9]\+\)$/\1 \2 \3/p' "$log" 2> /dev/null || true)
    if [ -z "$counts" ]; then
        printf "%-32s %10s %9s %10s  %s\n" "$(echo "$run" | tr "," " ")" - - - "no lockstep summary: $verdict"
        failed=$((failed + 1))
        continue
    fi
    set -- $counts
    core_cycles=$1
    reg_cycles=$2
    mismatches=$3
    printf "%-32s %10s %9s %10s  %s\n" "$(echo "$run" | tr "," " ")" "$core_cycles" "$reg_cycles" "$mismatches" "$verdict"

    # First mismatch of each port
    grep "^LOCKSTEP MISMATCH" "$log" | awk '!seen[$9]++ { print "    " $0 }' | head -8
    if [ "$mismatches" -ne 0 ] || [ "$core_cycles" -eq 0 ] || [ "$reg_cycles" -eq 0 ] \
        || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        failed=$((failed + 1))
    fi
done

[ "$logs" -eq "$expected" ] || give_up "$logs of $expected run logs written"
[ "$bench_status" -eq 0 ] || [ "$failed" -ne 0 ] || give_up "bench script failed with status $bench_status"
seconds=$(($(date +%s) - start))
if [ "$failed" -eq 0 ]; then
    echo "LOCKSTEP PASS: $expected runs, $seconds s"
else
    echo "LOCKSTEP FAIL: $failed of $expected runs, $seconds s"
    exit 1
fi
