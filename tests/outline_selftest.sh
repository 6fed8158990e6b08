#!/usr/bin/env bash
# outline_selftest.sh DIR DERIVED SLICE_DEF TOP_DEF CHECK: the outline check must pass
# a layout cut to the derived outline and refuse edited, broken or missing inputs
set -uo pipefail
dir=$1
derived=$2
slice_def=$3
top_def=$4
check=$5
mkdir -p "$dir"
missed=0
source "$(dirname "$0")/expect.sh"

# the check reads no further than the components
for level in slice top; do
    source_def=${level}_def
    awk '{ print } /^END COMPONENTS/ { exit }' "${!source_def}" >"$dir/$level.def"
    if ! grep -q "^END COMPONENTS" "$dir/$level.def"; then
        echo "selftest: FAIL ${!source_def} has no components to copy"
        exit 1
    fi
done

# derived outline in database units
read -r units < <(awk '/^UNITS DISTANCE MICRONS/ { print $4; exit }' "$dir/slice.def")
read -r row slice_w slice_h box_w box_h notch_w notch_h < <(python3 -c "
import json, sys
d = json.load(open(sys.argv[1]))
s, t = d['slice'], d['top']
print(*(round(v * int(sys.argv[2])) for v in (d['row_height'], s['die_w'], s['die_h'], t['box_w'], t['box_h'], t['notch_w'], t['notch_h'])))
" "$derived" "${units:-0}") || { echo "selftest: FAIL cannot read $derived"; exit 1; }

# die NAME SOURCE POINTS: a copy of the source layout with another DIEAREA
die() {
    sed "s/^DIEAREA .*/DIEAREA $3 ;/" "$dir/$2.def" >"$dir/$1.def"
}
rectangle() {
    echo "( 0 0 ) ( $1 $2 )"
}
ell() {
    local notch_x=$(($1 - $3))
    echo "( 0 0 ) ( 0 $2 ) ( $1 $2 ) ( $1 $4 ) ( $notch_x $4 ) ( $notch_x 0 )"
}

die good-slice slice "$(rectangle "$slice_w" "$slice_h")"
die moved-top top "$(ell "$box_w" "$box_h" "$notch_w" "$notch_h")"

# In the good top the slices move to their columns and rows in the derived
# outline, and an abstract of the derived size stands for the slice.
python3 - "$derived" "$dir/moved-top.def" "$dir/good-top.def" "$dir" <<'PYTHON' || exit 1
import json, os, re, sys
derived, source, target, folder = sys.argv[1:]
figures = json.load(open(derived))
top = figures["top"]
master = figures["slice_master"]
width, height = figures["slice"]["die_w"], figures["slice"]["die_h"]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
place = re.compile(r"^(\s*- \S+ " + re.escape(master) + r" \+ \w+ \( )(-?\d+) (-?\d+)( \).*)$", re.M)
found = place.findall(text)
columns = sorted({int(x) for _, x, _, _ in found})
rows = sorted({int(y) for _, _, y, _ in found}, reverse=True)
def moved(match):
    column = columns.index(int(match.group(2)))
    row = rows.index(int(match.group(3)))
    x = top["core_margin_x"] + column * (width + top["channel_um"])
    y = top["core_margin_y"] + (len(rows) - 1 - row) * (height + top["channel_um"])
    return f"{match.group(1)}{round(x * units)} {round(y * units)}{match.group(4)}"
open(target, "w").write(place.sub(moved, text))
for name, taller in (("hn_slice", 0), ("taller", figures["row_height"])):
    with open(os.path.join(folder, f"{name}.lef"), "w") as handle:
        handle.write(f"MACRO {master}\n  CLASS BLOCK ;\n  SIZE {width} BY {height + taller:.4f} ;\nEND {master}\n")
PYTHON

# a slice one row taller, a spine one row lower, a slice lifted past the north edge
die slice-taller slice "$(rectangle "$slice_w" $((slice_h + row)))"
die spine-lower good-top "$(ell "$box_w" $((box_h - row)) "$notch_w" "$notch_h")"
die notch-narrower good-top "$(ell "$box_w" "$box_h" $((notch_w * 98 / 100)) "$notch_h")"
die top-rectangle good-top "$(rectangle "$box_w" "$box_h")"
awk -v lift=$((50 * units)) '!done && /^ *- u_slice0 / { $8 += lift; done = 1 } { print }' \
    "$dir/good-top.def" >"$dir/slice-outside.def"
awk '/^COMPONENTS/ { inside = 1 } inside && ++count > 200 { exit } { print }' "$dir/good-slice.def" >"$dir/truncated.def"
awk '!done && /^ *- .* [A-Z]+[0-9]*x[0-9a-z]+_ASAP7_75t_[A-Z]+ / { sub(/_ASAP7_75t_/, "_NOSUCH_"); done = 1 } { print }' \
    "$dir/good-slice.def" >"$dir/unknown-cell.def"
echo "not an outline" >"$dir/broken.json"

# run NAME SLICE TOP DERIVED ABSTRACT: the check on one layout
run() {
    eval "$check --slice-abstract $5 --derived $4 --slice-def $2 --top-def $3"
}

# expect NAME PATTERN SLICE TOP [DERIVED [ABSTRACT]]: the check must fail and print PATTERN
expect() {
    local name=$1 pattern=$2
    expect_failure "$name" "$pattern" "$dir/$name.log" run "$name" "$3" "$4" "${5:-$derived}" "${6:-$dir/hn_slice.lef}"
}

if run good "$dir/good-slice.def" "$dir/good-top.def" "$derived" "$dir/hn_slice.lef" >"$dir/good.log" 2>&1 &&
    grep -q "^PASS outline" "$dir/good.log"; then
    echo "passed good: $(grep -m1 "^PASS outline" "$dir/good.log")"
else
    echo "MISSED good: the layout cut to the derived outline did not pass, see $dir/good.log"
    missed=$((missed + 1))
fi
expect slice-taller "FAIL outline: hn_slice rows" "$dir/slice-taller.def" "$dir/good-top.def" "$derived" "$dir/taller.lef"
expect stale-abstract "FAIL outline: the hn_slice abstract" "$dir/slice-taller.def" "$dir/good-top.def"
expect spine-lower "FAIL outline: mastic_hn spine rows" "$dir/good-slice.def" "$dir/spine-lower.def"
expect notch-narrower "FAIL outline: mastic_hn notch width" "$dir/good-slice.def" "$dir/notch-narrower.def"
expect slice-outside "FAIL outline: .*u_slice0 lies outside the outline" "$dir/good-slice.def" "$dir/slice-outside.def"
expect top-rectangle "FAIL outline: .*no notch at the south-east" "$dir/good-slice.def" "$dir/top-rectangle.def"
expect truncated "FAIL outline: .*has no end" "$dir/truncated.def" "$dir/good-top.def"
expect unknown-cell "FAIL outline: .*is in no LEF" "$dir/unknown-cell.def" "$dir/good-top.def"
expect missing-def "FAIL outline: cannot read" "$dir/no_such.def" "$dir/good-top.def"
expect broken-derived "FAIL outline: cannot read the derived outline" "$dir/good-slice.def" "$dir/good-top.def" \
    "$dir/broken.json"

if [ $missed -gt 0 ]; then
    echo "outline selftest FAIL: $missed cases missed"
    exit 1
fi
echo "outline selftest PASS"
