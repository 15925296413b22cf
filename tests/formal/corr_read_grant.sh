#!/bin/bash
# usage: corr_read_grant.sh WORK [RTL]
set -e
here=$(cd $(dirname $0) && pwd)
root=$(cd $here/../.. && pwd)
work=$1
rtl=$(cd ${2:-$root/rtl} && pwd)

rm -rf $work
mkdir -p $work
cp $here/corr_read_grant.sby $here/corr_read_check.sv $here/latch_free.sv $here/sram_standin.sv $work/
# the wrappers' own assertions are left out, as the mutant check leaves them
for unit in trk_clock_gate trk_state_rf trk_array_test trk_sram_512x64 trk_part_ctrl; do
  python3 -c "import re,sys; t=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'\n\s*\w+ : assert property \(.*?\);\n', '\n', t, flags=re.S))" \
    $rtl/$unit.sv $work/$unit.sv
done
# the macro's launch registers move to the rising edge, so that the proof has one clock.
# They feed only the stand-in macro, whose word is free, and rvalid keeps its timing.
sed -i 's/@(negedge clk/@(posedge clk/' $work/trk_sram_512x64.sv
# a memory that stays busy for four cycles after each access, for the check's own bad case
if [ -n "${CORR_READ_SLOW_MEMORY:-}" ]; then
  sed -i -e 's/^  assign ready    = !busy;/  logic [2:0] busy_late;\n  always_ff @(posedge clk) busy_late <= {busy_late[1:0], busy};\n  assign ready    = !busy \&\& busy_late == 3'"'"'d0;/' \
         -e 's/^  assign accepted = req \&\& !busy;/  assign accepted = req \&\& ready;/' $work/trk_sram_512x64.sv
  grep -q busy_late $work/trk_sram_512x64.sv
fi
python3 $here/corr_read_grant_copy.py $rtl/trk_loop.sv $work/trk_loop_check.sv
cd $work
sby -f corr_read_grant.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
