#!/bin/bash
# boundary_selftest.sh DIR: the comparison of the slice's views with the flat
# run must refuse an optimistic view, a pin that only flat times and a session
# that did not end, and pass views that are pessimistic everywhere.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
rm -rf "$dir"
missed=0

# session NAME FLAT VIEWS: one func_SS pair of boundary tables
session() {
    local name=$1
    mkdir -p "$dir/$name/func_SS" "$dir/$name/models/func_SS"
    printf "%b" "$2" >"$dir/$name/func_SS/boundary.tsv"
    printf "%b" "$3" >"$dir/$name/models/func_SS/boundary.tsv"
    printf 'exit 0\nseconds 30\n' | tee "$dir/$name/func_SS/session.status" >"$dir/$name/models/func_SS/session.status"
}
compare() {
    python3 scripts/boundary_compare.py "$dir/$1" func_SS --out "$dir/$1/boundary.txt"
}
flat='u_slice0\treq_valid\tinto\t100.000\t20.000\nu_slice0\tsnp_valid\tout\t200.000\t30.000\n'

session good "$flat" 'u_slice0\treq_valid\tinto\t99.000\t19.000\nu_slice0\tsnp_valid\tout\t200.000\t29.500\n'
if ! compare good >"$dir/good.log" 2>&1; then
    echo "MISSED good: pessimistic views failed, see $dir/good.log"
    missed=$((missed + 1))
fi

session optimistic "$flat" 'u_slice0\treq_valid\tinto\t99.000\t19.000\nu_slice0\tsnp_valid\tout\t200.000\t31.000\n'
expect_failure optimistic "where the view is optimistic, worst u_slice0/snp_valid hold" "$dir/optimistic.log" compare optimistic

session missing-pin "$flat" 'u_slice0\treq_valid\tinto\t99.000\t19.000\n'
expect_failure missing-pin "timed flat but not with the views" "$dir/missing-pin.log" compare missing-pin

session unfinished "$flat" "$flat"
rm "$dir/unfinished/models/func_SS/session.status"
expect_failure unfinished "the session did not end" "$dir/unfinished.log" compare unfinished

if [ $missed -gt 0 ]; then
    echo "FAIL flat-boundary-selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS flat-boundary-selftest: every bad input was refused"
