# an antenna diode on every signal input, in the row under its pin
# the top's wires reach these pins on Metal4 over up to 3 mm of the spine, and the top cannot
# put a diode inside the partition. A diode joined to the pin's net on Metal1 counts for every
# layer of the top's wire, which a diode that the top places outside the partition does not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_h [$diode getHeight]
set diodes 0

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$pin_box xMin] + ([$pin_box xMax] - [$pin_box xMin]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
    set y [expr {[$core yMax] - $row_h}]
    set inst [odb::dbInst_create $block $diode pin_diode_[incr diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

global_connect
detailed_placement
check_placement
utl::info FLW 941 "antenna diodes on $diodes partition inputs"
