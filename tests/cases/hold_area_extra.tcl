# Adds delay cells named as the hold repair names its buffers, until they pass 2.5% of the
# standard-cell area, and writes the database to CASE_OUT.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set type [$cell getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

set added 0
while {$hold_area < 0.025 * $cell_area} {
    odb::dbInst_create $block $master hold[expr {900000 + $added}]
    incr added
    set hold_area [expr {$hold_area + $master_area}]
    set cell_area [expr {$cell_area + $master_area}]
}
puts "added $added cells of [$master getName]"
write_db $::env(CASE_OUT)
