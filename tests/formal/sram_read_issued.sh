#!/bin/bash
# usage: sram_read_issued.sh WORK [EXPRESSION]
set -e
here=$(cd $(dirname $0) && pwd)
root=$(cd $here/../.. && pwd)
work=$1
expression=${2:-'!(accepted && !write)'}

rm -rf $work
mkdir -p $work
cp $here/sram_standin.sv $here/sram_read_check.sv $here/sram_read_issued.sby $work/
# a request bit that the reset leaves free, for the check's own bad case
if [ -n "${READ_CHECK_FREE_REQUEST:-}" ]; then
  sed -i 's/req_q <= 1.b0;/req_q <= req;/' $work/sram_read_check.sv
fi
python3 $here/sram_read_copy.py $root/rtl/trk_sram_512x64.sv $work/trk_sram_512x64_check.sv "$expression"
cd $work
sby -f sram_read_issued.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
