#!/usr/bin/env bash
# Full sign-off of the final layout, then the project's own figures, the reset
# check and their fault cases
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

[ "$failed" -eq 0 ]
