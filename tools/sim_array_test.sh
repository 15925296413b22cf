#!/bin/bash
# Four-state simulation of the latch-array march: file list, then plusargs.
set -euo pipefail
files=$1
shift
poppy sim -f "$files" --top trk_array_test_tb --seed 1 --threads "${SIM_THREADS:-2}" "$@"
