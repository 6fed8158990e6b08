#!/bin/bash
# runs the IR check on bad inputs and passes only if every one fails as expected
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

: "${IR:?}" "${FEEDS:?}" "${LIMITS:?}" "${SCALE:?}" "${SUPPLY:?}" "${FEED_SIZE:?}" "${MACRO_MW:?}" "${PNR:?}"
: "${SLICE_ENV:?}" "${TOP_ENV:?}"
export PYTHONDONTWRITEBYTECODE=1
WORK=$IR/selftest
rm -rf "$WORK"
mkdir -p "$WORK"
missed=0

# expect NAME PATTERN COMMAND: the command must exit non-zero and print PATTERN
expect() {
    local name=$1 pattern=$2 command=$3
    expect_failure "$name" "$pattern" "$WORK/$name.log" eval "$command"
}

report="python3 scripts/ir_drop.py report $LIMITS --scale $SCALE --supply $SUPPLY"

# slice_case NAME TOML [SETTINGS]: sources, one copy's solution and the slice's figures
slice_case() {
    local OUT=$WORK/$1 toml=$2 settings=${3:-}
    mkdir -p "$OUT"
    python3 scripts/ir_drop.py sources "$toml" --out "$OUT" --size "$FEED_SIZE" --supply "$SUPPLY" \
        >"$OUT/sources.log" &&
        eval "$SLICE_ENV FLOW_IR_COPIES=u_slice0 $settings $PNR -exit flow/ir.tcl" >"$OUT/ir.log" 2>&1 &&
        $report --feeds "$toml" --slice-log "$OUT/ir.log" --maps "$OUT/maps"
}

# the slice fed at one crossing of each net
python3 - "$FEEDS" "$WORK/one_feed.toml" <<'EOF' || exit 1
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
with open(sys.argv[2], "w") as out:
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        layer, x, y = sources[net][0]
        out.write(f'sources.{net} = [["{layer}", {x}, {y}]]\n')
EOF
expect slice-one-feed "FAIL slice V" "slice_case one_feed $WORK/one_feed.toml"

# ten times the memories' power
heavy=$(echo "$MACRO_MW" | awk '{ for (i = 2; i <= NF; i += 2) $i *= 10; print }')
expect slice-power-x10 "FAIL slice V" "slice_case power_x10 $FEEDS \"FLOW_IR_MACRO_MW='$heavy'\""

# ten times the current at every crossing, seen by the top
mkdir -p "$WORK/current_x10/feeds"
for file in "$IR"/hn_slice/feeds/*.feeds.csv; do
    awk -F, 'NR == 1 { print; next } { printf "%s,%s,%.6e\n", $1, $2, $3 * 10 }' "$file" \
        >"$WORK/current_x10/feeds/$(basename "$file")"
done
OUT=$WORK/current_x10
FEEDS_DIR=$OUT/feeds
expect top-current-x10 "FAIL top V" \
    "eval \"$TOP_ENV FLOW_IR_FEEDS=$FEEDS_DIR $PNR -exit flow/ir.tcl\" >$OUT/ir.log 2>&1 &&
    $report --feeds $FEEDS --slice-log $IR/hn_slice/ir.log --top-log $OUT/ir.log --maps $OUT/maps"

# feed points that do not carry the slice's current
python3 - "$FEEDS" "$WORK/half_feeds.toml" <<'EOF' || exit 1
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
with open(sys.argv[2], "w") as out:
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net][::2])
        out.write(f"sources.{net} = [{points}]\n")
EOF
expect feeds-half "FAIL ir_drop: u_slice0 VDD: the feed points carry" \
    "python3 scripts/ir_drop.py feeds $WORK/half_feeds.toml --log $IR/hn_slice/ir.log --out $WORK/half_feeds \
    --size $FEED_SIZE --supply $SUPPLY"

# no activity to read
OUT=$WORK/no_activity
mkdir -p "$OUT"
cp "$IR"/hn_slice/*.vsrc "$OUT"/
expect no-activity "vcd" "eval \"$SLICE_ENV FLOW_IR_COPIES=u_slice0 FLOW_IR_VCD=$OUT/none.vcd $PNR -exit flow/ir.tcl\""

# activity on the dump's nets alone, which leaves the cells' pins without it
expect no-hook "FAIL ir_drop: .*pins without activity" "slice_case no_hook $FEEDS FLOW_IR_HOOK="

# a log cut short, a grid with an open node, a voltage file that is gone
full="--feeds $FEEDS --slice-log $IR/hn_slice/ir.log --maps $WORK/maps"
sed '/Worstcase IR drop/,$d' "$IR/mastic_hn/ir.log" >"$WORK/cut.log"
expect log-cut "FAIL ir_drop: .* has no" "$report $full --top-log $WORK/cut.log"
sed '0,/PSM-0040/s/^\(.*PSM-0040.*\)$/[WARNING PSM-0039] Unconnected instance ir_feed_u_slice0_VDD_0\/VDD.\n\1/' \
    "$IR/mastic_hn/ir.log" >"$WORK/open.log"
expect grid-open "FAIL ir_drop: .*not connected" "$report $full --top-log $WORK/open.log"
sed 's/voltage_file=\(.*\)u_slice3_VSS/voltage_file=\1gone_VSS/' "$IR/hn_slice/ir.log" >"$WORK/gone.log"
expect voltage-gone "FAIL ir_drop: .*gone_VSS.voltage.csv is missing" \
    "$report --feeds $FEEDS --slice-log $WORK/gone.log --maps $WORK/maps"

# a slice copy that the flat map cannot place
grep -E '^ *- u_slice[0-7] hn_slice |^UNITS ' "$IR/layout/mastic_hn/final/final.def" |
    sed 's/^\( *- u_slice5 hn_slice .*\) N ;$/\1 FS ;/' >"$WORK/flipped.def"
expect flat-flipped "FAIL ir_drop: .*u_slice5 is placed FS" "$report $full --top-log $IR/mastic_hn/ir.log \
    --top-def $WORK/flipped.def"

# a simulator that fails, and a window past the BIST peak
activity="python3 scripts/ir_activity.py --slice-netlist $IR/layout/hn_slice/final/final.v \
    --top-netlist $IR/layout/mastic_hn/final/final.v --window $IR/peak/mbist/window.txt"
expect activity-no-simulator "FAIL ir_activity" "$activity --sim 'false --top' --work $WORK/activity"
expect activity-window "FAIL ir_activity: .*past the window" "$activity --sim 'false --top' --cycles 5000 \
    --work $WORK/activity"

if [ $missed -gt 0 ]; then
    echo "FAIL ir_selftest: $missed bad inputs passed"
    exit 1
fi
echo "PASS ir_selftest"
