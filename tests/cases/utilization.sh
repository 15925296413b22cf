#!/usr/bin/env bash
# The utilization check on bad inputs made from the routed levels: a top without its notch,
# partition figures that lack the free core, and a limit under the outline as laid out. Each
# must fail for its own reason.
# Usage: LAYOUT_SCRIPT='...' tests/cases/utilization.sh OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:?output folder}
build=${BUILD:-build}
: "${LAYOUT_SCRIPT:?the command that runs a script in the layout tool}"
mkdir -p "$out"

UTIL_LEVEL=trk_part UTIL_ODB=$build/trk_part/results/5_route.odb UTIL_CONFIG=flow/trk_part/config.mk \
    UTIL_FIGURES=$out/utilization_trk_part.txt $LAYOUT_SCRIPT scripts/utilization.tcl > "$out/utilization_trk_part.log" 2>&1 \
    || { tail -5 "$out/utilization_trk_part.log"; echo "utilization case: FAIL the partition was not measured"; exit 1; }

CASE_ODB=$build/trk_top/results/5_route.odb CASE_OUT=$out/top_no_notch.odb \
    $LAYOUT_SCRIPT tests/cases/utilization_no_notch.tcl > "$out/top_no_notch_make.log" 2>&1 \
    || { tail -5 "$out/top_no_notch_make.log"; echo "utilization case: FAIL no top without its notch"; exit 1; }

sed "s/ free [^ ]*//" "$out/utilization_trk_part.txt" > "$out/utilization_trk_part_short.txt"

expect_fail() {
    local log=$1 reason=$2 status=$3
    tail -1 "$log"
    if [ "$status" -ne 1 ] || ! tail -1 "$log" | grep -Eq "^utilization trk_top: FAIL .*$reason"; then
        echo "utilization case: FAIL the check did not fail on $reason (exit $status)"
        exit 1
    fi
}

UTIL_LEVEL=trk_top UTIL_ODB=$out/top_no_notch.odb UTIL_CONFIG=flow/trk_top/config.mk \
    UTIL_PART_FIGURES=$out/utilization_trk_part.txt $LAYOUT_SCRIPT scripts/utilization.tcl > "$out/top_no_notch.log" 2>&1
expect_fail "$out/top_no_notch.log" "notch is not known" $?

UTIL_LEVEL=trk_top UTIL_ODB=$build/trk_top/results/5_route.odb UTIL_CONFIG=flow/trk_top/config.mk \
    UTIL_PART_FIGURES=$out/utilization_trk_part_short.txt $LAYOUT_SCRIPT scripts/utilization.tcl > "$out/top_short.log" 2>&1
expect_fail "$out/top_short.log" "has no free" $?

UTIL_LEVEL=trk_top UTIL_ODB=$build/trk_top/results/5_route.odb UTIL_CONFIG=flow/trk_top/config.mk \
    UTIL_PART_FIGURES=$out/utilization_trk_part.txt UTIL_OUTLINE_LIMIT_UM2=6.0e6 \
    $LAYOUT_SCRIPT scripts/utilization.tcl > "$out/top_limit.log" 2>&1
expect_fail "$out/top_limit.log" "as laid out \\(under 6.0\\)" $?

echo "utilization case: PASS the check failed on all three"
