# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)

# scan_clk to both muxes
# scan_clk reaches the clk mux beside the clk port over a long wire that placement buffered
# as data, because the clock is declared only once the trees are built. Buffered as a clock
# net, its delay follows the trees' delays across corners more closely.
repair_clock_nets
estimate_parasitics -placement

# first match on placement estimates, in whole delay cells, at the slow corner of the budget
# the routed trees come out slower than their estimates, and the match is made again on the
# extracted routes after repair (flow/trk_top/post_route.tcl)
source $::env(TRK_ROOT)/flow/trk_top/shift_trees.tcl
set spans [shift_spans slow]
report_shift "clock tree" $spans
while {[llength [pclk_delay_cells]] < 40 && [shift_lag $spans] > 0.3} {
    add_pclk_delay sg13g2_dlygate4sd3_1
    estimate_parasitics -placement
    set spans [shift_spans slow]
}
keep_pclk_delays 1
report_shift "first match" $spans

repair_timing_helper
detailed_placement
