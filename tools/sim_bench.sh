#!/bin/bash
# Four-state simulation of a testbench: file list, top, then plusargs.
set -euo pipefail
files=$1
top=$2
shift 2
poppy sim -f "$files" --top "$top" --seed 1 --threads "${SIM_THREADS:-2}" "$@"
