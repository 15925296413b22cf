set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set dir $::env(VIEW_DIR)
set libs [expr {$corner eq "typ" ? $::env(LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# TRK_VIEW leaves the port drivers out of the SDC, so that the top's own drivers are not
# counted twice
read_sdc $::env(TRK_SDC)

# test_mode is held off for the top's functional timing, or the reset pin would carry the
# shift-mode bypass to every flop as its check. scan_en stays free so that the scan pins keep
# their arcs for the top's shift mode.
set_case_analysis 0 [get_ports test_mode]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# the top's tree reaches the clock pin, and the block's own latency stays in the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $dir/$::env(DESIGN_NAME)_$corner.lib

# antenna values are added later by pin_antennas.tcl from the routed partition
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}
