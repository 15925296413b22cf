source $::env(TRK_ROOT)/flow/eco_setup.tcl

# pclk tree matched to the clk tree again, on the extracted routes
# the match at the clock tree is made on placement estimates, and the extracted routes move
# the two trees several tenths of a nanosecond against each other. Here the head delay cell is changed, added or removed by the
# lag that the extracted routes give, routed again and measured, until the lag is under half
# the smallest step. Delays are the cells' own at the slow corner with a few tens of fF.
source $::env(TRK_ROOT)/flow/trk_top/shift_trees.tcl
set ::delay_cells {sg13g2_buf_2 0.15 sg13g2_dlygate4sd1_1 0.27 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd3_1 0.62}
proc nearest_delay_cell {delay} {
    global delay_cells
    set best ""
    dict for {cell value} $delay_cells {
        if {$best eq "" || abs($value - $delay) < abs([dict get $::delay_cells $best] - $delay)} {
            set best $cell
        }
    }
    return $best
}

set spans [shift_spans slow]
report_shift "routed" $spans
keep_pclk_delays 0
set passes 0
while {$passes < 4 && abs([shift_lag $spans]) > 0.075} {
    incr passes
    set lag [shift_lag $spans]
    set head [lindex [pclk_delay_cells] 0]
    set placed [placed_cells]
    global_route -start_incremental
    if {$lag > 0} {
        add_pclk_delay [nearest_delay_cell $lag]
    } elseif {$head eq ""} {
        utl::warn FLW 965 [format "pclk tree %.3f ns late with no delay cell to take out" [expr {-$lag}]]
        global_route -end_incremental
        break
    } else {
        set cell [get_cells [$head getName]]
        set target [expr {[dict get $::delay_cells [[$head getMaster] getName]] + $lag}]
        if {$target < [dict get $::delay_cells sg13g2_buf_2] / 2.0} {
            remove_buffers $cell
        } else {
            replace_cell $cell [nearest_delay_cell $target]
        }
    }
    detailed_placement
    route_changed $placed [pclk_root_nets]
    set before $spans
    set spans [shift_spans slow]
    report_shift "match pass $passes" $spans
    if {[shift_gap $spans] >= [shift_gap $before]} {
        break
    }
}

keep_pclk_delays 1

# delay in the pclk tree moves its crossings in shift, so hold is mended where it now fails
if {[sta::worst_slack_cmd min] < 0} {
    set placed [placed_cells]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options
    detailed_placement
    route_changed $placed {}
    set spans [shift_spans slow]
}
report_shift "final" $spans
utl::info FLW 966 [format "fast corner gap %.3f ns" [shift_gap [shift_spans fast]]]
if {[shift_gap $spans] > $::env(SHIFT_GAP_LIMIT)} {
    utl::error FLW 940 [format "pclk tree %.3f ns from the clk tree under scan_clk, more than %s ns" \
        [shift_gap $spans] $::env(SHIFT_GAP_LIMIT)]
}
