#!/bin/bash
# Draws two 20 um TopMetal2 lines 400 um long, 4 um apart and then 5 um apart, and runs the
# recommended-rule deck on each. It must report the first pair and pass the second.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/recommended_drc_bad"
rm -rf "$work"
mkdir -p "$work"

python="${PYTHON_EXE:-python3}"
for gap in 4.0 5.0; do
  "$python" - "$work/lines_$gap.gds" "$gap" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("lines")
metal = layout.layer(134, 0)
gap = float(sys.argv[2])
cell.shapes(metal).insert(db.DBox(0, 0, 400, 20))
cell.shapes(metal).insert(db.DBox(0, 20 + gap, 400, 40 + gap))
layout.write(sys.argv[1])
PY
  if ! klayout -b -r "$root/signoff/decks/recommended.drc" -rd input="$work/lines_$gap.gds" -rd top_cell=lines \
       -rd report="$work/lines_$gap.lyrdb" > "$work/lines_$gap.log" 2>&1 || [ ! -s "$work/lines_$gap.lyrdb" ]; then
    echo "recommended_drc case: FAIL, the deck did not run on the lines $gap um apart"
    tail -5 "$work/lines_$gap.log"
    exit 1
  fi
done

close=$(grep -c "<item>" "$work/lines_4.0.lyrdb")
apart=$(grep -c "<item>" "$work/lines_5.0.lyrdb")
if [ "$close" -eq 0 ] || [ "$apart" -ne 0 ]; then
  echo "recommended_drc case: FAIL, $close markers at 4 um and $apart at 5 um"
  exit 1
fi
echo "recommended_drc case: $close markers at 4 um, none at 5 um"
