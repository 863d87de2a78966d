#!/usr/bin/env bash
# Full sign-off of release 2.1's final layout, then the project's own figures,
# the reset check and their fault cases; then the register port ECO (release
# 2.2) on that layout, its own sign-off and the same checks of its layout
set -uo pipefail

config=signoff/kulan_ddrc.toml
final=build/flow/results/ihp-sg13g2/kulan_ddrc/eco/6_final.odb
failed=0

# The run records its figures in runs/signoff.csv, which is committed with it
signoff run $config -j 8 --record || failed=1

for target in clock-report lane-report scan-flush reset-x clock-report-fault lane-report-fault scan-flush-fault \
    reset-x-fault; do
    echo "== $target"
    make --no-print-directory $target REPORT_DB=$final SCAN_DB=$final || failed=1
done

# Release 2.2: the ECO layout, the patched RTL's synthesis for equivalence,
# its sign-off configuration with the frozen check, and its reports beside
# release 2.1's
echo "== register-eco"
make --no-print-directory register-eco eco-source eco-synth || failed=1
signoff run signoff/kulan_ddrc_eco.toml -j 8 --record || failed=1
for target in register-eco-checks register-eco-wiring register-eco-wiring-fault register-eco-compare-fault; do
    echo "== $target"
    make --no-print-directory $target || failed=1
done

[ "$failed" -eq 0 ]
