#!/bin/bash
# usage: apb_slot.sh WORK [APB_RTL]
set -e
here=$(cd $(dirname $0) && pwd)
root=$(cd $here/../.. && pwd)
work=$1
source=${2:-$root/rtl/trk_apb.sv}

rm -rf $work
mkdir -p $work
cp $here/apb_slot.sby $root/rtl/trk_sync.sv $work/
python3 $here/apb_slot_copy.py $source $work/trk_apb_check.sv
cd $work
sby -f apb_slot.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
