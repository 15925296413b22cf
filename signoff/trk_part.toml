include = "signoff/trk_part.limits.toml"
design = "designs/trk_part.json"

[files]
synth = "build/trk_part/results/1_synth.v"
def = "build/trk_part/results/6_final.def"
gds = "build/trk_part/results/6_final.gds"

# the latch arrays' cell, with a model that follows its data only while open
[sim]
models = ["tb/sg13g2_dlhrq_1.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trk_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the partition's own ports, cycle by cycle: reset release, correction queues and their drop
# counts, and epochs that meet in the loop unit
[[extra_bench]]
top = "trk_part_tb"
files = ["tb/trk_part_tb.sv"]
plusargs = ["+test=resets", "+test=queue", "+test=epochs"]

# samples closer than the bus allows, at the partition's own ports: the overrun count and
# the samples that each slot integrates
[[extra_bench]]
top = "trk_part_burst_tb"
files = ["tb/trk_burst_pkg.sv", "tb/trk_part_burst_tb.sv"]
plusargs = ["+test=burst"]
timescale = "1ns/1ps"

# the latch-array test's port sequence in test mode, then commands and samples on scan_clk:
# without a scan load the run register stays 0, so no engine may disturb the arrays or their readers
[[extra_bench]]
top = "trk_part_march_tb"
files = ["tb/trk_part_march_tb.sv"]
plusargs = ["+test=march"]
timescale = "1ns/1ps"

# partition buses are registered at both ends, so each side gets a share of the period
[[timing.port]]
name = ["part_id*", "smp_*", "cmd_*", "res_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# each chain starts at a falling-edge memory register half a cycle from the pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan"

[[allow]]
what = "latch"
names = ["*g_entry*g_bit*u_latch*"]
reason = "the dump store, the loop unit's per-slot state and the result buffer are latch arrays (trk_state_rf), each entry written through its own clock gate"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset from the spine, synchronized again inside the partition"

# the top feeds the partition from its bottom bus at the south end of every TopMetal1 strap
# (flow/trk_part/pdn.tcl: 10 um straps at a 40 um pitch, 21 for VDD and 22 for VSS at 80% utilization), so
# the climb to the lanes is counted here and the drop along the bus at the top. The top's
# TopMetal2 also meets the straps along their length, so feeding them at the south ends
# alone is the worst case.
[power]
# the power window: from the first sample of the workload, with every channel enabled, to the
# end of the run, without the reset and configuration before it (doc/budgets.rst, Power-virus
# workload)
from_ns = "virus_start_ns"
sources.VDD = [
    ["TopMetal1", 34.8, 2.0], ["TopMetal1", 74.8, 2.0], ["TopMetal1", 114.8, 2.0], ["TopMetal1", 154.8, 2.0],
    ["TopMetal1", 194.8, 2.0], ["TopMetal1", 234.8, 2.0], ["TopMetal1", 274.8, 2.0], ["TopMetal1", 314.8, 2.0],
    ["TopMetal1", 354.8, 2.0], ["TopMetal1", 394.8, 2.0], ["TopMetal1", 434.8, 2.0], ["TopMetal1", 474.8, 2.0],
    ["TopMetal1", 514.8, 2.0], ["TopMetal1", 554.8, 2.0], ["TopMetal1", 594.8, 2.0], ["TopMetal1", 634.8, 2.0],
    ["TopMetal1", 674.8, 2.0], ["TopMetal1", 714.8, 2.0], ["TopMetal1", 754.8, 2.0], ["TopMetal1", 794.8, 2.0],
    ["TopMetal1", 834.8, 2.0],
]
sources.VSS = [
    ["TopMetal1", 14.8, 2.0], ["TopMetal1", 54.8, 2.0], ["TopMetal1", 94.8, 2.0], ["TopMetal1", 134.8, 2.0],
    ["TopMetal1", 174.8, 2.0], ["TopMetal1", 214.8, 2.0], ["TopMetal1", 254.8, 2.0], ["TopMetal1", 294.8, 2.0],
    ["TopMetal1", 334.8, 2.0], ["TopMetal1", 374.8, 2.0], ["TopMetal1", 414.8, 2.0], ["TopMetal1", 454.8, 2.0],
    ["TopMetal1", 494.8, 2.0], ["TopMetal1", 534.8, 2.0], ["TopMetal1", 574.8, 2.0], ["TopMetal1", 614.8, 2.0],
    ["TopMetal1", 654.8, 2.0], ["TopMetal1", 694.8, 2.0], ["TopMetal1", 734.8, 2.0], ["TopMetal1", 774.8, 2.0],
    ["TopMetal1", 814.8, 2.0], ["TopMetal1", 854.8, 2.0],
]
