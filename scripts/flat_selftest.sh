#!/bin/bash
# flat_selftest.sh DIR SESSION: the flat timing run must refuse every bad input
# below. SESSION runs the func_SS session and takes make variables after it.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
session=$2
rm -rf "$dir"
mkdir -p "$dir"
missed=0

# expect NAME PATTERN FOLDER: the table of FOLDER/func_SS must fail and print PATTERN
expect() {
    local name=$1 pattern=$2 folder=$3
    expect_failure "$name" "$pattern" "$dir/$name.log" \
        python3 scripts/flat_summary.py "$folder" func_SS --out "$folder/summary.txt"
}

# session NAME VARIABLES: a session that must exit non-zero
session() {
    local name=$1
    shift
    if $session FLAT_OUT="$dir/$name" "$@" >"$dir/$name.session.log" 2>&1; then
        echo "MISSED $name: the session passed on a bad input"
        missed=$((missed + 1))
    fi
}

# the clock cut from 1250 ps to 1000 ps
sed 's/-period 1250 \[get_ports clk\]/-period 1000 [get_ports clk]/' constraints/mastic_hn/func.sdc >"$dir/cut_func.sdc"
if cmp -s constraints/mastic_hn/func.sdc "$dir/cut_func.sdc"; then
    echo "MISSED period-cut: the clock period was not found in the func constraints"
    exit 1
fi
session period-cut FLAT_SDC="$dir/cut_func.sdc"
expect period-cut "FAIL flat_timing: func_SS: setup_wns -" "$dir/period-cut"

# inputs that are not there, and a session out of time
session missing-inputs FLAT_INPUTS="$dir/no_inputs"
expect missing-inputs "FAIL flat_timing: func_SS: check inputs: FAIL" "$dir/missing-inputs"
session timeout FLAT_TIMEOUT=2
expect timeout "FAIL flat_timing: func_SS: the session timed out" "$dir/timeout"

# damaged outputs of a session that passed
good=$dir/good/func_SS
mkdir -p "$good"
printf 'exit 0\nseconds 40\n' >"$good/session.status"
printf 'check setup: PASS worst slack 109.1 ps\nchecks passed\n' >"$good/session.log"
echo "Flat timing of mastic_hn with 8 copies of hn_slice, mode func, corner SS" >"$good/timing.rpt"
echo "Clock latency of mastic_hn with 8 copies of hn_slice, mode func, corner SS" >"$good/clocks.rpt"
cat >"$good/figures" <<'EOF'
mode func
corner SS
copies 8
instances 313193
setup_wns_ps 109.1
setup_tns_ps 0.0
hold_wns_ps 17.3
hold_tns_ps 0.0
top_setup_wns_ps 140.7
top_hold_wns_ps 21.0
copies_setup_wns_ps 109.1
copies_hold_wns_ps 17.3
unannotated_loaded 0
boundary_setup_wns_ps 113.2
boundary_hold_wns_ps 82.1
unclocked_pins 0
clk_sinks 58669
clk_latency_min_ps 370.3
clk_latency_max_ps 526.9
clk_flop_mean_ps 497.6
clk_skew_ps 63.8
clk_spread_ps 156.6
EOF
if ! python3 scripts/flat_summary.py "$dir/good" func_SS --out "$dir/good/summary.txt" >"$dir/good.log" 2>&1; then
    echo "MISSED good: the well-formed session failed, see $dir/good.log"
    exit 1
fi

# damage NAME COMMAND: a copy of the good session, changed by COMMAND run inside it
damage() {
    rm -rf "$dir/$1"
    mkdir -p "$dir/$1"
    cp -r "$good" "$dir/$1/"
    (cd "$dir/$1/func_SS" && eval "$2")
}
damage unparsed "echo 'setup_wns_ps about 12' >>figures"
expect unparsed "FAIL flat_timing: func_SS: figures: unparsed line" "$dir/unparsed"
damage empty-report ": >timing.rpt"
expect empty-report "FAIL flat_timing: func_SS: timing.rpt is empty" "$dir/empty-report"
damage crash "rm session.status; : >figures"
expect crash "FAIL flat_timing: func_SS: the session did not end" "$dir/crash"
damage negative-hold "sed -i 's/^hold_wns_ps .*/hold_wns_ps -0.4/' figures"
expect negative-hold "FAIL flat_timing: func_SS: hold_wns -0.4 ps" "$dir/negative-hold"
damage failed-check "sed -i '1i check annotation: FAIL 12 drivers with loads have no parasitics' session.log"
expect failed-check "FAIL flat_timing: func_SS: check annotation: FAIL" "$dir/failed-check"

