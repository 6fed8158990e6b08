#!/bin/bash
# flat_inputs_selftest.sh DIR BUILD [KEPT]: the flat-input guard must take the
# real build and refuse damaged copies of it. With KEPT (release 1.1's build),
# it must refuse a top that differs from the kept layout in one byte; without,
# a top that was finished on other slice views. Both ways it must refuse a
# slice whose views were made from other parasitics.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
build=$2
kept=${3:-}
rm -rf "$dir"
mkdir -p "$dir"
missed=0

# copy BUILD's finished layouts and views into DIR/NAME, with links for the
# large files that a case leaves alone
copy_build() {
    local to=$1 level file
    for level in hn_slice mastic_hn; do
        mkdir -p "$to/$level/final"
        for file in final.done final.digest final.def final.v final.spef; do
            if [ -e "$build/$level/final/$file" ]; then
                ln -s "$(realpath "$build/$level/final/$file")" "$to/$level/final/$file"
            fi
        done
        touch "$to/$level/final/final.done"
    done
    mkdir -p "$to/hn_slice/views"
    cp "$build/hn_slice/views/views.digest" "$build"/hn_slice/views/hn_slice_*.lib "$to/hn_slice/views/"
}

copy_build "$dir/good"
if ! scripts/flat_inputs.sh "$dir/good" "$dir/good/inputs" $kept >"$dir/good.log" 2>&1; then
    echo "MISSED good: the guard refused the build itself, see $dir/good.log"
    exit 1
fi
echo "good: the guard takes $build"

if [ -n "$kept" ]; then
    copy_build "$dir/kept-differs"
    rm "$dir/kept-differs/mastic_hn/final/final.v"
    { cat "$build/mastic_hn/final/final.v"; echo "// one line more"; } >"$dir/kept-differs/mastic_hn/final/final.v"
    touch "$dir/kept-differs/mastic_hn/final/final.done"
    expect_failure kept-differs "differs from the kept top" "$dir/kept-differs.log" \
        scripts/flat_inputs.sh "$dir/kept-differs" "$dir/kept-differs/inputs" "$kept"
else
    copy_build "$dir/other-views"
    echo "/* another build */" >>"$dir/other-views/hn_slice/views/hn_slice_FF.lib"
    expect_failure other-views "the top was not finished on the views of this slice" "$dir/other-views.log" \
        scripts/flat_inputs.sh "$dir/other-views" "$dir/other-views/inputs"
fi

copy_build "$dir/views-stale"
grep -v "^$(sha256sum <"$build/hn_slice/final/final.spef" | cut -d' ' -f1) " "$build/hn_slice/views/views.digest" \
    >"$dir/views-stale/hn_slice/views/views.digest"
expect_failure views-stale "the slice views were not made from" "$dir/views-stale.log" \
    scripts/flat_inputs.sh "$dir/views-stale" "$dir/views-stale/inputs" $kept

if [ "$missed" -gt 0 ]; then
    echo "FAIL flat_inputs_selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS flat_inputs_selftest: every bad input refused"
