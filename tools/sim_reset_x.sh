#!/bin/bash
# Four-state simulation of the reset test: file list, top module, seed.
set -euo pipefail
poppy sim -f "$1" --top "$2" --seed "${3:-1}"
