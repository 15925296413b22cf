#!/bin/bash
# Runs the history-wait proof with a second state that never leaves COMMAND_HISTORY, and
# passes only if the proof fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/checks/cases/loop_history"
rm -rf "$work"

if bash tests/formal/loop_history.sh "$work" "1'b0" > /dev/null; then
  echo "loop_history case: FAIL, the proof passed with a history wait that is never entered"
  exit 1
fi
grep -q 'DONE (FAIL' "$work/sby.log" || { tail -5 "$work/sby.log"; exit 1; }
echo "loop_history case: the proof failed as it must"
