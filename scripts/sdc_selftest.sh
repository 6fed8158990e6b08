#!/bin/bash
# sdc_selftest.sh STANDALONE SIGNOFF SESSION: the check of the stand-alone
# constraints must refuse every bad file below. SESSION times mastic_hn/func_SS
# and takes make variables after it.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

standalone=$1
signoff=$2
session=$3
dir=$standalone/selftest
rm -rf "$dir"
mkdir -p "$dir"
missed=0
good=$standalone/mastic_hn/func_SS.sdc

# case NAME PATTERN SDC: a session on SDC, then the table must fail and print PATTERN
case_of() {
    local name=$1 pattern=$2 sdc=$3
    $session CHECK_SDC_FILE="$sdc" CHECK_SDC_OUT="$dir/$name" >"$dir/$name.session.log" 2>&1
    expect_failure "$name" "$pattern" "$dir/$name.log" \
        python3 scripts/sdc_summary.py "$standalone" "$signoff" mastic_hn/func_SS \
        --checks "$dir/$name" --out "$dir/$name/summary.txt"
}

# the output rspin0_credit counted from the ideal clock edge
sed '/\[get_ports {rspin0_credit}\]$/ s/ -reference_pin \[get_pins {[^}]*}\]//' "$good" >"$dir/no_reference.sdc"
if [ "$(diff "$good" "$dir/no_reference.sdc" | grep -c '^>')" != 2 ]; then
    echo "MISSED reference-removed: the two delays of rspin0_credit were not found in $good"
    exit 1
fi
case_of reference-removed "port rspin0_credit" "$dir/no_reference.sdc"

# a file that still sources the sign-off installation's procedures
{ echo "source /opt/signoff/sdc.tcl"; cat "$good"; } >"$dir/sourcing.sdc"
case_of sourcing "calls at_mean_arrival" "$dir/sourcing.sdc"

# a sign-off run that is not there
expect_failure no-signoff "sign-off report" "$dir/no-signoff.log" \
    python3 scripts/sdc_summary.py "$standalone" "$dir/no_signoff" mastic_hn/func_SS --out "$dir/no-signoff.txt"

if [ $missed -gt 0 ]; then
    echo "FAIL check-sdc-selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS check-sdc-selftest: every bad input was refused"
