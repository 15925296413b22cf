#!/bin/bash
# Four-state simulation of the array test on a netlist: file list, seed, SDF, plusargs.
# Timing checks are off and the SDF alone gives delays, to the flops and the array latches,
# and it must reach every cell it names.
set -euo pipefail
files=$1
seed=$2
sdf=$3
shift 3

output=$(mktemp)
trap 'rm -f "$output"' EXIT
poppy sim -f "$files" --top array_test_gates_tb --seed "$seed" -notimingchecks \
  -sdf "array_test_gates_tb.dut=$sdf" --threads "${SIM_THREADS:-2}" "$@" 2>&1 | tee "$output"

annotation=$(grep -E '^\[sdf\] ' "$output" || true)
if ! grep -qE '\(0 not found, 0 CELLTYPE mismatch\); IOPATH ([1-9][0-9]*) \(\1 applied\)' <<< "$annotation"; then
  echo "sim_array_test_gates: the SDF did not reach every cell it names: ${annotation:-no annotation report}"
  exit 3
fi
