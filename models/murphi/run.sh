#!/bin/sh
# every check must end as listed, "pass" with no error or "fail" with the
# named error, which shows that the old rule breaks and that the check sees it
# usage: models/murphi/run.sh [BUILD_DIR] [CHECK...]

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/model}
[ $# -gt 0 ] && shift
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$build" || exit 1

# name, model, expected result, error text, constant overrides
checks='
messages.coherence|hn_messages|pass||LINES=1
messages.eviction|hn_messages|pass||LINES=2 CORES=2 EVICTION_LINE_CORE=1
messages.reset|hn_messages|pass||LINES=1 CORES=2 RESETS=1
messages.use_once_unique|hn_messages|fail|read from the recorded owner|LINES=1 USE_ONCE_UNIQUE=true
messages.empty_owner_reads|hn_messages|fail|deadlock|LINES=1 EMPTY_OWNER_READS=true
messages.upgrade_fwd_memgo|hn_messages|fail|MemCancel without a speculative read|LINES=1 UPGRADE_FWD_MEMGO=true
messages.writedone_no_epoch|hn_messages|fail|copies hold the last write|LINES=1 CORES=2 RESETS=1 WRITEDONE_NO_EPOCH=true
messages.one_bit_epoch|hn_messages|fail|response for a closed entry|LINES=1 CORES=2 RESETS=2 EPOCHS=2
messages.evict_snoops_sharers|hn_messages|fail|no shared copy beside an owner|LINES=2 CORES=2 EVICTION_LINE_CORE=1 EVICT_SNOOPS_SHARERS=true
messages.number_reuse|hn_messages|fail|without a speculative read|LINES=1 REUSE_AFTER_RETIRE=false
pipeline|hn_pipeline|pass||
pipeline.hazard_at_decision|hn_pipeline|fail|hazard table overflow|HAZARD_TAKEN_AT_DECISION=true
pipeline.no_bank_stall|hn_pipeline|fail|bank read and write in one cycle|SAME_BANK_STALL=false
pipeline.match_blind|hn_pipeline|pass||MATCH_SEES_LAST_ALLOCATION=false
pipeline.no_repeat|hn_pipeline|fail|not granted within|PARKED_REPEAT=false
'

selected() {
  [ $# -eq 0 ] && return 0
  for want in "$@"; do [ "$want" = "$name" ] && return 0; done
  return 1
}

status=0
summary="$build/summary.txt"
: > "$summary"
printf '%-32s %-6s %-8s %12s %8s\n' check expect result states seconds | tee -a "$summary"

echo "$checks" | while IFS='|' read -r name model expect text overrides; do
  [ -n "$name" ] || continue
  selected "$@" || continue
  src="$build/$name.m"
  cp "$here/$model.m" "$src" || exit 1
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key : " "$src"; then
      echo "FAIL: $name: no constant $key in $model.m" >&2
      exit 1
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$src"
  done

  # one thread for an expected failure, so that the same trace comes first
  count=$threads
  [ "$expect" = fail ] && count=1
  if ! rumur --threads "$count" --deadlock-detection stuck --output "$build/$name.c" "$src" > "$build/$name.gen" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc" 2>&1; then
    printf '%-32s %-6s %-8s\n' "$name" "$expect" build | tee -a "$summary"
    echo 1 > "$build/failed"
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.out" | tail -n 1)

  if [ $rc -eq 124 ]; then
    result=timeout
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$build/$name.out"; then
    result=pass
  elif [ $rc -ne 0 ] && grep -q 'error(s) found' "$build/$name.out"; then
    result=fail
    sed -n '/error trace for/,$p' "$build/$name.out" > "$build/$name.trace"
  else
    result=crash
  fi

  good=no
  if [ "$result" = "$expect" ]; then
    if [ "$expect" = pass ] || grep -q "$text" "$build/$name.trace"; then good=yes; fi
  fi
  [ $good = yes ] || { result="$result!"; echo 1 > "$build/failed"; }
  printf '%-32s %-6s %-8s %12s %8s\n' "$name" "$expect" "$result" "${states:--}" "$seconds" | tee -a "$summary"
done

if [ -f "$build/failed" ]; then
  rm -f "$build/failed"
  echo "FAIL: a model check did not end as expected (see $build)" >&2
  exit 1
fi
echo "PASS: every model check ended as expected"
