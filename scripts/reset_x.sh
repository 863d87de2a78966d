#!/bin/sh
# Four-state reset check in Icarus. With a patch file as argument, the RTL is
# patched in a copy first, and the check must then fail. RESET_X_RTL names
# another RTL folder with the same files (the register port ECO's patched copy).
set -eu
root=$(pwd)
out=build/reset_x
rm -rf "$out"
mkdir -p "$out"
cp -r "${RESET_X_RTL:-rtl}" "$out/rtl"
if [ $# -gt 0 ]; then
    patch -d "$out" -p1 < "$1" > /dev/null
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
    sources="$sources $out/$file"
done

iverilog -g2012 -o "$out/sim" -s reset_x_tb \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $sources scripts/reset_x_tb.v > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep "RESET X" || true
grep -q "^RESET X PASS" "$out/run.log"
