read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set block [ord::get_db_block]
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
set dbu [$block getDbUnitsPerMicron]

proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# wire shapes as {low high box}, where a segment lies on one routing level and a via joins two
proc wire_items {net} {
    set items {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $items
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set low [[$via getBottomLayer] getRoutingLevel]
            set high [[$via getTopLayer] getRoutingLevel]
        } else {
            set low [[$shape getTechLayer] getRoutingLevel]
            set high $low
        }
        lappend items [list $low $high [box_of $shape]]
    }
    return $items
}

# indices of the items that join the port's shapes while only the levels up to top are made
proc reach {items port_boxes port_level top} {
    set reached {}
    set queue {}
    set index 0
    foreach item $items {
        lassign $item low high box
        if {$high <= $top && $low <= $port_level && $port_level <= $high} {
            foreach port_box $port_boxes {
                if {[touch $box $port_box]} {
                    lappend reached $index
                    lappend queue $index
                    break
                }
            }
        }
        incr index
    }
    while {$queue ne {}} {
        lassign [lindex $items [lindex $queue 0]] current_low current_high current_box
        set queue [lrange $queue 1 end]
        set index 0
        foreach item $items {
            lassign $item low high box
            if {$high <= $top && $low <= $current_high && $current_low <= $high
                && $index ni $reached && [touch $box $current_box]} {
                lappend reached $index
                lappend queue $index
            }
            incr index
        }
    }
    return $reached
}

# Metal1 pins of the cells, reached through a via or a segment on Metal1
proc reaches_iterm {items reached iterm} {
    set iterm_box [box_of [$iterm getBBox]]
    foreach index $reached {
        lassign [lindex $items $index] low high box
        if {$low == 1 && [touch $box $iterm_box]} {
            return 1
        }
    }
    return 0
}

proc area_on_level {items reached level} {
    set boxes {}
    foreach index $reached {
        lassign [lindex $items $index] low high box
        if {$low == $level && $high == $level} {
            lappend boxes $box
        }
    }
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            set area [expr {$area - [overlap [lindex $boxes $i] [lindex $boxes $j]]}]
        }
    }
    return $area
}

proc microns {value} {
    format %.4f $value
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_names [$layer getRoutingLevel] [$layer getName]
    }
}

# each level from the port's upward is made in turn. At each, the port's metal on that level is
# what joins the port through the levels made so far, and a cell pin counts from the first
# level at which it joins, since the top's wire is judged against what the port then reaches.
set lines [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    set port_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend port_boxes [box_of $pin_box]
            set port_level [[$pin_box getTechLayer] getRoutingLevel]
        }
    }

    set items [wire_items $net]
    set pending [$net getITerms]
    set text {}
    set summary {}
    for {set level $port_level} {$level <= $top_level} {incr level} {
        set reached [reach $items $port_boxes $port_level $level]
        set layer_name [dict get $layer_names $level]

        set metal_area [expr {[area_on_level $items $reached $level] / ($dbu * $dbu)}]
        set gate_area 0.0
        set diff_area 0.0
        set waiting {}
        foreach iterm $pending {
            if {![reaches_iterm $items $reached $iterm]} {
                lappend waiting $iterm
                continue
            }
            set mterm [$iterm getMTerm]
            foreach entry [$mterm getDiffArea] {
                set diff_area [expr {$diff_area + [lindex $entry 0]}]
            }
            if {[$mterm hasDefaultAntennaModel]} {
                set largest 0.0
                foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                    set largest [expr {max($largest, [lindex $entry 0])}]
                }
                set gate_area [expr {$gate_area + $largest}]
            }
        }
        set pending $waiting

        if {$metal_area > 0} {
            lappend text [list metal "ANTENNAPARTIALMETALAREA [microns $metal_area] LAYER $layer_name ;"]
        }
        if {$diff_area > 0} {
            lappend text [list diff "ANTENNADIFFAREA [microns $diff_area] LAYER $layer_name ;"]
        }
        if {$gate_area > 0} {
            lappend text [list gate "ANTENNAGATEAREA [microns $gate_area] LAYER $layer_name ;"]
        }
        lappend summary "$layer_name metal [microns $metal_area] gate [microns $gate_area] diff [microns $diff_area]"
    }
    if {$pending ne {}} {
        error "port $name: the wire reaches no Metal1 shape of [llength $pending] cell pins"
    }

    # LEF wants the gate areas after the oxide model
    set ordered {}
    foreach kind {metal diff} {
        foreach entry $text {
            if {[lindex $entry 0] eq $kind} {
                lappend ordered "    [lindex $entry 1]"
            }
        }
    }
    set gates {}
    foreach entry $text {
        if {[lindex $entry 0] eq "gate"} {
            lappend gates "    [lindex $entry 1]"
        }
    }
    if {$gates ne {}} {
        lappend ordered "    ANTENNAMODEL OXIDE1 ;" {*}$gates
    }
    if {[lsearch -glob $ordered "*ANTENNAGATEAREA*"] < 0 && [lsearch -glob $ordered "*ANTENNADIFFAREA*"] < 0} {
        error "port $name reaches no gate and no diffusion"
    }
    dict set lines $name $ordered
    puts [format "%-16s %-6s %s" $name [$bterm getIoType] [join $summary "; "]]
}

# the values go behind each pin's USE line
set file [open $lef]
set old [split [read $file] \n]
close $file
if {[lsearch -glob $old "*ANTENNA*"] >= 0} {
    error "$lef already holds antenna values"
}
set new {}
set pin ""
set done 0
foreach line $old {
    lappend new $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $lines $pin]} {
        lappend new {*}[dict get $lines $pin]
        dict unset lines $pin
        incr done
    }
}
if {[dict size $lines] > 0} {
    error "ports missing from $lef: [dict keys $lines]"
}
set file [open $lef w]
puts -nonewline $file [join $new \n]
close $file
puts "antenna values on $done pins of $lef"
