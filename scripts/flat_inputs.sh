#!/bin/bash
# flat_inputs.sh BUILD DIR [KEPT]: copies of the routed slice and top into
# DIR, taken only while both are finished and the top was finished on views of
# this slice. With KEPT, the folder of a top layout that a release keeps whole
# (release 1.1 keeps 1.0's), the top must instead equal KEPT's final layout,
# netlist and parasitics to the byte: it was finished on the views of the
# slice that it was built with, and is timed here with this slice's.
set -euo pipefail
build=$1
dir=$2
kept=${3:-}

fail() {
    echo "FAIL flat_timing: $*"
    exit 1
}

hash_of() {
    sha256sum <"$1" | cut -d' ' -f1
}

# A stage removes its done file when it starts and writes it after its outputs.
check_sources() {
    local level file corner
    for level in hn_slice mastic_hn; do
        for file in final.done final.v final.spef; do
            test -e "$build/$level/final/$file" || fail "$build/$level/final/$file is missing"
        done
        if [ "$level" = hn_slice ] || [ -z "$kept" ]; then
            test -e "$build/$level/final/final.digest" || fail "$build/$level/final/final.digest is missing"
        fi
        for file in final.v final.spef; do
            test -s "$build/$level/final/$file" || fail "$build/$level/final/$file is empty"
            if [ "$build/$level/final/$file" -nt "$build/$level/final/final.done" ]; then
                fail "$build/$level/final/$file is newer than its final.done, so its stage is running"
            fi
        done
    done
    test -e "$build/hn_slice/views/views.digest" || fail "$build/hn_slice/views/views.digest is missing"
    grep -q "^$(hash_of "$build/hn_slice/final/final.spef") " "$build/hn_slice/views/views.digest" \
        || fail "the slice views were not made from $build/hn_slice/final/final.spef"
    for corner in SS FF; do
        test -e "$build/hn_slice/views/hn_slice_$corner.lib" || fail "$build/hn_slice/views/hn_slice_$corner.lib is missing"
        if [ -z "$kept" ]; then
            grep -q "^$(hash_of "$build/hn_slice/views/hn_slice_$corner.lib") " "$build/mastic_hn/final/final.digest" \
                || fail "the top was not finished on the views of this slice ($corner)"
        fi
    done
    if [ -n "$kept" ]; then
        for file in final.def final.v final.spef; do
            test -e "$kept/$file" || fail "$kept/$file is missing"
            cmp -s "$kept/$file" "$build/mastic_hn/final/$file" \
                || fail "$build/mastic_hn/final/$file differs from the kept top's $kept/$file"
        done
    fi
}

check_sources
rm -rf "$dir.new"
for level in hn_slice mastic_hn; do
    mkdir -p "$dir.new/$level"
    cp "$build/$level/final/final.v" "$build/$level/final/final.spef" "$dir.new/$level/"
done

# a rebuild that started during the copy removed a done file or changed a file
check_sources
for level in hn_slice mastic_hn; do
    for file in final.v final.spef; do
        cmp -s "$build/$level/final/$file" "$dir.new/$level/$file" || fail "$build/$level/final/$file changed while it was copied"
    done
done
(cd "$dir.new" && sha256sum */final.v */final.spef >inputs.sha256)
if [ -n "$kept" ]; then
    echo "the top is the kept layout of $kept, equal to the byte, timed with the views of $build/hn_slice"
fi
rm -rf "$dir"
mv "$dir.new" "$dir"
cat "$dir/inputs.sha256"
