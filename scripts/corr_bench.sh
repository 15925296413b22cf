#!/bin/bash
# usage: corr_bench.sh [RTL_DIR]
# CORR_BENCH_WORK moves the work folder
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="$(cd "${1:-$root/rtl}" && pwd)"
cd "$root"

work="${CORR_BENCH_WORK:-$root/build/corr_bench}"
mkdir -p "$work"

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
files="$work/files.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json | sed "s#^rtl/#$rtl/#"
  echo "tb/trk_aid_pkg.sv"
  echo "tb/trk_pred_stream_tb.sv"
  echo "tb/trk_config_tag_tb.sv"
} > "$files"

echo "corr_bench: RTL in $rtl"
failed=0
for run in "trk_pred_stream_tb stream" "trk_pred_stream_tb stream_random" "trk_pred_stream_tb stream_deep" \
           "trk_pred_stream_tb ring_deep" "trk_config_tag_tb config_tag"; do
  read -r top test <<< "$run"
  log="$work/$test.log"
  start=$SECONDS
  if tools/sim_bench.sh "$files" "$top" "+test=$test" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "corr_bench $test: PASS ($((SECONDS - start)) s)"
  else
    grep "^FAIL" "$log" | head -8 || tail -5 "$log"
    echo "corr_bench $test: FAIL ($((SECONDS - start)) s, $log)"
    failed=1
  fi
done
exit $failed
