# HANDOFF_CHECK is abstract, database, supplies or timing, and a timing check also takes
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
    read_lef [view trk_part.lef]
    set master [[ord::get_db] findMaster trk_part]
    if {$master eq "NULL"} {
        fail "trk_part.lef has no macro trk_part"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "trk_part.lef: class [$master getType], not BLOCK"
    }

    # supply pins with shapes, and an antenna area on every input because the top's router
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
                fail "trk_part.lef: supply pin $pin has no shape"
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
            fail "trk_part.lef: no $kind pin $pin for the top's grid"
        }
    }
    set inputs [expr {[llength $signals] - $outputs}]
    if {[llength $bare]} {
        fail "trk_part.lef: [llength $bare] of $inputs input pins have no antenna area (first [lindex $bare 0])"
    }
    note "trk_part.lef: antenna areas on all $inputs inputs and diffusion on $protected of $outputs outputs, VDD and VSS"

    # each corner's timing model has the same pins as the abstract
    foreach corner $corners {
        read_liberty -corner $corner [view trk_part_$corner.lib]
        if {[llength [get_lib_cells -quiet trk_part_$corner/trk_part]] != 1} {
            fail "trk_part_$corner.lib has no cell trk_part in a library trk_part_$corner"
        }
        set ports [lmap pin [get_lib_pins trk_part_$corner/trk_part/*] { get_property $pin name }]
        set missing [lmap pin $signals { if {$pin in $ports} continue; set pin }]
        set extra [lmap pin $ports { if {$pin in $signals} continue; set pin }]
        if {[llength $missing] || [llength $extra]} {
            fail "trk_part_$corner.lib: pins differ from the LEF ([llength $missing] missing, [llength $extra] extra, first [lindex [concat $missing $extra] 0])"
        }
        note "trk_part_$corner.lib: [llength $ports] pins as in the LEF"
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
