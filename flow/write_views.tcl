# partition views for the top at one corner: Liberty from the SDC without port drivers
# (TRK_VIEW), so that the top's own drivers are not counted twice; LEF with the layers it
# occupies closed, which holds no antenna values until pin_antennas.tcl adds them from the
# routed partition
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set dir $::env(VIEW_DIR)
set libs [expr {$corner eq "typ" ? $::env(LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(TRK_SDC)
# The views serve the top's functional timing: with test_mode free the reset pin would carry
# the shift-mode bypass to every flop as its check. scan_en stays free, so the scan pins keep
# their arcs for the top's shift mode.
set_case_analysis 0 [get_ports test_mode]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# the top's tree reaches the clock pin; the block's own latency stays in the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}
