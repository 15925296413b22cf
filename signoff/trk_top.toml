include = "signoff/trk_top.limits.toml"
design = "design.json"

# four partitions and the top's own 38,000 cells: about 180,000 cells flat
patience = 3

[files]
synth = "build/trk_top/results/1_synth.v"
def = "build/trk_top/results/6_final.def"
gds = "build/trk_top/results/6_final.gds"

# the latch arrays' cell, with a model that follows its data only while open
[sim]
models = ["tb/sg13g2_dlhrq_1.sv"]

# the kit's recommended TopMetal2 spacing (TM2.bR), which its own deck runs and cannot report
[decks]
own = ["signoff/decks/recommended.drc"]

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
report = "build/signoff/trk_part/report.json"
lib = { slow = "build/trk_part/views/trk_part_slow.lib", typical = "build/trk_part/views/trk_part_typ.lib", fast = "build/trk_part/views/trk_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "trk_part/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan, and the partitions' scan inputs, tied low in the RTL, are then fed from the spine through lockup latches; with scan_en at 0 they reach no register"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from pclk to clk registers"

[[allow]]
what = "latch"
names = ["u_meas_out.g_record*", "u_spine.g_queue*"]
reason = "the measurement buffer and the bodies of the spine's result queues are latch arrays, each entry written through its own clock gate from a write-data register in the cycle after its enable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain"

# five taps a rail from the chip's core ring: under the middle of each partition VDD at the
# foot of its finger on the die's edge and VSS on the bottom bus beside it, and one on the
# upright's left edge, on the TopMetal2 strap of each rail nearest the middle of its height
# (flow/trk_top/pdn.tcl, flow/trk_top/pdn_taps.tcl)
[power]
# the power window: from the first sample of the workload, with every channel enabled, to the
# end of the run, without the reset and configuration before it (doc/budgets.rst, Power-virus
# workload)
from_ns = "virus_start_ns"
sources.VDD = [
    ["TopMetal2", 439.6, 6.0], ["TopMetal2", 1339.12, 6.0], ["TopMetal2", 2238.64, 6.0],
    ["TopMetal2", 3138.16, 6.0], ["TopMetal2", 10.8, 2007.56],
]
sources.VSS = [
    ["TopMetal2", 469.6, 18.06], ["TopMetal2", 1369.12, 18.06], ["TopMetal2", 2268.64, 18.06],
    ["TopMetal2", 3168.16, 18.06], ["TopMetal2", 10.8, 1987.56],
]


# samples closer than the bus allows, at the sample-bus ports: the overrun count of every
# partition and the samples that each slot integrates
[[extra_bench]]
top = "trk_burst_tb"
files = ["tb/trk_burst_pkg.sv", "tb/trk_burst_tb.sv"]
plusargs = ["+test=burst"]
timescale = "1ns/1ps"

# the latch-array test's port sequence in test mode, then measurements on scan_clk: without
# a scan load the run registers stay 0, so no engine may disturb the arrays or their readers
[[extra_bench]]
top = "trk_march_tb"
files = ["tb/trk_march_tb.sv"]
plusargs = ["+test=march"]
timescale = "1ns/1ps"

# a gapless prediction stream across an epoch report, and one at random 50 to 95% duty: the
# report must be answered while the stream runs and epoch 2 aided from a record it held.
# In stream_deep the targets lie tens of records back, in a partly filled and in a full ring,
# and each answer must come within 6 * r + 32 cycles while the stream runs. In ring_deep 662
# records fill and overwrite the ring before the report, whose target record is the oldest
# held, so the search must read all 512 slots and answer within 2 * r + 32 cycles
[[extra_bench]]
top = "trk_pred_stream_tb"
files = ["tb/trk_aid_pkg.sv", "tb/trk_pred_stream_tb.sv"]
plusargs = ["+test=stream", "+test=stream_random", "+test=stream_deep", "+test=ring_deep"]
timescale = "1ns/1ps"

# corrections computed for a configuration sixteen CONFIG writes back, whose tag has wrapped
# to the channel's present one, must not be queued
[[extra_bench]]
top = "trk_config_tag_tb"
files = ["tb/trk_aid_pkg.sv", "tb/trk_config_tag_tb.sv"]
plusargs = ["+test=config_tag"]
timescale = "1ns/1ps"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_apb.clk_live"]
reason = "request and acknowledge toggles and the clk-domain live flag, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.u_prst_sync.data_out"]
reason = "the synchronized pclk reset reaches the clk side only through the two-flop u_apb.u_pclk_live_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_apb.req_target", "u_apb.req_history"]
reason = "request fields held in pclk from the request toggle to its acknowledge, and taken in clk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_data", "u_apb.resp_error"]
reason = "response held in clk from the acknowledge toggle until the next request, and taken in pclk on the synchronized acknowledge"
