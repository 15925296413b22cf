#!/bin/bash
# Runs the APB slot proof on a copy whose channel decode lets slot 4 through, and passes
# only if the proof fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/checks/cases/apb_slot"
rm -rf "$work"
mkdir -p "$work"
sed 's/< 5.(LANES \* 4);/< 5'"'"'(LANES * 4 + 1);/' rtl/trk_apb.sv > "$work/trk_apb.sv"
if cmp -s rtl/trk_apb.sv "$work/trk_apb.sv"; then
  echo "apb_slot case: the copy was not changed"
  exit 1
fi

if bash tests/formal/apb_slot.sh "$work/proof" "$work/trk_apb.sv" > /dev/null; then
  echo "apb_slot case: FAIL, the proof passed with slot 4 let through"
  exit 1
fi
grep -q 'DONE (FAIL' "$work/proof/sby.log" || { tail -5 "$work/proof/sby.log"; exit 1; }
echo "apb_slot case: the proof failed as it must"
