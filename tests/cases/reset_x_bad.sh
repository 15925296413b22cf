#!/bin/bash
# Runs the four-state reset check on a copy of trk_top whose meas_last is left unknown, and
# passes only if the check fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/reset_x_bad"
rm -rf "$work"
mkdir -p "$work"
sed -e 's/^\(\s*\.meas_last\s*\)(meas_last),/\1(),/' -e 's/^endmodule/  assign meas_last = 1'"'"'bx;\nendmodule/' \
  rtl/trk_top.sv > "$work/trk_top.sv"
if cmp -s rtl/trk_top.sv "$work/trk_top.sv"; then
  echo "reset_x case: the copy was not changed"
  exit 1
fi

if RESET_X_TOP="$work/trk_top.sv" scripts/reset_x.sh > "$work/check.log" 2>&1; then
  echo "reset_x case: FAIL, the check passed on an unknown meas_last"
  exit 1
fi
grep -q 'reset_x: FAIL' "$work/check.log" || { tail -5 "$work/check.log"; exit 1; }
grep -i 'meas_last' "$work/check.log" | head -3
echo "reset_x case: the check failed as it must"
