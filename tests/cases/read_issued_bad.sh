#!/bin/bash
# Runs the read-issued proof with a copy whose flag never rises, and with the request bit
# that the reset does not clear, and passes only if the proof fails on both.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/checks/cases/read_issued"
rm -rf "$work"

if bash tests/formal/sram_read_issued.sh "$work/never" "1'b0" > /dev/null; then
  echo "read_issued case: FAIL, the proof passed with no capture at all"
  exit 1
fi
grep -q 'DONE (FAIL' "$work/never/sby.log" || { tail -5 "$work/never/sby.log"; exit 1; }

if READ_CHECK_FREE_REQUEST=1 bash tests/formal/sram_read_issued.sh "$work/free" > /dev/null; then
  echo "read_issued case: FAIL, the proof passed with a request in the first cycle after the reset"
  exit 1
fi
grep -q 'DONE (FAIL' "$work/free/sby.log" || { tail -5 "$work/free/sby.log"; exit 1; }
echo "read_issued case: the proof failed as it must"
