# bottom taps
# Both buses are on TopMetal2, VSS nearer the edge, and the partitions close TopMetal1 above
# them, so the chip's ring could not reach the VDD bus. Under the middle of each partition a
# VDD finger runs from the VDD bus to the die's edge through a gap in the VSS bus. The finger
# lies over a VDD strap of the partition and the gap ends 2 um clear of the VSS straps on
# either side, where the bus meets them through its via arrays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set metal [$tech findLayer TopMetal2]
set clearance [expr {int(2.0 * $dbu)}]

# lowest TopMetal2 stripe of a net: its bus
proc bus_of {net layer} {
    set bus ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$bus eq "" || [$box yMin] < [$bus yMin]} {
                set bus $box
            }
        }
    }
    if {$bus eq ""} {
        utl::error FLW 960 "no TopMetal2 bus on [$net getName]"
    }
    return $bus
}

# strap centres and widths of a partition pin, in the top's coordinates
proc strap_centres {inst name} {
    if {[$inst getOrient] ne "R0"} {
        utl::error FLW 963 "[$inst getName] is not at R0"
    }
    set origin [lindex [$inst getLocation] 0]
    set centres {}
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "TopMetal1" || [$geometry getDY] < [$geometry getDX]} {
                continue
            }
            lappend centres [list [expr {$origin + ([$geometry xMin] + [$geometry xMax]) / 2}] [$geometry getDX]]
        }
    }
    return [lsort -unique -integer -index 0 $centres]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_bus [bus_of $vdd $metal]
set vss_bus [bus_of $vss $metal]
set vss_wire [$vss_bus getSWire]
set vss_low [$vss_bus yMin]
set vss_high [$vss_bus yMax]
set vss_left [$vss_bus xMin]
set vss_right [$vss_bus xMax]

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trk_part"} {
        continue
    }
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set nearest ""
    foreach strap [strap_centres $inst VDD] {
        if {$nearest eq "" || abs([lindex $strap 0] - $middle) < abs([lindex $nearest 0] - $middle)} {
            set nearest $strap
        }
    }
    lassign $nearest finger_x finger_w
    set left ""
    set right ""
    foreach strap [strap_centres $inst VSS] {
        lassign $strap x w
        if {$x < $finger_x} {
            set left [expr {$x + $w / 2 + $clearance}]
        } elseif {$right eq ""} {
            set right [expr {$x - $w / 2 - $clearance}]
        }
    }
    if {$left eq "" || $right eq ""} {
        utl::error FLW 961 "no VSS strap on both sides of the VDD tap of [$inst getName]"
    }
    lappend taps [list $left $right [expr {$finger_x - $finger_w / 2}] [expr {$finger_x + $finger_w / 2}]]
}
set taps [lsort -integer -index 0 $taps]

# the VSS bus, cut at each gap
odb::dbSBox_destroy $vss_bus
set from $vss_left
foreach tap $taps {
    odb::dbSBox_create $vss_wire $metal $from $vss_low [lindex $tap 0] $vss_high STRIPE
    set from [lindex $tap 1]
}
odb::dbSBox_create $vss_wire $metal $from $vss_low $vss_right $vss_high STRIPE

# the VDD fingers, from the edge to the VDD bus
set vdd_wire [$vdd_bus getSWire]
foreach tap $taps {
    lassign $tap left right finger_left finger_right
    odb::dbSBox_create $vdd_wire $metal $finger_left 0 $finger_right [$vdd_bus yMax] STRIPE
    utl::info FLW 962 [format "VDD tap at x %.2f um, VSS bus open from %.2f to %.2f um" \
        [expr {($finger_left + $finger_right) / 2.0 / $dbu}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# pins follow the wires: the VSS pin on the bus is cut at the same gaps, and each finger's foot
# on the die's edge becomes a VDD pin
foreach bterm [$vss getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set cut 0
        foreach box [$bpin getBoxes] {
            set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {[$box getTechLayer] eq $metal} {
                foreach tap $taps {
                    lassign $tap left right
                    set kept {}
                    foreach piece $pieces {
                        lassign $piece x0 y0 x1 y1
                        if {$x1 <= $left || $x0 >= $right || $y1 <= $vss_low || $y0 >= $vss_high} {
                            lappend kept $piece
                            continue
                        }
                        set cut 1
                        if {$x0 < $left} {
                            lappend kept [list $x0 $y0 $left $y1]
                        }
                        if {$x1 > $right} {
                            lappend kept [list $right $y0 $x1 $y1]
                        }
                    }
                    set pieces $kept
                }
            }
            foreach piece $pieces {
                lappend boxes [list [$box getTechLayer] {*}$piece]
            }
        }
        if {!$cut} {
            continue
        }
        odb::dbBPin_destroy $bpin
        foreach box $boxes {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin {*}$box
            $pin setPlacementStatus FIRM
        }
    }
}
set vdd_port [lindex [$vdd getBTerms] 0]
foreach tap $taps {
    lassign $tap left right finger_left finger_right
    set pin [odb::dbBPin_create $vdd_port]
    odb::dbBox_create $pin $metal $finger_left 0 $finger_right $vss_low
    $pin setPlacementStatus FIRM
}
