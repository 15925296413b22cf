#!/bin/bash
# usage: march_bench.sh part|top [RTL_DIR]
# MARCH_BENCH_WORK moves the work folder
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

level=$1
rtl="${2:-rtl}"
case "$level" in
  part) design=designs/trk_part.json; bench=tb/trk_part_march_tb.sv; top=trk_part_march_tb ;;
  top) design=design.json; bench=tb/trk_march_tb.sv; top=trk_march_tb ;;
  *) echo "march_bench: no level $level"; exit 2 ;;
esac
work="${MARCH_BENCH_WORK:-$root/build/march_bench}/$level"
mkdir -p "$work"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
files="$work/files.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | sed "s#^rtl/#$rtl/#"
  echo "$bench"
} > "$files"

log="$work/sim.log"
if ! tools/sim_bench.sh "$files" "$top" > "$log" 2>&1 || ! grep -q "^BENCH PASS" "$log"; then
  grep "^FAIL" "$log" | head -5 || tail -5 "$log"
  echo "march_bench $level: FAIL"
  exit 1
fi
echo "march_bench $level: PASS"
