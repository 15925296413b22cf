#!/usr/bin/env bash
# usage: LAYOUT_SCRIPT='...' KIT_DIR=... SRAM_DIR=... scripts/handoff_check.sh HANDOFF_DIR LOG_DIR
# HANDOFF_ONLY, a regular expression, runs only the sessions whose names it matches
set -uo pipefail
cd "$(dirname "$0")/.."
dir=${1:?hand-off folder}
logs=${2:?log folder}
: "${LAYOUT_SCRIPT:?the command that runs a script in the layout tool}"
: "${KIT_DIR:?the platform folder of the kit}" "${SRAM_DIR:?the SRAM folder of the kit}"
export HANDOFF_DIR=$dir KIT_DIR SRAM_DIR
mkdir -p "$logs"
summary=$logs/readback.txt
: > "$summary"
failed=0

# one session: its name, then the command
session() {
    local name=$1
    local log=$logs/$name.log
    shift
    if [ -n "${HANDOFF_ONLY:-}" ] && ! [[ $name =~ $HANDOFF_ONLY ]]; then
        return
    fi
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^handoff ' "$log" >> "$summary"
    if [ "$status" -ne 0 ] || ! tail -1 "$log" | grep -Eq '^handoff .*: PASS$'; then
        echo "handoff $name: FAIL (exit $status)" | tee -a "$summary"
        tail -3 "$log"
        failed=1
    elif grep -Eq '^(\[WARNING|\[ERROR|Warning|Error)' "$log"; then
        echo "handoff $name: FAIL warnings from the reader" | tee -a "$summary"
        grep -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log" | head -5
        failed=1
    else
        tail -1 "$log"
    fi
}

# every view present
for view in trk_{part,top}.lef trk_{part,top}_{slow,typ,fast}.lib \
            trk_{part,top}.{odb,def,gds,v} trk_{part,top}_pwr.v \
            trk_{part,top}_{slow,typ,fast}.spef trk_{part,top}_{func,shift}.sdc; do
    if [ ! -s "$dir/$view" ]; then
        echo "handoff views: FAIL $view is missing or empty" | tee -a "$summary"
        failed=1
    fi
done

for level in trk_part trk_top; do
    HANDOFF_CHECK=abstract HANDOFF_LEVEL=$level session abstract_$level $LAYOUT_SCRIPT scripts/handoff_check.tcl
    HANDOFF_CHECK=def HANDOFF_LEVEL=$level session def_$level $LAYOUT_SCRIPT scripts/handoff_check.tcl
    HANDOFF_CHECK=database HANDOFF_LEVEL=$level session database_$level $LAYOUT_SCRIPT scripts/handoff_check.tcl
    HANDOFF_CHECK=supplies HANDOFF_LEVEL=$level session supplies_$level $LAYOUT_SCRIPT scripts/handoff_check.tcl
    for mode in func shift; do
        for corner in slow typ fast; do
            HANDOFF_CHECK=timing HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
                session timing_${level}_${mode}_$corner $LAYOUT_SCRIPT scripts/handoff_check.tcl
        done
    done
done
session gds_trk_part klayout -b -r scripts/handoff_gds.py -rd level=trk_part -rd gds="$dir/trk_part.gds" -rd lef="$dir/trk_part.lef"
session gds_trk_top klayout -b -r scripts/handoff_gds.py -rd level=trk_top -rd gds="$dir/trk_top.gds"

if [ "$failed" -ne 0 ]; then
    echo "handoff: FAIL"
    exit 1
fi
if [ -n "${HANDOFF_ONLY:-}" ]; then
    echo "handoff: PASS the sessions that match $HANDOFF_ONLY"
else
    echo "handoff: PASS every view read back"
fi
