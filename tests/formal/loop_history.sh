#!/bin/bash
# usage: loop_history.sh WORK [GUARD]
set -e
here=$(cd $(dirname $0) && pwd)
root=$(cd $here/../.. && pwd)
work=$1
guard=${2:-"1'b1"}

rm -rf $work
mkdir -p $work
cp $here/loop_history.sby $here/latch_free.sv $here/sram_standin.sv $work/
# the wrappers' own assertions are left out, as the mutant check leaves them
for unit in trk_clock_gate trk_state_rf trk_array_test trk_sram_512x64; do
  python3 -c "import re,sys; t=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'\n\s*\w+ : assert property \(.*?\);\n', '\n', t, flags=re.S))" \
    $root/rtl/$unit.sv $work/$unit.sv
done
# the macro's launch registers move to the rising edge, so that the proof has one clock.
# They feed only the stand-in macro, whose word is free, and rvalid keeps its timing.
sed -i 's/@(negedge clk/@(posedge clk/' $work/trk_sram_512x64.sv
python3 $here/loop_history_copy.py $root/rtl/trk_loop.sv $work/trk_loop_check.sv "$guard"
cd $work
sby -f loop_history.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
