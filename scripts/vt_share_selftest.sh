#!/bin/bash
# vt_share_selftest.sh DIR LIMITS [SLICE_NETLIST TOP_NETLIST]: the SLVT check must
# fail on a share at or over the release's limit in either level alone or the
# whole, and where the limit cannot be read. Given release 1.1's netlists, it
# expects the slice to pass and the top to fail on the top's own cells.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/expect.sh

dir=$1
limits=$2
slice_netlist=${3:-}
top_netlist=${4:-}
rm -rf "$dir"
mkdir -p "$dir"
missed=0
export PYTHONDONTWRITEBYTECODE=1

share() {
    python3 scripts/vt_share.py "$@"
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

# module NAME SLVT LVT [BLOCK COPIES]: a netlist of inverters on a chain, and
# copies of a block
module() {
    local name=$1 slvt=$2 lvt=$3 block=${4:-} copies=${5:-0} index
    echo "module $name (a, y);"
    echo "  input a;"
    echo "  output y;"
    echo "  wire [$((slvt + lvt + copies)):0] n;"
    echo "  assign n[0] = a;"
    for ((index = 0; index < slvt + lvt; index++)); do
        local flavour=L
        [ $index -lt "$slvt" ] && flavour=SL
        echo "  INVx1_ASAP7_75t_$flavour u_$index (.A(n[$index]), .Y(n[$((index + 1))]));"
    done
    for ((index = 0; index < copies; index++)); do
        local bit=$((slvt + lvt + index))
        echo "  $block u_block_$index (.a(n[$bit]), .y(n[$((bit + 1))]));"
    done
    echo "  assign y = n[$((slvt + lvt + copies))];"
    echo "endmodule"
}

# blocks of 20 cells with 1 and 0 SLVT cells, tops of 100 own cells with 0 and 5
module block_over 1 19 >"$dir/block_over.v"
module block_clean 0 20 >"$dir/block_clean.v"
module top_clean 0 100 block_over 8 >"$dir/top_clean.v"
module top_over 5 95 block_clean 8 >"$dir/top_over.v"
module top_under 2 98 block_clean 8 >"$dir/top_under.v"

expect block-alone "FAIL vt_share: SLVT is 5.00% of the cells of block_over alone, not under" \
    share "$dir/top_clean.v" --top top_clean --block "$dir/block_over.v" --limits "$limits"
expect whole "FAIL vt_share: SLVT is 3.08% of the cells of the whole of top_clean, not under" \
    share "$dir/top_clean.v" --top top_clean --block "$dir/block_over.v" --limits "$limits"
expect top-alone "FAIL vt_share: SLVT is 5.00% of the cells of top_over alone, not under" \
    share "$dir/top_over.v" --top top_over --block "$dir/block_clean.v" --limits "$limits"
expect flat "FAIL vt_share: SLVT is 5.00% of the cells of block_over, not under" \
    share "$dir/block_over.v" --top block_over --limits "$limits"
expect_pass sign-off-limit-only share "$dir/top_over.v" --top top_over --block "$dir/block_clean.v"
expect_pass under share "$dir/top_under.v" --top top_under --block "$dir/block_clean.v" --limits "$limits"

# limits that cannot be read
printf '[hn_slice]\nhold_buffers = 1200\n' >"$dir/no_slvt.toml"
printf '[slvt]\nshare_pct = "3"\n' >"$dir/text_share.toml"
printf '[slvt\nshare_pct = 3.0\n' >"$dir/unreadable.toml"
for name in no_slvt text_share unreadable; do
    expect "limits-$name" "FAIL vt_share: .*$name.toml" \
        share "$dir/top_under.v" --top top_under --block "$dir/block_clean.v" --limits "$dir/$name.toml"
done
expect limits-missing "FAIL vt_share: cannot read" \
    share "$dir/top_under.v" --top top_under --block "$dir/block_clean.v" --limits "$dir/no_such.toml"

# the layouts' netlists
macros="--macro fakeram_256x128 --macro fakeregfile_32x46"
if [ -n "$top_netlist" ]; then
    expect_pass slice-netlist share "$slice_netlist" --top hn_slice $macros --limits "$limits"
    expect top-netlist "FAIL vt_share: SLVT is [0-9.]*% of the cells of mastic_hn alone, not under" \
        share "$top_netlist" --top mastic_hn --block "$slice_netlist" $macros --limits "$limits"
fi

if [ $missed -gt 0 ]; then
    echo "FAIL vt_share_selftest: $missed cases missed"
    exit 1
fi
echo "PASS vt_share_selftest"
