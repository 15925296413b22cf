# Takes the notch's blockage out of a copy of the top and writes it to CASE_OUT.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "expected one notch blockage, found $removed"
}
write_db $::env(CASE_OUT)
