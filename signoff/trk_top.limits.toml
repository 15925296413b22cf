# Forsythia-TRK top level: projection, prediction buffer, line-of-sight table,
# APB register file, sample distribution and the four tracking partitions
kind = "block"
kit = "ihp-sg13g2"

# twice the top's own planned 20,000 cells
cells = 40000

[limits]
# 2% at 1.25 times the power-virus current, shared between the levels:
# the top's part is 1.25% at 1.25x, so 1.0% at the workload's current
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
mode = "func"
corner = "slow_1p08V_125C"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.6368
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# sample bus from the adjacent ADC/AGC
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# prediction input and its ready, far source
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# measurement output and its ready
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan data in functional mode, against whichever clock the SDC names
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every timed port in shift mode: a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# epoch to new NCO rate, worst over every run, when no other epoch is pending
[[goal]]
figure = "bench_max_nco_load_cycles"
max = 40

# sample rate that every active channel integrated without loss in the workload
[[goal]]
figure = "bench_sample_rate_msps"
min = 32.736

# outline at RTL freeze: the die's bounding box, the notch included, with both levels at 62%
# utilization; the L outline itself is held to 7 mm2 by the project's own check
[[goal]]
figure = "die_area_um2"
max = 12180000
