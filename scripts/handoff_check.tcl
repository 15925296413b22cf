# HANDOFF_CHECK is abstract, def, database, supplies or timing, and a timing check also takes
# HANDOFF_MODE and HANDOFF_CORNER
set check $::env(HANDOFF_CHECK)
set dir $::env(HANDOFF_DIR)
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "trk_part"}]
set name "handoff $check $level[expr {$check eq "timing" ? " $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)" : ""}]"
set kit $::env(KIT_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# kit views: Liberty of each corner, LEF
set kit_libs {}
foreach {corner cells memories} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    dict set kit_libs $corner [list $kit/lib/sg13g2_stdcell_$cells.lib]
    foreach sram $srams {
        dict lappend kit_libs $corner $::env(SRAM_DIR)/lib/${sram}_$memories.lib
    }
}
set corners [dict keys $kit_libs]
set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef]
foreach sram $srams {
    lappend lefs $::env(SRAM_DIR)/lef/$sram.lef
}

proc note {text} {
    puts "$::name: $text"
}

proc fail {reason} {
    puts "$::name: FAIL $reason"
    exit 1
}

# a view that is not there fails here, before a reader can take an empty design for it
proc view {file} {
    set path $::dir/$file
    if {![file exists $path] || [file size $path] == 0} {
        fail "$file is missing or empty"
    }
    return $path
}

