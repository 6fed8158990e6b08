#!/usr/bin/env bash
# runs every ci step, keeps going after a failure, and ends with a count line
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

# the bench and mutant runs of both levels go side by side with the layout steps
background() {
    local name=$1
    shift
    ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$logs/$name.rc" ) &
}

finish() {
    local name=$1
    wait
    echo "== $name (in the background)"
    if [ "$(cat "$logs/$name.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

step lock make lock
step macro-views make macro-views
background bench-mastic_hn make mutants-mastic_hn
background bench-hn_slice make mutants-hn_slice
step synth-hn_slice make synth-hn_slice
step synth-mastic_hn make synth-mastic_hn
step place-hn_slice make place-hn_slice
step equiv-hn_slice make equiv-hn_slice
step early-hn_slice make early-hn_slice
step early-mastic_hn make early-mastic_hn
step floorplan-hn_slice make check-floorplan-hn_slice
step floorplan-check-fails make check-floorplan-selftest
step place-mastic_hn make place-mastic_hn
step floorplan-mastic_hn make check-floorplan-mastic_hn
step outline make check-outline
step outline-check-fails make check-outline-selftest
step own-checks make checks
step own-checks-fail make check-selftest
step bist-check-fails make check-bist-netlist-selftest
step slvt-check-fails make check-slvt-selftest
finish bench-mastic_hn
finish bench-hn_slice

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
