#!/bin/bash
# the activity target must fail on a run that does not saturate the lanes, and where it cannot run
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

: "${WORK:?}" "${SLICE_NETLIST:?}" "${TOP_NETLIST:?}" "${ACTIVITY_ARGS:?}"
mkdir -p "$WORK"
missed=0

expect() {
    local name=$1 pattern=$2 command=$3
    expect_failure "$name" "$pattern" "$WORK/$name.log" eval "$command"
}

activity="python3 scripts/activity.py --slice-netlist $SLICE_NETLIST --top-netlist $TOP_NETLIST"
expect activity-unsaturated "FAIL activity: latency: the SNP lane is busy in 0.0% of the window" \
    "$activity $ACTIVITY_ARGS --window latency=lane:snp --cycles 100 --storm latency --work $WORK/unsaturated"
expect activity-no-window "FAIL activity: .*no_such.txt" \
    "$activity $ACTIVITY_ARGS --window storm=$WORK/no_such.txt --work $WORK/no-window"
expect activity-no-simulator "FAIL activity: the simulator exited" \
    "$activity ${ACTIVITY_ARGS%%--sim *} --sim false --window latency=lane:snp --work $WORK/no-simulator"

if [ $missed -gt 0 ]; then
    echo "FAIL activity_selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS activity_selftest"
