# every corner is loaded so that each port budget gets a reference pin that holds at all three
set level $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set dir $::env(HANDOFF_DIR)

define_corners slow typ fast
foreach corner {slow typ fast} libs [list $::env(SLOW_LIB_FILES) $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $dir/${level}_$corner.spef
}

cd $::env(TRK_ROOT)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc $dir/${level}_$mode.sdc

# drop the slow library that the writer adds to each port driver, so that every corner
# finds its own buf_4 as with the project's constraints
set file [open $dir/${level}_$mode.sdc]
set text [read $file]
close $file
set file [open $dir/${level}_$mode.sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
