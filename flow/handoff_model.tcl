set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set libs [expr {$corner eq "typ" ? $::env(LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $dir/${level}_$corner.spef

# functional mode holds test_mode and scan_en at 0, so the model has no scan arcs
cd $::env(TRK_ROOT)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# the chip's tree reaches the clock pins, and the block's own insertion stays in the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib
