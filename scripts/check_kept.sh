#!/usr/bin/env bash
# check_kept.sh START FINAL FILE...: each FILE under FINAL equals the one under START to the byte
set -uo pipefail
start=$1
final=$2
shift 2
[ $# -gt 0 ] || { echo "FAIL kept: no file named"; exit 1; }
status=0
for file in "$@"; do
    if [ ! -s "$start/$file" ] || [ ! -s "$final/$file" ]; then
        echo "FAIL kept: $file is missing or empty under $start or $final"
        status=1
    elif cmp -s "$start/$file" "$final/$file"; then
        echo "PASS kept: $file equals the start's, sha256 $(sha256sum < "$final/$file" | cut -c1-16)"
    else
        echo "FAIL kept: $file differs from $start/$file"
        status=1
    fi
done
exit $status
