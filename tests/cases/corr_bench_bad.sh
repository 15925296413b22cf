#!/bin/bash
# Runs the prediction stream and config tag benches on the RTL of release 1.4, which starves
# the ring read under a stream and lets a correction through once its tag has wrapped, and
# passes only if each of those runs fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

release=${RELEASE:-30dce8c}
work="$root/build/corr_bench_bad"
rm -rf "$work"
mkdir -p "$work"
git archive "$release" rtl | tar -x -C "$work"

if CORR_BENCH_WORK="$work/runs" bash scripts/corr_bench.sh "$work/rtl" > "$work/check.log" 2>&1; then
  echo "corr_bench case: FAIL, every run passed on release $release"
  exit 1
fi
for run in stream stream_deep config_tag; do
  if ! grep -q "^corr_bench $run: FAIL" "$work/check.log"; then
    echo "corr_bench case: FAIL, run $run did not fail on release $release"
    tail -5 "$work/check.log"
    exit 1
  fi
done
grep "^FAIL" "$work/check.log" | head -4
echo "corr_bench case: the stream and config tag runs failed on release $release as they must"
