#!/usr/bin/env bash
# Checks run on every landing: function, the elaboration stop, function of the register port ECO's
# patched sources, the flow through placement, early sign-off of the placed design, the floorplan
# targets and the scan flush
set -uo pipefail

config=signoff/kulan_ddrc.toml
eco_config=signoff/kulan_ddrc_eco.toml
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
step function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
step eco-source make eco-source
step eco-source-fault make eco-source-fault
step eco-function signoff run $eco_config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-eco-function
step eco-bench-fault make eco-bench-fault
step placement make place
step early signoff run $config --early $placed -j 8 --out build/signoff/ci-early
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-bad
step floorplan-spare-fault make check-floorplan-spare-bad
step scan-flush make scan-flush SCAN_DB=$placed
step scan-flush-fault make scan-flush-fault SCAN_DB=$placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
