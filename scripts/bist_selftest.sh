#!/bin/bash
# the BIST check on the netlist must fail on each bad input below
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

: "${CHECKS:?}" "${SLICE_NETLIST:?}" "${TOP_NETLIST:?}" "${BIST_ARGS:?}"
mkdir -p "$CHECKS"
missed=0

expect() {
    local name=$1 pattern=$2 command=$3
    expect_failure "$name" "$pattern" "$CHECKS/$name.log" eval "$command"
}

check="python3 scripts/bist_netlist.py"
hung="python3 -c 'import time; time.sleep(60)'"

# one slice copy with a directory memory's write data bit tied low, another with an address bit tied low
python3 tests/bist/break_memory.py "$SLICE_NETLIST" "$TOP_NETLIST" "$CHECKS/slice_data.v" "$CHECKS/top_data.v" \
    --instance 'g_dir[3].u_sram.u_macro' --pin wd_in --bit 17 --copy u_slice5 || exit 1
python3 tests/bist/break_memory.py "$SLICE_NETLIST" "$TOP_NETLIST" "$CHECKS/slice_address.v" "$CHECKS/top_address.v" \
    --instance 'g_dir[6].u_sram.u_macro' --pin addr_in --bit 7 --copy u_slice2 || exit 1
expect bist-data "FAIL bist_netlist: +test=mbist: mbist_fail high .*failing copies: u_slice5$" \
    "$check $BIST_ARGS --top-netlist $CHECKS/top_data.v --block $SLICE_NETLIST --block $CHECKS/slice_data.v \
    --work $CHECKS/bist-data"
expect bist-address "FAIL bist_netlist: +test=mbist: mbist_fail high .*failing copies: u_slice2$" \
    "$check $BIST_ARGS --top-netlist $CHECKS/top_address.v --block $SLICE_NETLIST --block $CHECKS/slice_address.v \
    --work $CHECKS/bist-address"

# mbist_done left undriven at the top
sed 's/(mbist_done)/(mbist_done_cut)/g' "$TOP_NETLIST" >"$CHECKS/top_undriven.v"
expect bist-unknown "FAIL bist_netlist: +test=latency: mbist_done or mbist_fail unknown" \
    "$check $BIST_ARGS --top-netlist $CHECKS/top_undriven.v --block $SLICE_NETLIST --work $CHECKS/bist-unknown"

# slices not linked, a netlist that is not there, a simulator that fails or hangs
expect bist-unlinked "FAIL bist_netlist: .*0 block instances, not 8" \
    "$check $BIST_ARGS --top-netlist $TOP_NETLIST --block $CHECKS/slice_data.v --work $CHECKS/bist-unlinked"
expect bist-missing "FAIL bist_netlist" \
    "$check $BIST_ARGS --top-netlist $CHECKS/no_such.v --block $SLICE_NETLIST --work $CHECKS/bist-missing"
expect bist-no-simulator "FAIL bist_netlist: +test=mbist: the simulator exited" \
    "$check ${BIST_ARGS%%--sim *} --sim false --top-netlist $TOP_NETLIST --block $SLICE_NETLIST \
    --work $CHECKS/bist-no-simulator"
expect bist-timeout "FAIL bist_netlist: +test=mbist: the simulation ran past 1 s" \
    "$check ${BIST_ARGS%%--sim *} --sim \"$hung\" --timeout 1 --top-netlist $TOP_NETLIST \
    --block $SLICE_NETLIST --work $CHECKS/bist-timeout"

if [ $missed -gt 0 ]; then
    echo "FAIL bist_selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS bist_selftest"
