#!/usr/bin/env bash
# kept_selftest.sh WORK START FILE: the check must refuse a copy with one component moved, and a missing file
set -uo pipefail
work=$1
start=$2
file=$3
rm -rf "$work" && mkdir -p "$work/final/$(dirname "$file")"
awk 'moved == 0 && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 0"); moved = 1 } { print }' \
    "$start/$file" > "$work/final/$file"
status=0
if scripts/check_kept.sh "$start" "$work/final" "$file" > "$work/moved.log"; then
    echo "FAIL kept-selftest: a layout with one component moved passed"
    status=1
else
    echo "PASS kept-selftest: a layout with one component moved is refused"
fi
if scripts/check_kept.sh "$start" "$work/final" "$file.missing" > "$work/missing.log"; then
    echo "FAIL kept-selftest: a missing file passed"
    status=1
else
    echo "PASS kept-selftest: a missing file is refused"
fi
exit $status
