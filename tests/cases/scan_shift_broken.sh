#!/bin/bash
# Breaks one scan connection in a copy of the partition's routed netlist and expects the scan
# shift check to fail on the chains it touches and on no other.
# SCAN_SHIFT_PART replaces the netlist and SCAN_SHIFT_WORK the work folder.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

kind=${1:-}
case "$kind" in
  skip) broken="1" ;;
  cross) broken="0 2" ;;
  hold) broken="3" ;;
  *)
    echo "usage: tests/cases/scan_shift_broken.sh skip|cross|hold"
    exit 2
    ;;
esac
netlist=${SCAN_SHIFT_PART:-$root/build/trk_part/results/6_final.v}
base="${SCAN_SHIFT_WORK:-$root/build/scan_shift}"
work="$base/broken_$kind"
rm -rf "$work"
mkdir -p "$work"

# chain order of the sound netlist
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
python3 scripts/scan_chains.py trk_part "$work/sound.tsv" "$netlist" -- \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" > "$work/sound.log" || {
  cat "$work/sound.log"
  echo "scan_shift_broken $kind: the netlist to be broken does not trace cleanly"
  exit 1
}

# broken copy
python3 - "$kind" "$netlist" "$work/sound.tsv.flops" "$work/trk_part.v" <<'PYTHON'
import re
import sys

kind, source, listing, target = sys.argv[1:]
flops = {}
for line in open(listing):
    chain, position, name = line.rstrip("\n").split("\t")
    flops[(int(chain), int(position))] = name
text = open(source).read()


def statement(name):
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = re.search(r"\n [A-Za-z0-9_]+ " + re.escape(written) + r"\s*\(", text).start()
    return start, text.index(";", start)


def connection(name, pin):
    start, end = statement(name)
    match = re.compile(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)").search(text, start, end)
    return match.start(1), match.end(1), match.group(1)


def reconnect(changes):
    global text
    for start, end, value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]


# skip: a flop of chain 1 takes the scan input of the flop before it
# cross: flops of chains 0 and 2 at the same place trade scan inputs
# hold: a flop of chain 3 has its scan enable tied low, which the trace does not look at
if kind == "skip":
    before, after = flops[(1, 100)], flops[(1, 101)]
    start, end, _ = connection(after, "SCD")
    reconnect([(start, end, connection(before, "SCD")[2])])
    print(f"chain 1: {after} now takes the scan input of {before}")
elif kind == "cross":
    first, second = flops[(0, 500)], flops[(2, 500)]
    a_start, a_end, a_net = connection(first, "SCD")
    b_start, b_end, b_net = connection(second, "SCD")
    reconnect([(a_start, a_end, b_net), (b_start, b_end, a_net)])
    print(f"chains 0 and 2: {first} and {second} trade scan inputs")
else:
    flop = flops[(3, 700)]
    start, end, _ = connection(flop, "SCE")
    reconnect([(start, end, "1'b0")])
    print(f"chain 3: the scan enable of {flop} is tied low")
open(target, "w").write(text)
PYTHON

# the check must fail on the broken chains alone
SCAN_SHIFT_PART="$work/trk_part.v" SCAN_SHIFT_WORK="$work/check" scripts/scan_shift.sh trk_part \
  > "$work/check.log" 2>&1 || true
cat "$work/check.log"
failed=$(awk '$1 ~ /^[0-9]+$/ && $4 == "FAIL" { printf "%s%s", sep, $1; sep = " " }' "$work/check.log")
if [ "$(tail -1 "$work/check.log")" != "scan_shift trk_part: FAIL" ] || [ "$failed" != "$broken" ]; then
  echo "scan_shift_broken $kind: the check should fail on chains $broken alone, it failed on ${failed:-none}"
  exit 1
fi
echo "scan_shift_broken $kind: the check fails on chain(s) $broken alone, as it should"
