#!/bin/bash
# cell_counts_selftest.sh DIR BUILD PLACED LIMITS: the cell-count check must fail
# on BUILD's layouts over a limit of LIMITS, and where it cannot read its inputs.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
build=$2
placed=$3
limits=$4
rm -rf "$dir"
mkdir -p "$dir"
missed=0
export PYTHONDONTWRITEBYTECODE=1

counts() {
    python3 scripts/cell_counts.py --placed-build "$placed" "$@"
}
expect() {
    local name=$1 pattern=$2
    shift 2
    expect_failure "$name" "$pattern" "$dir/$name.log" "$@"
}
expect_pass() {
    local name=$1
    shift
    if "$@" >"$dir/$name.log" 2>&1; then
        echo "passed $name"
    else
        echo "MISSED $name: the check failed on a good input, see $dir/$name.log"
        missed=$((missed + 1))
    fi
}

# copy of BUILD with links, and one final DEF taken out for a case to write
copy_build() {
    local to=$1 changed=$2 level
    for level in hn_slice mastic_hn; do
        mkdir -p "$to/$level/synth" "$to/$level/final"
        ln -s "$(realpath "$build/$level/synth/summary.txt")" "$to/$level/synth/summary.txt"
        if [ "$level" != "$changed" ]; then
            ln -s "$(realpath "$build/$level/final/final.def")" "$to/$level/final/final.def"
        fi
    done
}

# counts alone, and the list of cells for the classes files
expect_pass counts-only counts --build "$build" --list "$dir/cells.csv"

# the release's limits on the layouts of BUILD
expect hold-limit "FAIL cell_counts: hn_slice hold buffers: [0-9]* after routing, above the limit" \
    counts --build "$build" --limits "$limits"

# damaged and missing layouts
slice_def=$build/hn_slice/final/final.def
copy_build "$dir/truncated" hn_slice
head -c $(($(stat -L -c %s "$slice_def") / 2)) "$slice_def" >"$dir/truncated/hn_slice/final/final.def"
expect truncated "FAIL cell_counts: no whole NETS section" counts --build "$dir/truncated"

copy_build "$dir/garbled" hn_slice
awk '/^COMPONENTS / { print; getline; print "    - broken ;"; next } { print }' "$slice_def" \
    >"$dir/garbled/hn_slice/final/final.def"
expect garbled "FAIL cell_counts: .*unreadable component" counts --build "$dir/garbled"

copy_build "$dir/missing" mastic_hn
expect missing "FAIL cell_counts: cannot read" counts --build "$dir/missing"

# limits files that cannot be used as written
printf '[hn_slice]\nhold_buffer = 1200\n' >"$dir/misspelt.toml"
expect misspelt-limit "FAIL cell_counts: .*hold_buffer is neither cells nor a kind" \
    counts --build "$build" --limits "$dir/misspelt.toml"
printf '[hn_slice]\nhold_buffers = 1200\n[block\n' >"$dir/unreadable.toml"
expect unreadable-limits "FAIL cell_counts: cannot read limits" counts --build "$build" --limits "$dir/unreadable.toml"

# class limits: without a classes file, over a limit, and with bad rows
classes() {
    python3 - "$dir/cells.csv" "$dir/$1.csv" "$2" <<'EOF'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1])))
edit = sys.argv[3]
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(("level", "instance", "master", "kind", "class"))
    holds = [row for row in rows if row["kind"] == "hold_buffers"]
    for number, row in enumerate(holds):
        if edit == "drop" and number == 0:
            continue
        name = "no_such_cell" if edit == "stranger" and number == 0 else row["instance"]
        endpoint = "somewhere" if edit == "unknown" and number == 0 else "register"
        writer.writerow((row["level"], name, row["master"], "hold", endpoint))
EOF
}
printf '[classes.hn_slice.hold_buffers]\nregister = 1000\n' >"$dir/classes.toml"
printf '[classes.hn_slice.hold_buffers]\nregister = 100000\n' >"$dir/classes_wide.toml"
for edit in whole drop stranger unknown; do
    classes "$edit" "$edit"
done
expect class-no-file "FAIL cell_counts: .*sets class limits and no classes file" \
    counts --build "$build" --limits "$dir/classes.toml"
expect class-limit "FAIL cell_counts: hn_slice hold buffers for register: [0-9]*, above the limit of 1000" \
    counts --build "$build" --limits "$dir/classes.toml" --classes "$dir/whole.csv"
expect class-row-missing "FAIL cell_counts: hold buffers of hn_slice without a row in the classes file: 1," \
    counts --build "$build" --limits "$dir/classes_wide.toml" --classes "$dir/drop.csv"
expect class-stranger "FAIL cell_counts: .*has no .* named no_such_cell" \
    counts --build "$build" --limits "$dir/classes_wide.toml" --classes "$dir/stranger.csv"
expect class-unknown "FAIL cell_counts: .*class 'somewhere' is not one of" \
    counts --build "$build" --limits "$dir/classes_wide.toml" --classes "$dir/unknown.csv"
expect_pass class-within counts --build "$build" --limits "$dir/classes_wide.toml" --classes "$dir/whole.csv"

if [ $missed -gt 0 ]; then
    echo "FAIL cell_counts_selftest: $missed cases missed"
    exit 1
fi
echo "PASS cell_counts_selftest"
