#!/usr/bin/env bash
# Four-state reset check

set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 WORK_DIR SIMULATOR_COMMAND SOURCE..."
    echo "four-state check FAIL: missing arguments"
    exit 2
fi
work=$1
simulate=$2
shift 2
timeout_seconds=${FOUR_STATE_TIMEOUT:-900}
harness=$(dirname "$0")/../tests/four_state_tb.sv

# List the sources and the harness
mkdir -p "$work"
: > "$work/files.f"
for source in "$@" "$harness"; do
    if [ ! -f "$source" ]; then
        echo "four-state check FAIL: missing $source"
        exit 1
    fi
    realpath "$source" >> "$work/files.f"
done
echo "four-state: $(($# + 1)) files, log in $work/simulation.log"

# Run the harness
(cd "$work" && timeout "$timeout_seconds" $simulate) > "$work/simulation.log" 2>&1
status=$?
grep -E "^four-state|error|Error" "$work/simulation.log" | head -20 | sed 's/^/  /'

if [ $status -eq 124 ]; then
    echo "four-state check FAIL: simulation ran past $timeout_seconds s"
    exit 1
fi
summary=$(grep -E "^four-state: [0-9]+ cycles checked" "$work/simulation.log")
if [ $status -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q " 0 unknown control outputs"; then
    echo "four-state check FAIL: simulator exit $status${summary:+, $summary}"
    exit 1
fi
echo "four-state check PASS: ${summary#four-state: }"
