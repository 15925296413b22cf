include = "signoff/trk_top.limits.toml"
design = "design.json"

[files]
synth = "build/trk_top/results/1_synth.v"
def = "build/trk_top/results/6_final.def"
gds = "build/trk_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trk_part"
lef = "build/trk_part/views/trk_part.lef"
gds = "build/trk_part/results/6_final.gds"
lib = { slow = "build/trk_part/views/trk_part_slow.lib", typical = "build/trk_part/views/trk_part_typ.lib", fast = "build/trk_part/views/trk_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from pclk to clk registers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain"
