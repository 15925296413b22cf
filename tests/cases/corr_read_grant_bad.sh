#!/bin/bash
# Runs the correction-read proof with a queue memory that stays busy for four cycles after
# each access, and passes only if the proof fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/checks/cases/corr_read_grant"
rm -rf "$work"

if CORR_READ_SLOW_MEMORY=1 bash tests/formal/corr_read_grant.sh "$work" > /dev/null; then
  echo "corr_read_grant case: FAIL, the proof passed with a memory that a starting service can find busy"
  exit 1
fi
grep -q 'DONE (FAIL' "$work/sby.log" || { tail -5 "$work/sby.log"; exit 1; }
echo "corr_read_grant case: the proof failed as it must"
