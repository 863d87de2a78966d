#!/bin/sh
# Testbench on copies of rtl/ and tb/: tb/ with the project's testbench patch, rtl/ as it is
# or with a fault case's patch; then the bench build and its runs (RUNS picks some)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench_patched}
rtl_patch=${BENCH_RTL_PATCH:-none}
tb_patch=${BENCH_TB_PATCH:-testbench/testbench.patch}
start=$(date +%s)

give_up() {
    echo "BENCH FAIL: $1"
    exit 1
}

for file in design.json tb/run_bench.sh "$tb_patch"; do
    [ -f "$file" ] || give_up "missing $file"
done
[ "$rtl_patch" = none ] || [ -f "$rtl_patch" ] || give_up "missing $rtl_patch"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

field() {
    python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
design_files=$(field '" ".join(d["files"])') || give_up "no file list in design.json"
bench_files=$(field '" ".join(d["bench"]["files"])') || give_up "no bench file list in design.json"
data=$(field '" ".join(d["bench"].get("data", []))') || give_up "no bench data list in design.json"
runs=${RUNS:-$(field '"\n".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])')} || give_up "no bench runs in design.json"
expected=$(echo "$runs" | wc -w)
[ "$expected" -gt 0 ] || give_up "no bench runs in design.json"
for file in $design_files $bench_files $data; do
    [ -e "$file" ] || give_up "missing $file"
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
[ "$out" != "$root" ] || give_up "the output folder must not be the repository itself"
rm -rf "$out/rtl" "$out/tb" "$out/tests" "$out/design.json" "$out/bench"

# The RTL patch is applied before tb/ is copied, so that it can only change rtl/
cp -r rtl "$out/rtl"
if [ "$rtl_patch" = none ]; then
    echo "RTL: rtl/ as it is"
else
    patch --batch --forward --fuzz=0 -d "$out" -p1 < "$rtl_patch" > "$out/rtl_patch.log" 2>&1 \
        || { cat "$out/rtl_patch.log"; give_up "$rtl_patch does not apply"; }
    echo "RTL: patched with $rtl_patch"
fi
cp -r tb "$out/tb"
patch --batch --forward --fuzz=0 -d "$out" -p1 < "$tb_patch" > "$out/tb_patch.log" 2>&1 \
    || { cat "$out/tb_patch.log"; give_up "$tb_patch does not apply"; }
echo "Bench: patched with $tb_patch"
cp design.json "$out/design.json"
for path in $data; do
    mkdir -p "$out/$(dirname "$path")"
    cp -r "$path" "$out/$path"
done
for file in $design_files $bench_files; do
    [ -f "$out/$file" ] || give_up "missing $file in the patched copy"
done

# Build and runs by the copied bench script, from the copy
unset DESIGN_FILES BENCH_FILES
status=0
BENCH_OUT="$out/bench" RUNS="$runs" sh "$out/tb/run_bench.sh" > "$out/run_bench.log" 2>&1 || status=$?
if [ ! -x "$out/bench/obj/kulan_ddrc_tb" ]; then
    cat "$out/run_bench.log"
    give_up "bench build failed, see $out/bench/build.log"
fi

# Verdict of each run in the order of design.json
passed=0
failed=0
for run in $runs; do
    log="$out/bench/$(echo "$run" | tr -d "+" | tr "," "_").log"
    seconds=$(grep -F "$run " "$out/run_bench.log" | awk '{ print $2 }')
    if [ ! -f "$log" ]; then
        verdict="FAIL (no log)"
    else
        failures=$(grep -c "^BENCH FAIL " "$log" || true)
        last=$(grep -v "^- \|^FIGURE\|^\s*$" "$log" | tail -1)
        if [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
            verdict="PASS"
        else
            verdict="FAIL ($last)"
        fi
    fi
    case "$verdict" in
        PASS) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
    printf "%-28s %6s s  %s\n" "$run" "${seconds:-?}" "$verdict"
done

seconds=$(($(date +%s) - start))
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ] && [ "$status" -eq 0 ]; then
    echo "BENCH PASS: $passed of $expected runs passed in $seconds s"
else
    echo "BENCH FAIL: $failed of $expected runs failed in $seconds s"
    exit 1
fi
