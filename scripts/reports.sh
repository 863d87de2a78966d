#!/usr/bin/env bash
# Clock report at the slow and fast corners, or lane report at all three, side by side (from the project root)
#   scripts/reports.sh clock|lane [fault.tcl]
set -uo pipefail

report=${1:-}
fault=${2:-}
case $report in
    clock | lane) ;;
    *)
        echo "usage: scripts/reports.sh clock|lane [fault.tcl]" >&2
        exit 2
        ;;
esac

directory=${REPORT_DIR:-build/reports}
mkdir -p "$directory"
name=${report}_report
if [ -n "$fault" ]; then
    name=${name}_fault
fi

run() {
    local corner=$1
    local output=$directory/${name}_$corner.txt
    local start=$SECONDS
    env CORNER="$corner" ${fault:+REPORT_FAULT="$fault"} \
        openroad -exit -no_splash -threads 4 "scripts/${report}_report.tcl" > "$output" 2>&1
    local status=$?
    echo "ELAPSED $corner $((SECONDS - start)) s" >> "$output"
    return $status
}

corners="slow fast"
if [ "$report" = lane ]; then
    corners="slow typ fast"
fi

# One openroad session per corner, so that no latency mixes corners
pids=
for corner in $corners; do
    run "$corner" &
    pids="$pids $!"
done
failed=0
for pid in $pids; do
    wait "$pid" || failed=1
done

for corner in $corners; do
    echo "== $directory/${name}_$corner.txt"
    grep -E '^(DATABASE|FAULT|PARASITICS|FIGURE|WINDOW|MISS|RESULT|ELAPSED) ' "$directory/${name}_$corner.txt"
done
exit $failed
