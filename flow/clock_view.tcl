# insertion of the partition's clk tree on its routed and extracted wires, from the clk pin to
# its registers, for the top's match of its two trees in shift
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc
set_propagated_clock [all_clocks]
source $::env(TRK_ROOT)/flow/extract_wires.tcl
extract_wires $::env(RESULTS_DIR)/$::env(VIEW_STAGE)_clock_view
source $::env(TRK_ROOT)/flow/clock_latency.tcl

set pins [register_clock_pins clk]
set view [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_clock.tcl w]
puts $view "# written by flow/clock_view.tcl from $::env(VIEW_STAGE).odb: late insertion from the clk pin, ns"
# insertion counts from the tree's first cell, since the port's driving cell and its slew
# stand in for the top's tree and added 0.1 ns there
set first_cells [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
foreach scene $::env(CORNERS) {
    set at_first_cell [tcl::mathfunc::max {*}[lmap pin $first_cells { late_latency $pin clk r $scene }]]
    set late [lmap item $pins { expr {[late_latency [lindex $item 0] clk [lindex $item 1] $scene] - $at_first_cell} }]
    set span [list [format %.4f [tcl::mathfunc::min {*}$late]] [format %.4f [tcl::mathfunc::max {*}$late]]]
    puts $view "set part_insertion($scene) {$span}"
    utl::info FLW 973 "clk insertion at $scene over [llength $late] registers: [join $span { to }] ns"
}
close $view
