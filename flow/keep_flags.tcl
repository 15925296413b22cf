# the march's fail flags are read only through the scan chains, which are stitched after the
# first global placement, so they are held through the floorplan's removal of unread logic
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *array_test_fail* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 915 "array test: $kept fail flags held through the floorplan"
