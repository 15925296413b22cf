#!/bin/bash
# ARRAY_TEST_STUCK=N puts in fault N of the testbench, ARRAY_TEST_WORK moves the work folder
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${ARRAY_TEST_WORK:-$root/build/array_test}"
mkdir -p "$work"
cd "$root"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
files="$work/files.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "tests/array_test/trk_array_test_tb.sv"
} > "$files"

log="$work/sim.log"
if ! tools/sim_array_test.sh "$files" "+stuck=${ARRAY_TEST_STUCK:-0}" > "$log" 2>&1; then
  tail -20 "$log"
  echo "array_test: FAIL"
  exit 1
fi
if ! grep -q "ARRAY TEST PASS" "$log"; then
  tail -20 "$log"
  echo "array_test: FAIL"
  exit 1
fi
grep "ARRAY TEST PASS" "$log"
echo "array_test: PASS"
