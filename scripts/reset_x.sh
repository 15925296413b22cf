#!/bin/bash
# RESET_X_TOP replaces rtl/trk_top.sv, and RESET_X_SEED sets the seed
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/reset_x"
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
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s|^rtl/trk_top.sv\$|${RESET_X_TOP:-rtl/trk_top.sv}|"
  echo "tests/reset_x/trk_reset_x_tb.sv"
} > "$files"

log="$work/sim.log"
if ! tools/sim_reset_x.sh "$files" trk_reset_x_tb "${RESET_X_SEED:-1}" > "$log" 2>&1; then
  tail -20 "$log"
  echo "reset_x: FAIL"
  exit 1
fi
if ! grep -q "no control output is unknown after reset" "$log"; then
  tail -20 "$log"
  echo "reset_x: FAIL"
  exit 1
fi
echo "reset_x: PASS"
