#!/usr/bin/env bash
# floorplan_selftest.sh DIR DEF CHECK: the floorplan check must refuse two bad
# copies of a placed slice, one with a pin on the south edge, one with a
# directory macro unflipped
set -uo pipefail
dir=$1
good=$2
check=$3
mkdir -p "$dir"

# req_valid moves from the north edge to the south edge
awk '
  /^ *- req_valid / { moving = 1 }
  moving && /PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \) N/, "( 63516 42 ) N"); moving = 0 }
  { print }
' "$good" > "$dir/pin_south.def"

# the first directory macro loses its mirror
awk '
  !done && /fakeram_256x128 \+ FIXED/ && / FN ;$/ { sub(/ FN ;$/, " N ;"); done = 1 }
  { print }
' "$good" > "$dir/macro_flipped.def"

status=0
for case in pin_south:pin_sides macro_flipped:macro_orientation; do
    name=${case%%:*}
    item=${case##*:}
    if cmp -s "$good" "$dir/$name.def"; then
        echo "selftest $name: FAIL the bad copy equals the placed design"
        status=1
        continue
    fi
    env FLOW_DEF="$dir/$name.def" $check > "$dir/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "^floorplan $item: FAIL" "$dir/$name.log"; then
        echo "selftest $name: PASS the check refused it ($(grep "^floorplan $item: FAIL" "$dir/$name.log"))"
    else
        echo "selftest $name: FAIL the check exited $code without a $item failure"
        status=1
    fi
done
exit $status
