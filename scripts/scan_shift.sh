#!/bin/bash
# SCAN_SHIFT_PART and SCAN_SHIFT_TOP replace the two routed netlists, SCAN_SHIFT_WORK the work
# folder, SCAN_SHIFT_SEED the seed and SCAN_SHIFT_TIMEOUT the simulation's limit in seconds.
# SCAN_SHIFT_PLUSARGS goes to the testbench (+quiet_clocks holds clk and pclk at the top).
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

level=${1:-}
case "$level" in
  trk_part | trk_top) ;;
  *)
    echo "usage: scripts/scan_shift.sh trk_part|trk_top"
    exit 2
    ;;
esac

fail() {
  echo "$1"
  echo "scan_shift $level: FAIL"
  exit 1
}

work="${SCAN_SHIFT_WORK:-$root/build/scan_shift}/$level"
rm -rf "$work"
mkdir -p "$work/netlist"

# inputs
netlists=("${SCAN_SHIFT_PART:-$root/build/trk_part/results/6_final.v}")
names=(trk_part)
if [ "$level" = trk_top ]; then
  netlists+=("${SCAN_SHIFT_TOP:-$root/build/trk_top/results/6_final.v}")
  names+=(trk_top)
fi
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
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

# run-time copies without fill, decap and antenna cells, which need no model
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

# chains as the netlist stitches them
expected="$work/expected.tsv"
status=0
python3 scripts/scan_chains.py "$level" "$expected" "${copies[@]}" -- "${models[@]}" > "$work/trace.log" 2>&1 || status=$?
cat "$work/trace.log"
if [ "$status" -gt 1 ] || [ ! -s "$expected" ]; then
  fail "the chain trace ended with status $status"
fi
traced_ok=$((status == 0))

# shift long enough for chains a quarter longer than the longest traced one
longest=$(awk -F'\t' '$2 ~ /^[0-9]+$/ && $2 > max { max = $2 } END { print max + 0 }' "$expected")
[ "$longest" -gt 0 ] || longest=4096
limit=$((longest + longest / 4 + 16))

# flop outputs 0.1 ns after the clock, to keep every capture ahead of the change it shifts.
# The cells switch in zero time, so a flop whose clock passes more tree buffers than its
# neighbour's could otherwise take the neighbour's new bit in the same time step.
sdf="$work/flop_delay.sdf"
{
  echo "(DELAYFILE"
  echo "  (SDFVERSION \"3.0\")"
  echo "  (DESIGN \"$level\")"
  echo "  (DIVIDER .)"
  echo "  (TIMESCALE 1ns)"
  { cat "${copies[@]}" | grep -oE '^[[:space:]]*sg13g2_s?df[a-z]*_[0-9]+[[:space:]]' || true; } | tr -d ' \t' | sort -u |
    while read -r cell; do
      pins="Q"
      if awk "/^module $cell /,/endmodule/" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" | grep -qw Q_N; then
        pins="Q Q_N"
      fi
      echo "  (CELL (CELLTYPE \"$cell\") (INSTANCE *)"
      echo "    (DELAY (ABSOLUTE"
      for pin in $pins; do
        echo "      (IOPATH (posedge CLK) $pin (0.1) (0.1))"
      done
      echo "    )))"
    done
  echo ")"
} > "$sdf"

# simulation
files="$work/files.f"
{
  [ "$level" = trk_top ] && echo "-DSCAN_SHIFT_TOP"
  printf '%s\n' "${models[@]}" "${copies[@]}"
  echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$files"
log="$work/sim.log"
start=$SECONDS
status=0
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" tools/sim_scan_shift.sh "$files" "${SCAN_SHIFT_SEED:-1}" "$sdf" \
  "+limit=$limit" ${SCAN_SHIFT_PLUSARGS:-} > "$log" 2>&1 || status=$?
echo "simulation: $limit cycles a phase, $((SECONDS - start)) s"
if [ "$status" -eq 124 ]; then
  fail "the simulation timed out after ${SCAN_SHIFT_TIMEOUT:-3600} s"
elif [ "$status" -ne 0 ]; then
  tail -20 "$log"
  fail "the simulation ended with status $status"
fi
grep -q "^scan shift bench finished" "$log" || { tail -20 "$log"; fail "the bench did not finish"; }

# table
verdict=0
awk -F'\t' -v traced_ok="$traced_ok" '
  FNR == NR {
    chains++
    expected[$1] = $2
    note[$1] = $3
    next
  }
  /^scan chain / {
    split($0, field, " ")
    k = field[3]
    if (k in measured) {
      note[k] = note[k] (note[k] == "" ? "" : "; ") "reported twice"
    }
    measured[k] = field[5]
    unknown[k] = field[7]
    mismatches[k] = field[9]
    first[k] = field[11]
  }
  END {
    printf "%5s  %8s  %8s  %6s  %s\n", "chain", "expected", "measured", "result", "note"
    failed = 0
    for (k = 0; k < chains; k++) {
      text = note[k]
      if (!(k in measured)) {
        text = text (text == "" ? "" : "; ") "no result from the bench"
        measured[k] = "-"
      } else {
        if (measured[k] < 0) {
          measured[k] = "-"
          text = text (text == "" ? "" : "; ") "marker not seen"
        }
        if (unknown[k] > 0) {
          text = text (text == "" ? "" : "; ") unknown[k] " unknown bits"
        }
        if (mismatches[k] > 0) {
          text = text (text == "" ? "" : "; ") mismatches[k] " data bits wrong, first in cycle " first[k]
        }
        if (expected[k] != measured[k]) {
          text = text (text == "" ? "" : "; ") "length differs"
        }
      }
      result = (text == "") ? "PASS" : "FAIL"
      if (result == "FAIL") {
        failed++
      }
      printf "%5d  %8s  %8s  %6s%s\n", k, expected[k], measured[k], result, (text == "" ? "" : "  " text)
    }
    if (chains == 0 || failed > 0 || traced_ok != 1) {
      exit 1
    }
  }
' "$expected" "$log" || verdict=1

if [ "$traced_ok" -ne 1 ]; then
  echo "the trace found faults (see the notes and the lines above the table)"
fi
if [ "$verdict" -ne 0 ]; then
  echo "scan_shift $level: FAIL"
  exit 1
fi
echo "scan_shift $level: PASS"
