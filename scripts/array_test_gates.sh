#!/bin/bash
# ARRAY_GATES_PART and ARRAY_GATES_TOP replace the two routed netlists, ARRAY_GATES_WORK the work
# folder, ARRAY_GATES_CYCLES the capture cycles of the march, ARRAY_GATES_TIMEOUT each run's limit
# in seconds and ARRAY_GATES_JOBS the runs that go side by side (each on SIM_THREADS threads).
# ARRAY_GATES_RUNS picks runs by number (0 is the run without a fault).
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

level=${1:-}
case "$level" in
  trk_part | trk_top) ;;
  *)
    echo "usage: scripts/array_test_gates.sh trk_part|trk_top"
    exit 2
    ;;
esac

fail() {
  echo "$1"
  echo "array_test_gates $level: FAIL"
  exit 1
}

work="${ARRAY_GATES_WORK:-$root/build/array_test_gates}/$level"
rm -rf "$work"
mkdir -p "$work/netlist"

# inputs
netlists=("${ARRAY_GATES_PART:-$root/build/trk_part/results/6_final.v}")
names=(trk_part)
if [ "$level" = trk_top ]; then
  netlists+=("${ARRAY_GATES_TOP:-$root/build/trk_top/results/6_final.v}")
  names+=(trk_top)
fi
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${ARRAY_GATES_CYCLES:-}" ] || fail "ARRAY_GATES_CYCLES is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for file in "${netlists[@]}" "${models[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done

# run-time copies without fill, decap and antenna cells
copies=()
for index in "${!netlists[@]}"; do
  file=${netlists[$index]}
  copy="$work/netlist/${names[$index]}.v"
  awk '
    /^[ \t]*sg13g2_(fill|decap|antennanp)[A-Za-z0-9_]*[ \t]/ { skip = 1; dropped++ }
    !skip { print }
    skip && /;[ \t]*$/ { skip = 0 }
    END { printf "%d physical-only cells dropped\n", dropped > "/dev/stderr" }
  ' "$file" > "$copy" 2> "$copy.log"
  echo "$file: $(cat "$copy.log")"
  copies+=("$copy")
done

# chains, flags and fault sites
status=0
python3 scripts/array_test_gates.py plan "$level" "$work" "${copies[@]}" -- "${models[@]}" > "$work/plan.log" 2>&1 || status=$?
cat "$work/plan.log"
if [ "$status" -gt 1 ] || [ ! -s "$work/cases.tsv" ]; then
  fail "the plan ended with status $status"
fi
shift_cycles=$(cat "$work/shift.txt")
[ "$shift_cycles" -gt 0 ] || fail "no chain was traced"

# flop outputs 0.1 ns after the clock, as in the scan shift test. The latches of the arrays
# also switch 0.1 ns after their gate or data, so that a flop that reads an entry on the edge
# that opens it takes the old value, as the cells do.
sdf="$work/cell_delay.sdf"
{
  echo "(DELAYFILE"
  echo "  (SDFVERSION \"3.0\")"
  echo "  (DESIGN \"$level\")"
  echo "  (DIVIDER .)"
  echo "  (TIMESCALE 1ns)"
  { cat "${copies[@]}" | grep -oE '^[[:space:]]*sg13g2_(s?df[a-z]*|dlhrq)_[0-9]+[[:space:]]' || true; } | tr -d ' \t' | sort -u |
    while read -r cell; do
      echo "  (CELL (CELLTYPE \"$cell\") (INSTANCE *)"
      echo "    (DELAY (ABSOLUTE"
      if [[ $cell == sg13g2_dlhrq_* ]]; then
        echo "      (IOPATH D Q (0.1) (0.1))"
        echo "      (IOPATH (posedge GATE) Q (0.1) (0.1))"
      else
        pins="Q"
        if awk "/^module $cell /,/endmodule/" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" | grep -qw Q_N; then
          pins="Q Q_N"
        fi
        for pin in $pins; do
          echo "      (IOPATH (posedge CLK) $pin (0.1) (0.1))"
        done
      fi
      echo "    )))"
    done
  echo ")"
} > "$sdf"

files="$work/files.f"
{
  [ "$level" = trk_top ] && echo "-DARRAY_GATES_TOP"
  echo "+incdir+$work"
  printf '%s\n' "${models[@]}" "${copies[@]}"
  echo "$root/tests/array_test/array_test_gates_tb.sv"
} > "$files"

# runs, a few side by side
mapfile -t numbers < <(awk '{ print NR - 1 }' "$work/cases.tsv")
if [ -n "${ARRAY_GATES_RUNS:-}" ]; then
  read -ra numbers <<< "$ARRAY_GATES_RUNS"
fi
timeout_seconds=${ARRAY_GATES_TIMEOUT:-300}
run_case() {
  local number=$1
  local folder
  folder="$work/$(printf 'run%02d' "$number")"
  mkdir -p "$folder"
  local start=$SECONDS
  local result=0
  timeout "$timeout_seconds" tools/sim_array_test_gates.sh "$files" "${ARRAY_GATES_SEED:-1}" "$sdf" \
    "+fault=$number" "+load=$work/load.mem" "+watch=$work/watch.mem" \
    "+shift=$shift_cycles" "+capture=$ARRAY_GATES_CYCLES" > "$folder/sim.log" 2>&1 || result=$?
  echo "$result" > "$folder/status"
  echo "$((SECONDS - start))" > "$folder/seconds"
}
started=$SECONDS
running=0
for number in "${numbers[@]}"; do
  if [ "$running" -ge "${ARRAY_GATES_JOBS:-2}" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_case "$number" &
  running=$((running + 1))
done
wait
echo "${#numbers[@]} runs in $((SECONDS - started)) s, ${ARRAY_GATES_JOBS:-2} at a time"

# one line a run, the table and the verdict
verdict=0
python3 scripts/array_test_gates.py judge "$work" || verdict=$?
echo "results: $work/results.rst"
if [ "$verdict" -ne 0 ]; then
  echo "array_test_gates $level: FAIL"
  exit 1
fi
echo "array_test_gates $level: PASS"
