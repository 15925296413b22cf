source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    # routed: extracted wires and the built clock tree
    set_propagated_clock [all_clocks]
    source $::env(TRK_ROOT)/flow/extract_wires.tcl
    extract_wires $::env(RESULTS_DIR)/${stage}_report
} else {
    estimate_parasitics -placement
}

set out $::env(REPORTS_DIR)/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_checks -path_delay max -scene slow -group_path_count 20 -fields {fanout capacitance slew} -format full_clock > $out.setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format full_clock > $out.hold_fast.rpt
report_checks -path_delay min -scene slow -group_path_count 5 -format full_clock > $out.hold_slow.rpt

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set summary [open $out.summary w]
puts $summary "stage $stage"
puts $summary "setup_wns_slow [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "setup_tns_slow [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
close $summary

write_def $::env(RESULTS_DIR)/$stage.def
