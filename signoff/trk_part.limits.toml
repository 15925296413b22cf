# Tracking partition (hardened, placed four times in trk_top)
kind = "block"
kit = "ihp-sg13g2"

# twice the partition's planned 28,000 cells
cells = 56000

[limits]
# 2% at 1.25 times the power-virus current, shared between the levels:
# the partition's part is 0.75% at 1.25x, so 0.6% at the workload's current
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# static IR drop at the slow corner, in functional mode, under the power-virus workload
[power]
mode = "func"
corner = "slow_1p08V_125C"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.6368
uncertainty_ns = [0.05, 0.23]

# in shift mode the partition's clk port carries the scan clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# outline at RTL freeze: the frozen partition at 62% utilization of its free core
[[goal]]
figure = "die_area_um2"
max = 1782000
