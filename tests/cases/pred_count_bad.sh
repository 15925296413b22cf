#!/bin/bash
# Runs the prediction stream and config tag benches on a copy of the RTL whose prediction buffer
# counts records down instead of up, and passes only if the ring_deep run fails on it.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="$root/build/pred_count_bad"
rm -rf "$work"
mkdir -p "$work"
git archive HEAD rtl | tar -x -C "$work"

# the count of held records steps down at each record written
file="$work/rtl/trk_pred_buf.sv"
before=$(md5sum < "$file")
sed -i "s/^\( *rec_count *<= rec_count\) + 10'd1;$/\1 - 10'd1;/" "$file"
if [ "$(md5sum < "$file")" = "$before" ]; then
  echo "pred_count case: FAIL, the count increment was not found in $file"
  exit 1
fi
if [ "$(git show HEAD:rtl/trk_pred_buf.sv | diff - "$file" | grep -c '^[<>]')" != 2 ]; then
  echo "pred_count case: FAIL, the copy differs from rtl/trk_pred_buf.sv in more than one line"
  exit 1
fi

# a run that did not reach its verdict, such as a simulator that is missing or crashed, is no catch
CORR_BENCH_WORK="$work/runs" bash scripts/corr_bench.sh "$work/rtl" > "$work/check.log" 2>&1
log="$work/runs/ring_deep.log"
if ! grep -q "^corr_bench ring_deep: FAIL" "$work/check.log"; then
  echo "pred_count case: FAIL, run ring_deep did not fail with the count stepping down"
  tail -8 "$work/check.log"
  exit 1
fi
if ! grep -q "^BENCH FAIL" "$log" || ! grep -q "^FAIL \[ring_deep\]" "$log"; then
  echo "pred_count case: FAIL, run ring_deep ended without the bench's verdict ($log)"
  tail -5 "$log"
  exit 1
fi
grep "^FAIL \[ring_deep\]" "$work/check.log" | head -4
echo "pred_count case: the ring_deep run failed with the count stepping down as it must"
