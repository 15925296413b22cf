#!/bin/bash
# Bad inputs that the flat timing check must fail on. The arguments are the layout tool's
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
    local log="$work/flat_timing_$name.log"
    env FLAT_OUT="$work/$name" "$@" "${tool[@]}" scripts/flat_timing.tcl > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$log")
    if [ "$status" -ne 0 ] && [[ $verdict == "flat_timing: FAIL"* ]]; then
        echo "$name: failed as it must: $verdict"
    else
        echo "$name: NOT FAILED (exit $status): $verdict"
        missed=1
    fi
}

tool=("$@")
if [ ${#tool[@]} -eq 0 ]; then
    echo "flat_timing cases: FAIL no layout tool command given"
    exit 1
fi

# uncertainties larger than the slack, both sides
expect_fail uncertainty FLAT_MODES=func FLAT_SDC_FUNC=tests/cases/flat_timing_uncertainty.sdc

# a slack margin that the layout does not have
expect_fail margin FLAT_MODES=func FLAT_MIN_SLACK=2.0

# one partition copy without its parasitics
expect_fail parasitics FLAT_MODES=func "FLAT_PARTS=u_part0 u_part1 u_part2"

# a parasitics file that is not there
expect_fail missing_spef FLAT_PART_SPEF="$work/none.spef"

if [ "$missed" -ne 0 ]; then
    echo "flat_timing cases: FAIL"
    exit 1
fi
echo "flat_timing cases: PASS"