if {[catch {

if {$check eq "abstract"} {
    define_corners {*}$corners
    foreach lef $lefs {
        read_lef $lef
    }
    if {$level eq "trk_top"} {
        read_lef [view trk_part.lef]
    }
    read_lef [view $level.lef]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$level.lef has no macro $level"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$level.lef: class [$master getType], not BLOCK"
    }

    # supply pins with shapes, and an antenna area on every input because the router above
    # judges the wire into an input only by the gate area that the abstract gives
    set signals {}
    set bare {}
    set outputs 0
    set protected 0
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set kind [$mterm getSigType]
        if {$kind in {POWER GROUND}} {
            if {[llength [$mterm getMPins]] == 0} {
                fail "$level.lef: supply pin $pin has no shape"
            }
            dict set supplies $kind $pin
            continue
        }
        lappend signals $pin
        set gate [expr {[$mterm hasDefaultAntennaModel] ? [[$mterm getDefaultAntennaModel] getGateArea] : {}}]
        set diffusion [$mterm getDiffArea]
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
            incr protected [expr {[llength $diffusion] > 0}]
        } elseif {[llength $gate] == 0 && [llength $diffusion] == 0} {
            lappend bare $pin
        }
    }
    foreach {kind pin} {POWER VDD GROUND VSS} {
        if {![info exists supplies] || ![dict exists $supplies $kind] || [dict get $supplies $kind] ne $pin} {
            fail "$level.lef: no $kind pin $pin for the chip's grid"
        }
    }
    set inputs [expr {[llength $signals] - $outputs}]
    if {[llength $bare]} {
        fail "$level.lef: [llength $bare] of $inputs input pins have no antenna area (first [lindex $bare 0])"
    }
    note "$level.lef: antenna areas on all $inputs inputs and diffusion on $protected of $outputs outputs, VDD and VSS"

    # the abstract's signal pins are the netlist's ports
    foreach corner $corners {
        foreach lib [dict get $kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
        if {$level eq "trk_top"} {
            read_liberty -corner $corner [view trk_part_$corner.lib]
        }
    }
    read_verilog [view $level.v]
    link_design $level
    set ports [lmap port [get_ports *] { get_property $port name }]
    set missing [lmap pin $ports { if {$pin in $signals} continue; set pin }]
    set extra [lmap pin $signals { if {$pin in $ports} continue; set pin }]
    if {[llength $missing] || [llength $extra]} {
        fail "$level.lef: pins differ from the ports of $level.v ([llength $missing] missing, [llength $extra] extra, first [lindex [concat $missing $extra] 0])"
    }
    note "$level.lef: [llength $signals] signal pins, the ports of $level.v"

    # each corner's timing model has the same pins as the abstract
    foreach corner $corners {
        read_liberty -corner $corner [view ${level}_$corner.lib]
        if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] != 1} {
            fail "${level}_$corner.lib has no cell $level in a library ${level}_$corner"
        }
        set ports [lmap pin [get_lib_pins ${level}_$corner/$level/*] { get_property $pin name }]
        set missing [lmap pin $signals { if {$pin in $ports} continue; set pin }]
        set extra [lmap pin $ports { if {$pin in $signals} continue; set pin }]
        if {[llength $missing] || [llength $extra]} {
            fail "${level}_$corner.lib: pins differ from the LEF ([llength $missing] missing, [llength $extra] extra, first [lindex [concat $missing $extra] 0])"
        }
        note "${level}_$corner.lib: [llength $ports] pins as in the LEF"
    }
} elseif {$check eq "def"} {
    foreach lef $lefs {
        read_lef $lef
    }
    read_lef [view trk_part.lef]
    if {$level eq "trk_top"} {
        read_lef [view trk_top.lef]
    }
    read_def [view $level.def]
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        fail "$level.def holds [$block getName]"
    }

    # outline and pins as in the level's abstract
    set master [[ord::get_db] findMaster $level]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
        fail "$level.def: die [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the size of $level.lef"
    }
    set pins [lmap bterm [$block getBTerms] { $bterm getName }]
    set terms [lmap mterm [$master getMTerms] { $mterm getName }]
    set missing [lmap pin $terms { if {$pin in $pins} continue; set pin }]
    set extra [lmap pin $pins { if {$pin in $terms} continue; set pin }]
    if {[llength $missing] || [llength $extra]} {
        fail "$level.def: pins differ from $level.lef ([llength $missing] missing, [llength $extra] extra, first [lindex [concat $missing $extra] 0])"
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        incr unplaced [expr {![$inst isPlaced]}]
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$unplaced || $wired == 0} {
        fail "$level.def: $unplaced instances unplaced, $wired routed nets"
    }
    set units [$block getDbUnitsPerMicron]
    note "$level.def: die [expr {[$die xMax] / double($units)}] x [expr {[$die yMax] / double($units)}] um as in $level.lef, [llength $pins] pins, [llength [$block getInsts]] instances placed, $wired routed nets"

    if {$level eq "trk_top"} {
        # the notch is the die beyond the placement blockage that holds its upper right corner
        set notch ""
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
                set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$notch eq ""} {
            fail "$level.def: no placement blockage at the upper right corner of the die"
        }
        lassign $notch left bottom right top

        # no shape of the abstract overlaps the notch, edges excepted
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes "pin [$mterm getName]" $box
                }
            }
        }
        foreach box [$master getObstructions] {
            lappend shapes OBS $box
        }
        set inside {}
        foreach {owner box} $shapes {
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend inside "$owner [[$box getTechLayer] getName] ([expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}])"
            }
        }
        if {[llength $inside]} {
            fail "$level.lef: [llength $inside] shapes in the notch (first [lindex $inside 0])"
        }
        note "$level.lef: notch ([expr {$left / double($units)}], [expr {$bottom / double($units)}]) to ([expr {$right / double($units)}], [expr {$top / double($units)}]) free of all [expr {[llength $shapes] / 2}] pin and OBS shapes"

        # notch pins sit just below the notch's lower edge, so the chip reaches each one from
        # the notch on its own layer: no obstruction of that layer may lie over the gap
        set reach [expr {5 * $units}]
        set notch_pins 0
        set closed {}
        foreach {owner box} $shapes {
            if {[lindex $owner 0] ne "pin" || [$box yMax] > $bottom || [$box yMax] < $bottom - $reach
                    || [$box xMin] < $left || [$box xMax] > $right} {
                continue
            }
            if {[[$master findMTerm [lindex $owner 1]] getSigType] in {POWER GROUND}} {
                continue
            }
            incr notch_pins
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] eq [$box getTechLayer]
                        && [$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin]
                        && [$obstruction yMin] < $bottom && [$obstruction yMax] > [$box yMax]} {
                    lappend closed [lindex $owner 1]
                    break
                }
            }
        }
        if {$notch_pins == 0} {
            fail "$level.lef: no signal pin within 5 um below the notch"
        }
        if {[llength $closed]} {
            fail "$level.lef: [llength $closed] of $notch_pins notch pins closed from the notch by an obstruction ([join [lrange $closed 0 3] {, }])"
        }
        note "$level.lef: all $notch_pins notch pins open to the notch on their layer"

        # supply taps of the sign-off settings on a pin of their rail. A tap off its pin is
        # reported, not failed, because the chip can still join that rail at the others.
        set sources {}
        set rail ""
        set file [open signoff/trk_top.toml]
        while {[gets $file line] >= 0} {
            if {[regexp {^sources\.(\w+) = \[} $line -> rail]} {
                dict set sources $rail ""
            } elseif {[regexp {^\]} $line]} {
                set rail ""
            }
            if {$rail ne ""} {
                dict append sources $rail $line
            }
        }
        close $file
        foreach rail {VDD VSS} {
            if {![dict exists $sources $rail]} {
                fail "signoff/trk_top.toml: no sources.$rail"
            }
            set list [dict get $sources $rail]
            set rects {}
            foreach mpin [[$master findMTerm $rail] getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend rects [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            set taps 0
            set off {}
            foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $list] {
                incr taps
                set px [expr {round($x * $units)}]
                set py [expr {round($y * $units)}]
                set found 0
                foreach {shape_layer x0 y0 x1 y1} $rects {
                    if {$shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                        set found 1
                    }
                }
                if {!$found} {
                    lappend off "($x, $y)"
                }
            }
            if {$taps == 0} {
                fail "signoff/trk_top.toml: no tap in sources.$rail"
            }
            if {[llength $off]} {
                note "$level.lef: [expr {$taps - [llength $off]}] of $taps $rail taps on a $rail pin, none at [join $off {, }]"
            } else {
                note "$level.lef: all $taps $rail taps on a $rail pin"
            }
        }
    }
} elseif {$check eq "database"} {
    read_db [view $level.odb]
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        fail "$level.odb holds [$block getName]"
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        fail "$level.odb has no routed net"
    }
    note "$level.odb: [llength [$block getInsts]] instances, $wired routed nets"
} elseif {$check eq "supplies"} {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib [dict get $kit_libs typ] {
        read_liberty $lib
    }
    if {$level eq "trk_top"} {
        read_lef [view trk_part.lef]
        read_liberty [view trk_part_typ.lib]
    }
    read_verilog [view ${level}_pwr.v]
    link_design $level
    set block [ord::get_db_block]

    # every supply pin of every instance on VDD or VSS, the partitions' own included
    set open {}
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {$count == 0} {
        fail "${level}_pwr.v connects no supply pin"
    }
    if {[llength $open]} {
        fail "${level}_pwr.v: [llength $open] supply pins off VDD and VSS (first [lindex $open 0])"
    }
    note "${level}_pwr.v: $count supply pins on VDD and VSS"
} elseif {$check eq "timing"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $kit_libs $corner] {
        read_liberty $lib
    }
    foreach lef $lefs {
        read_lef $lef
    }
    if {$level eq "trk_top"} {
        read_liberty [view trk_part_$corner.lib]
        read_lef [view trk_part.lef]
    }
    read_verilog [view $level.v]
    link_design $level
    read_sdc [view ${level}_$mode.sdc]
    read_spef [view ${level}_$corner.spef]

    # every driver with a load annotated, since a memory output that nothing reads has no wire
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
        puts $annotation
        fail "no count of annotated drivers"
    }
    set bare {}
    foreach driver $listed {
        set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [get_ports $driver]}]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads]} {
            lappend bare $driver
        }
    }
    if {[llength $bare] || $partial > 0} {
        fail "[llength $bare] loaded drivers without parasitics (first [lindex $bare 0]), $partial with part of them"
    }
    note "parasitics: every loaded driver annotated, [expr {$count - [llength $bare]}] unloaded without"

    foreach side {max min} {
        with_output_to_variable report { report_checks -path_delay $side -format end }
        if {![regexp {\((MET|VIOLATED)\)} $report]} {
            puts $report
            fail "no $side path"
        }
    }
    note "setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
} else {
    fail "unknown check"
}

} message]} {
    fail "error $message"
}
puts "$name: PASS"
