#!/usr/bin/env bash
# Checks run on every landing: the reset check, the elaboration stop, function on the RTL with the
# patched testbench, each mended RTL defect failing its test, the flow through placement, early
# sign-off of the placed design, the floorplan targets and the scan flush
set -uo pipefail

config=signoff/kulan_ddrc.toml
placed=build/flow/results/ihp-sg13g2/kulan_ddrc/base/3_place.odb
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "== $name: pass"
        passed=$((passed + 1))
    else
        echo "== $name: FAIL"
        failed=$((failed + 1))
    fi
}

step reset-x make reset-x
step reset-x-fault make reset-x-fault
step lookahead-stop make lookahead-stop
step bench-source make bench-source
step bench-source-fault make bench-source-fault
step function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
step bench-defects-fault make bench-defects-fault
step placement make place
step early signoff run $config --early $placed -j 8 --out build/signoff/ci-early
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-bad
step floorplan-spare-fault make check-floorplan-spare-bad
step scan-flush make scan-flush SCAN_DB=$placed
step scan-flush-fault make scan-flush-fault SCAN_DB=$placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
