include = "signoff/trk_part.limits.toml"
design = "designs/trk_part.json"

[files]
synth = "build/trk_part/results/1_synth.v"
def = "build/trk_part/results/6_final.def"
gds = "build/trk_part/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# only in the bench, where the partition stands in the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset from the spine, synchronized again inside the partition"
