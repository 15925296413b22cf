#!/bin/bash
# Four-state simulation of the scan shift test on a netlist: file list, seed, SDF, plusargs.
# The cells' own specify paths stay at zero and their timing checks are off; the SDF gives the
# flops their output delay, and it must reach every flop it names.
set -euo pipefail
files=$1
seed=$2
sdf=$3
shift 3

output=$(mktemp)
trap 'rm -f "$output"' EXIT
poppy sim -f "$files" --top scan_shift_tb --seed "$seed" -notimingchecks \
  -sdf "scan_shift_tb.dut=$sdf" --threads "${SIM_THREADS:-2}" "$@" 2>&1 | tee "$output"

annotation=$(grep -E '^\[sdf\] ' "$output" || true)
if ! grep -qE '\(0 not found, 0 CELLTYPE mismatch\); IOPATH ([1-9][0-9]*) \(\1 applied\)' <<< "$annotation"; then
  echo "sim_scan_shift: the SDF did not reach every flop: ${annotation:-no annotation report}"
  exit 3
fi
