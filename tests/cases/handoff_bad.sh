#!/usr/bin/env bash
# The hand-off read-back on copies of the hand-off with one view cut short, swapped or left
# out: each session must pass on the real views and fail on the bad one.
# Usage: LAYOUT_SCRIPT='...' KIT_DIR=... SRAM_DIR=... tests/cases/handoff_bad.sh HANDOFF_DIR OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
handoff=${1:?hand-off folder}
out=${2:?output folder}
rm -rf "$out"
mkdir -p "$out"
missed=0

for view in trk_part.lef trk_part_typ.lib trk_part_typ.spef trk_top_slow.spef trk_top.v trk_top_func.sdc \
            trk_top.lef trk_top_fast.lib; do
    if [ ! -s "$handoff/$view" ]; then
        echo "handoff cases: FAIL $handoff/$view is missing; run make handoff first"
        exit 1
    fi
done

# $1: case name, $2: the session, $3: what its failure must say; the copy is made by the caller
expect_fail() {
    local name=$1 only=$2 reason=$3
    HANDOFF_ONLY="^$only\$" scripts/handoff_check.sh "$handoff" "$out/${name}_real" > "$out/${name}_real.log" 2>&1
    local real=$?
    HANDOFF_ONLY="^$only\$" scripts/handoff_check.sh "$out/$name" "$out/${name}_logs" > "$out/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "FAIL" "$out/${name}_logs/readback.txt" | head -1)
    if [ "$real" -ne 0 ]; then
        echo "$name: NOT JUDGED, $only fails on the real views too"
        missed=1
    elif [ "$status" -ne 0 ] && grep -Eq "$reason" "$out/${name}_logs/readback.txt"; then
        echo "$name: failed as it must: $verdict"
    else
        echo "$name: NOT FAILED (exit $status): ${verdict:-no failure}"
        missed=1
    fi
}

# a copy of the hand-off by hard links; a changed view is written anew, never in place
copy() {
    mkdir -p "$out/$1"
    cp -l "$handoff"/* "$out/$1/"
}

# parasitics cut off halfway through the nets
copy truncated_spef
rm "$out/truncated_spef/trk_part_typ.spef"
head -c $(( $(stat -c %s "$handoff/trk_part_typ.spef") / 2 )) "$handoff/trk_part_typ.spef" > "$out/truncated_spef/trk_part_typ.spef"
expect_fail truncated_spef timing_trk_part_func_typ 'timing trk_part func typ: FAIL'

# the partition's parasitics in place of the top's: nets not found
copy other_spef
rm "$out/other_spef/trk_top_slow.spef"
cp "$handoff/trk_part_slow.spef" "$out/other_spef/trk_top_slow.spef"
expect_fail other_spef timing_trk_top_func_slow 'timing_trk_top_func_slow: FAIL warnings|timing trk_top func slow: FAIL'

# a net that the design does not have, after every real one: annotation is complete, and
# only the reader's warning tells
copy extra_net
rm "$out/extra_net/trk_part_fast.spef"
{ cat "$handoff/trk_part_fast.spef"; printf '\n*D_NET no_such_net 0.001\n*CONN\n*I no_such_cell:A I\n*END\n'; } \
    > "$out/extra_net/trk_part_fast.spef"
expect_fail extra_net timing_trk_part_shift_fast 'timing_trk_part_shift_fast: FAIL warnings from the reader'

# a constraints file left out
copy missing_sdc
rm "$out/missing_sdc/trk_top_func.sdc"
expect_fail missing_sdc timing_trk_top_func_slow 'trk_top_func.sdc is missing'

# the abstract cut off before its supply pins
copy truncated_lef
rm "$out/truncated_lef/trk_part.lef"
sed '/^  PIN VDD/,$d' "$handoff/trk_part.lef" > "$out/truncated_lef/trk_part.lef"
expect_fail truncated_lef supplies_trk_top 'supplies trk_top: FAIL|supplies_trk_top: FAIL'

# the partition's Liberty cut off in its pin list
copy truncated_lib
rm "$out/truncated_lib/trk_part_typ.lib"
head -c $(( $(stat -c %s "$handoff/trk_part_typ.lib") / 3 )) "$handoff/trk_part_typ.lib" > "$out/truncated_lib/trk_part_typ.lib"
expect_fail truncated_lib timing_trk_top_func_typ 'timing trk_top func typ: FAIL|timing_trk_top_func_typ: FAIL'

# the top's netlist without its last lines
copy truncated_netlist
rm "$out/truncated_netlist/trk_top.v"
head -n -40 "$handoff/trk_top.v" > "$out/truncated_netlist/trk_top.v"
expect_fail truncated_netlist timing_trk_top_shift_fast 'timing trk_top shift fast: FAIL|timing_trk_top_shift_fast: FAIL'

# an obstruction in the upper right corner of the top's abstract, which lies in the notch
copy notch_obstruction
rm "$out/notch_obstruction/trk_top.lef"
awk '/^  SIZE / { width = $2; height = $4 }
     { print }
     /^  OBS/ { printf "    LAYER Metal3 ;\n      RECT %.2f %.2f %.2f %.2f ;\n", width - 10, height - 10, width, height }' \
    "$handoff/trk_top.lef" > "$out/notch_obstruction/trk_top.lef"
expect_fail notch_obstruction def_trk_top 'def trk_top: FAIL trk_top.lef: 1 shapes in the notch'

# an obstruction over the gap between the notch's lower edge and the clk pin below it
copy closed_notch_pin
rm "$out/closed_notch_pin/trk_top.lef"
awk '/^  PIN clk$/ { in_clk = 1 }
     in_clk && $1 == "RECT" { x0 = $2; y1 = $5; in_clk = 0 }
     { lines[NR] = $0 }
     END {
         for (n = 1; n <= NR; n++) {
             print lines[n]
             if (lines[n] ~ /^  OBS/) {
                 printf "    LAYER Metal4 ;\n      RECT %.3f %.3f %.3f %.3f ;\n", x0, y1, x0 + 0.2, y1 + 1.0
             }
         }
     }' "$handoff/trk_top.lef" > "$out/closed_notch_pin/trk_top.lef"
expect_fail closed_notch_pin def_trk_top 'def trk_top: FAIL trk_top.lef: 1 of [0-9]+ notch pins closed from the notch by an obstruction \(clk\)'

# the top's fast timing model cut off in its pin list
copy truncated_top_lib
rm "$out/truncated_top_lib/trk_top_fast.lib"
head -c $(( $(stat -c %s "$handoff/trk_top_fast.lib") / 3 )) "$handoff/trk_top_fast.lib" > "$out/truncated_top_lib/trk_top_fast.lib"
expect_fail truncated_top_lib abstract_trk_top 'abstract trk_top: FAIL|abstract_trk_top: FAIL'

if [ "$missed" -ne 0 ]; then
    echo "handoff cases: FAIL"
    exit 1
fi
echo "handoff cases: PASS"
