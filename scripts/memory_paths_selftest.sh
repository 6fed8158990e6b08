#!/bin/bash
# memory_paths_selftest.sh DIR: the memory paths table must pass two good
# sessions and refuse a missing file, an unparsed line, a missing corner and a
# missing level.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
rm -rf "$dir"
mkdir -p "$dir"
missed=0

# session CORNER [SLACK]: one good memories.tsv of hn_slice in func
session() {
    local corner=$1 slack=${2:-12.5}
    printf 'level\tmode\tcorner\tdirection\tcheck\tslack_ps\tmemory_pin\tother_end\n'
    for kind in "to setup" "to hold" "from setup" "from hold"; do
        set -- $kind
        printf 'hn_slice\tfunc\t%s\t%s\t%s\t%s\tg_dir[0].u_sram.u_macro/addr_in[0]\tu_a/QN\n' "$corner" "$1" "$2" "$slack"
    done
}
session SS >"$dir/SS.tsv"
session FF 3.25 >"$dir/FF.tsv"
table() {
    python3 scripts/memory_paths.py "$@" --corners SS FF --out "$dir/table.txt"
}

if table "$dir/SS.tsv" "$dir/FF.tsv" --levels hn_slice >"$dir/good.log" 2>&1; then
    echo "passed good"
else
    echo "MISSED good: the table failed on good files, see $dir/good.log"
    missed=$((missed + 1))
fi
expect_failure missing-file "FAIL memory_paths: .*gone.tsv is missing" "$dir/missing-file.log" \
    table "$dir/SS.tsv" "$dir/FF.tsv" "$dir/gone.tsv" --levels hn_slice
sed '3 s/\t[^\t]*\tg_dir/\tzero\tg_dir/' "$dir/FF.tsv" >"$dir/unparsed.tsv"
expect_failure unparsed "FAIL memory_paths: .*unparsed.tsv:3: unparsed line" "$dir/unparsed.log" \
    table "$dir/SS.tsv" "$dir/unparsed.tsv" --levels hn_slice
expect_failure missing-corner "FAIL memory_paths: no figures of hn_slice at FF" "$dir/missing-corner.log" \
    table "$dir/SS.tsv" --levels hn_slice
expect_failure missing-level "FAIL memory_paths: no figures of flat at SS" "$dir/missing-level.log" \
    table "$dir/SS.tsv" "$dir/FF.tsv" --levels hn_slice flat

if [ $missed -gt 0 ]; then
    echo "FAIL memory-paths-selftest: $missed cases missed"
    exit 1
fi
echo "PASS memory-paths-selftest: every bad input was refused"
