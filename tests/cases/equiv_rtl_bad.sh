#!/bin/bash
# Proves the present RTL against a copy of the release's RTL whose result buffer reports one
# entry less free, and passes only if the proof finds the difference.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

release=${RELEASE:-2fa3945}
work="$root/build/equiv_rtl_bad"
rm -rf "$work"
mkdir -p "$work"
git archive "$release" rtl | tar -x -C "$work"
sed -i "s/assign result_free  = 5'd16 - buffer_count/assign result_free  = 5'd15 - buffer_count/" "$work/rtl/trk_part_ctrl.sv"
if git show "$release:rtl/trk_part_ctrl.sv" | cmp -s - "$work/rtl/trk_part_ctrl.sv"; then
  echo "equiv_rtl case: the copy was not changed"
  exit 1
fi

if make THREADS="${THREADS:-4}" equiv-rtl-part RELEASE_RTL="$work" > "$work/check.log" 2>&1; then
  echo "equiv_rtl case: FAIL, the proof passed against a changed release"
  exit 1
fi
log="$root/build/trk_part/equivalence_release/eqcheck.log"
grep -q "Verdict: NOT-EQUIVALENT" "$log" || { tail -5 "$work/check.log"; exit 1; }
grep -m1 "Verdict:" "$log" | sed "s/.*Verdict/Verdict/"
echo "equiv_rtl case: the proof failed as it must"
