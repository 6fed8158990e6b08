#!/bin/bash
# runs each project check on a bad input and passes only if every one fails as expected
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

: "${CHECKS:?}" "${SLICE_NETLIST:?}" "${TOP_NETLIST:?}" "${SIM_RUN:?}" "${SCAN_ARGS:?}" "${FOURSTATE_ARGS:?}" "${MACRO_MODELS:?}"
: "${RESET_CROSSING_ARGS:?}" "${GRANT_BYPASS_ARGS:?}"
mkdir -p "$CHECKS"
missed=0

# expect NAME PATTERN COMMAND: the command must exit non-zero and print PATTERN
expect() {
    local name=$1 pattern=$2 command=$3
    expect_failure "$name" "$pattern" "$CHECKS/$name.log" eval "$command"
}

# scan: a flop bypassed in the slice and in the top, a flop without scan enable,
# a netlist that is not there or cannot be read, a simulator that fails or hangs
python3 tests/scan/break_chain.py "$SLICE_NETLIST" "$CHECKS/slice_bypass.v" --fault bypass || exit 1
python3 tests/scan/break_chain.py "$SLICE_NETLIST" "$CHECKS/slice_enable.v" --fault enable || exit 1
python3 tests/scan/break_chain.py "$TOP_NETLIST" "$CHECKS/top_bypass.v" --fault bypass --index 2000 || exit 1
scan="python3 scripts/scan_chains.py --top hn_slice"
hung="python3 -c 'import time; time.sleep(60)'"
shift_fault="FAIL scan_chains: chain [0-9]*: scan_out"
# a bypass can leave a flop out of every traced chain before any shift runs
bypass_fault="FAIL scan_chains: \(chain [0-9]*: scan_out\|.*scan flops are in no chain\)"
expect scan-bypass "$bypass_fault" "$scan $CHECKS/slice_bypass.v $SCAN_ARGS --work $CHECKS/scan-bypass"
expect scan-enable "$shift_fault" "$scan $CHECKS/slice_enable.v $SCAN_ARGS --work $CHECKS/scan-enable"
expect scan-top-bypass "$bypass_fault" \
    "python3 scripts/scan_chains.py --top mastic_hn --top-level --block $SLICE_NETLIST $CHECKS/top_bypass.v $SCAN_ARGS \
    --work $CHECKS/scan-top-bypass"
expect scan-missing "FAIL scan_chains" "$scan $CHECKS/no_such.v $SCAN_ARGS --work $CHECKS/scan-missing"
expect scan-no-simulator "FAIL scan_chains" \
    "$scan $SLICE_NETLIST ${SCAN_ARGS%%--sim *} --sim false --work $CHECKS/scan-no-simulator"
expect scan-timeout "FAIL scan_chains: the shift simulation ran past 1 s" \
    "$scan $SLICE_NETLIST ${SCAN_ARGS%%--sim *} --sim \"$hung\" --timeout 1 --work $CHECKS/scan-timeout"
awk '{ print } /^ *wire / && !done { print " garbage (;"; done = 1 }' "$SLICE_NETLIST" >"$CHECKS/slice_unreadable.v"
expect scan-unreadable "FAIL scan_chains: .*unreadable statement" \
    "$scan $CHECKS/slice_unreadable.v $SCAN_ARGS --work $CHECKS/scan-unreadable"

# slvt: a netlist of SLVT cells alone, and one with a cell of no known flavour
cat >"$CHECKS/all_slvt.v" <<'EOF'
module tiny (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y());
endmodule
EOF
sed 's/BUFx2_ASAP7_75t_L/BUFx2_OTHER/' "$CHECKS/all_slvt.v" >"$CHECKS/unknown_cell.v"
expect slvt-share "FAIL vt_share: SLVT is 66.67%" "python3 scripts/vt_share.py $CHECKS/all_slvt.v --top tiny"
expect slvt-unknown-cell "FAIL vt_share" "python3 scripts/vt_share.py $CHECKS/unknown_cell.v --top tiny"

# four-state: the reset of mesh_link_up removed, and a simulator that hangs
python3 tests/fourstate/drop_reset.py rtl/hn_mesh_adapter.sv "$CHECKS/hn_mesh_adapter.sv" --register mesh_link_up || exit 1
expect fourstate-timeout "FAIL fourstate_tb: the simulation ran past 1 s" \
    "python3 scripts/run_bench.py $FOURSTATE_ARGS --sim \"$hung\" --timeout 1 --work $CHECKS/fourstate-timeout"
expect fourstate-reset "fourstate: mesh_link_up is x" \
    "python3 scripts/run_bench.py $FOURSTATE_ARGS --replace rtl/hn_mesh_adapter.sv=$CHECKS/hn_mesh_adapter.sv \
    --work $CHECKS/fourstate"

# reset crossings: release 1.2's reset control, whose crossings are cleared asynchronously
expect reset-crossing-async "reset_crossing: FAIL" \
    "python3 scripts/run_bench.py $RESET_CROSSING_ARGS --replace rtl/hn_reset_ctrl.sv=tests/reset_crossing/hn_reset_ctrl_1_2.sv \
    --work $CHECKS/reset-crossing"

# grant picker: release 1.3's bypass rule, which takes a credit whenever the payload port is held
sed 's/~send_valid & ~pick_valid & (credit_count > credit_reserved)/~send_valid \& (credit_count > (credit_reserved + {3'"'"'d0, pick_go}))/' \
    rtl/hn_grant.sv >"$CHECKS/hn_grant_1_3.sv"
if cmp -s rtl/hn_grant.sv "$CHECKS/hn_grant_1_3.sv"; then
    echo "FAIL checks_selftest: release 1.3's bypass rule could not be made from rtl/hn_grant.sv"
    exit 1
fi
expect grant-bypass-1-3 "GRANT BYPASS FAIL" \
    "python3 scripts/run_bench.py $GRANT_BYPASS_ARGS --replace rtl/hn_grant.sv=$CHECKS/hn_grant_1_3.sv \
    --work $CHECKS/grant-bypass"

# peak load: a run that does not pass, and a dump without the macros' enables
models=""
for model in $MACRO_MODELS; do
    models="$models --model $model"
done
expect peak-bad-run "FAIL peak_load" \
    "python3 scripts/peak_load.py --sim '$SIM_RUN' $models --run +test=no_such_test --work $CHECKS/peak"
mkdir -p "$CHECKS/peak/bad_dump"
cat >"$CHECKS/peak/bad_dump/macros.vcd" <<'EOF'
$timescale 1 ps $end
$scope module mastic_hn_tb $end
$var reg 1 ! clk $end
$scope module dut $end
$var wire 1 " mesh_link_up $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
0!
1"
#625
1!
EOF
expect peak-bad-dump "FAIL peak_load" "python3 scripts/peak_load.py --vcd-only --run +test=bad_dump --work $CHECKS/peak"

if [ $missed -gt 0 ]; then
    echo "FAIL checks_selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS checks_selftest"
