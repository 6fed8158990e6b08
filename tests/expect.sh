# expect_failure NAME PATTERN LOG COMMAND...: the command must exit non-zero
# and print PATTERN, which is read from LOG; a miss counts in $missed
expect_failure() {
    local name=$1 pattern=$2 log=$3
    shift 3
    if "$@" >"$log" 2>&1; then
        echo "MISSED $name: the check passed on a bad input"
        missed=$((missed + 1))
    elif ! grep -q -- "$pattern" "$log"; then
        echo "MISSED $name: failed without '$pattern', see $log"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 -- "$pattern" "$log")"
    fi
}