# copies of a slice and a top that do not belong together, or whose stage is running
fake_build() {
    local build=$1
    mkdir -p "$build/hn_slice/final" "$build/hn_slice/views" "$build/mastic_hn/final"
    echo "module hn_slice (); endmodule" >"$build/hn_slice/final/final.v"
    echo '*SPEF "ieee 1481-1999"' >"$build/hn_slice/final/final.spef"
    echo "library (hn_slice_SS) { }" >"$build/hn_slice/views/hn_slice_SS.lib"
    echo "library (hn_slice_FF) { }" >"$build/hn_slice/views/hn_slice_FF.lib"
    (cd "$build" && sha256sum hn_slice/final/final.spef >hn_slice/views/views.digest)
    echo "module mastic_hn (); endmodule" >"$build/mastic_hn/final/final.v"
    echo '*SPEF "ieee 1481-1999"' >"$build/mastic_hn/final/final.spef"
    (cd "$build" && sha256sum hn_slice/views/hn_slice_SS.lib hn_slice/views/hn_slice_FF.lib >mastic_hn/final/final.digest)
    cp "$build/mastic_hn/final/final.digest" "$build/hn_slice/final/final.digest"
    sleep 0.01
    touch "$build/hn_slice/final/final.done" "$build/mastic_hn/final/final.done"
}

# expect_inputs NAME PATTERN COMMAND: COMMAND changes a good fake build, and the copy must fail with PATTERN
expect_inputs() {
    local name=$1 pattern=$2 command=$3
    local build=$dir/$name/build
    local log=$dir/$name.log
    fake_build "$build"
    (cd "$build" && eval "$command")
    if scripts/flat_inputs.sh "$build" "$dir/inputs-good" >"$log" 2>&1; then
        echo "MISSED $name: the copy was taken from a bad build"
        missed=$((missed + 1))
    elif ! grep -q -- "$pattern" "$log"; then
        echo "MISSED $name: failed without '$pattern', see $log"
        missed=$((missed + 1))
    elif ! (cd "$dir/inputs-good" && sha256sum --quiet -c inputs.sha256); then
        echo "MISSED $name: the refused copy replaced the earlier one"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 -- "$pattern" "$log")"
    fi
}

fake_build "$dir/inputs-fake"
if ! scripts/flat_inputs.sh "$dir/inputs-fake" "$dir/inputs-good" >"$dir/inputs-good.log" 2>&1; then
    echo "MISSED inputs-good: a consistent build was refused, see $dir/inputs-good.log"
    exit 1
fi
expect_inputs inputs-other-slice "FAIL flat_timing: the slice views were not made from" \
    "echo '*DESIGN \"other\"' >>hn_slice/final/final.spef; touch hn_slice/final/final.done"
expect_inputs inputs-old-views "FAIL flat_timing: the top was not finished on the views of this slice" \
    "echo '/* again */' >>hn_slice/views/hn_slice_FF.lib"
expect_inputs inputs-running "FAIL flat_timing: .*mastic_hn/final/final.done is missing" "rm mastic_hn/final/final.done"
expect_inputs inputs-newer "FAIL flat_timing: .*hn_slice/final/final.v is newer than its final.done" \
    "sleep 0.01; touch hn_slice/final/final.v"

if [ $missed -gt 0 ]; then
    echo "FAIL flat_selftest: $missed bad inputs were not refused"
    exit 1
fi
echo "PASS flat_selftest: every bad input was refused"
