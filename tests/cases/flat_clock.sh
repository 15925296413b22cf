#!/bin/bash
# Bad inputs that the flat clock check must fail on. The arguments are the layout tool's
# command for a plain script, as tools/tools.mk gives it (layout_script).
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
work="${FLAT_OUT:-$root/build/flat}/cases"
mkdir -p "$work"
missed=0

expect_fail() {
    local name=$1
    shift
    local log="$work/flat_clock_$name.log"
    env FLAT_OUT="$work/$name" "$@" "${tool[@]}" scripts/flat_clock.tcl > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$log")
    if [ "$status" -ne 0 ] && [[ $verdict == "flat_clock: FAIL"* ]]; then
        echo "$name: failed as it must: $verdict"
    else
        echo "$name: NOT FAILED (exit $status): $verdict"
        missed=1
    fi
}

tool=("$@")
if [ ${#tool[@]} -eq 0 ]; then
    echo "flat_clock cases: FAIL no layout tool command given"
    exit 1
fi

# A copy of the partition netlist has one leaf clock buffer replaced by a delay cell of the same
# pins, so the parasitics still fit and only that leaf's registers are late. The smallest
# buffers of the tree are taken because they drive registers, where larger ones can drive
# further buffers.
part_out="${FLAT_PART_OUT:-$root/build/signoff/trk_part}"
netlist="${FLAT_PART_NETLIST:-$part_out/layout/final.v}"
slow_leaf="$work/trk_part_slow_leaf.v"
leaf=$(grep -m 1 -oE '^\s*sg13g2_buf_4 clkbuf_leaf_[0-9]+_clk \(' "$netlist" | awk '{print $2}')
if [ -z "$leaf" ]; then
    echo "flat_clock cases: FAIL no leaf clock buffer found in $netlist"
    exit 1
fi
sed -E "s/^(\s*)sg13g2_buf_4 $leaf \(/\1sg13g2_dlygate4sd3_1 $leaf (/" "$netlist" > "$slow_leaf"
if [ "$(diff "$netlist" "$slow_leaf" | grep -c '^>')" -ne 1 ]; then
    echo "flat_clock cases: FAIL $leaf was not replaced exactly once"
    exit 1
fi
echo "slow_leaf: $leaf is a delay cell in $slow_leaf"
# the shift gap is lifted out of the way, so that only the tree's own figures can fail here
expect_fail slow_leaf FLAT_PART_NETLIST="$slow_leaf" FLAT_SHIFT_LIMIT=100

# every limit below what the layout reaches, the shift gap included
expect_fail tight FLAT_INSERTION_LIMIT=1.0 FLAT_SKEW_LIMIT=0.05 FLAT_PART_INSERTION_LIMIT=0.5 \
    FLAT_PART_SKEW_LIMIT=0.05 FLAT_PORT_LIMIT=0.001 FLAT_SHIFT_LIMIT=0.01

# a netlist that is not there
expect_fail missing_netlist FLAT_TOP_NETLIST="$work/none.v"

if [ "$missed" -ne 0 ]; then
    echo "flat_clock cases: FAIL"
    exit 1
fi
echo "flat_clock cases: PASS"
