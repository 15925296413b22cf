#!/bin/bash
# the floorplan check on the placed top with the second prediction memory turned to face the
# first one's back: the check must fail on that memory and on nothing else
set -euo pipefail
work=$1
mkdir -p "$work"
odb="$BUILD/trk_top/results/3_place.odb"
[ -s "$odb" ] || { echo "floorplan_facing: FAIL $odb is missing"; exit 1; }

cat > "$work/turn.tcl" <<TCL
read_db $odb
set inst [[ord::get_db_block] findInst u_pred_buf.u_sram1.u_macro]
\$inst setPlacementStatus PLACED
set box [\$inst getBBox]
set x [\$box xMin]
set y [\$box yMin]
\$inst setOrient R270
\$inst setLocation \$x \$y
\$inst setPlacementStatus FIRM
write_db $work/turned.odb
TCL
$LAYOUT_SCRIPT "$work/turn.tcl" > "$work/turn.log" 2>&1 || { echo "floorplan_facing: FAIL the memory could not be turned"; exit 1; }

set +e
CHECK_LEVEL=trk_top CHECK_ODB="$work/turned.odb" CHECK_CONFIG=flow/trk_top/config.mk \
    $LAYOUT_SCRIPT scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
set -e
failures=$(grep '^FAIL' "$work/check.log" || true)
if [ "$status" -ne 0 ] && [ "$(wc -l <<< "$failures")" -eq 1 ] && grep -q 'u_sram1.u_macro at R270, pins facing west' <<< "$failures"; then
    echo "floorplan_facing: PASS the check fails on the turned memory alone"
    exit 0
fi
echo "floorplan_facing: FAIL the check gave status $status and: ${failures:-no FAIL line}"
exit 1
