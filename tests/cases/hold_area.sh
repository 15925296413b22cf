#!/usr/bin/env bash
# The hold-buffer check on a copy of the top with extra cells named as hold buffers: it must
# fail on their area, and again on their count against the flow logs.
# Usage: LAYOUT_SCRIPT='...' tests/cases/hold_area.sh OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:?output folder}
build=${BUILD:-build}
: "${LAYOUT_SCRIPT:?the command that runs a script in the layout tool}"
mkdir -p "$out"

CASE_ODB=$build/trk_top/results/5_route.odb CASE_OUT=$out/hold_extra.odb \
    $LAYOUT_SCRIPT tests/cases/hold_area_extra.tcl > "$out/hold_extra_make.log" 2>&1 \
    || { tail -5 "$out/hold_extra_make.log"; echo "hold-area case: FAIL no database with extra cells"; exit 1; }

expect_fail() {
    local log=$1 reason=$2 status=$3
    tail -1 "$log"
    if [ "$status" -ne 1 ] || ! tail -1 "$log" | grep -Eq "^hold-area trk_top: FAIL .*$reason"; then
        echo "hold-area case: FAIL the check did not fail on $reason (exit $status)"
        exit 1
    fi
}

HOLD_LEVEL=trk_top HOLD_ODB=$out/hold_extra.odb $LAYOUT_SCRIPT scripts/hold_area.tcl > "$out/hold_extra_area.log" 2>&1
expect_fail "$out/hold_extra_area.log" "under 2.0%" $?

HOLD_LEVEL=trk_top HOLD_ODB=$out/hold_extra.odb HOLD_LOGS=$build/trk_top/orfs/logs/ihp-sg13g2/trk_top/base \
    $LAYOUT_SCRIPT scripts/hold_area.tcl > "$out/hold_extra_count.log" 2>&1
expect_fail "$out/hold_extra_count.log" "flow logs report" $?

echo "hold-area case: PASS the check failed on both"
