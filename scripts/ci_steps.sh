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

step lock make lock
step bench-mastic_hn make bench-mastic_hn
step bench-hn_slice make bench-hn_slice
step synth-hn_slice make synth-hn_slice
step synth-mastic_hn make synth-mastic_hn
step place-hn_slice make place-hn_slice
step equiv-hn_slice make equiv-hn_slice
step early-hn_slice make early-hn_slice
step early-mastic_hn make early-mastic_hn
step floorplan-hn_slice make check-floorplan-hn_slice
step floorplan-check-fails make check-floorplan-selftest

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
