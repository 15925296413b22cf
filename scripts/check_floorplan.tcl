# run in the layout tool: CHECK_LEVEL=trk_part CHECK_ODB=... CHECK_CONFIG=... TOOL -exit this
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "PASS $text"
}
proc need {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {trk_part trk_top}} {
    puts "FAIL unknown level $level"
    exit 1
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_CONFIG) [file dirname $::env(CHECK_CONFIG)]/../common.mk] {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# settings: every assignment must parse, and each setting the check needs must be there
set settings {}
foreach file [list [file dirname $::env(CHECK_CONFIG)]/../common.mk $::env(CHECK_CONFIG)] {
    set in [open $file]
    set number 0
    foreach line [split [read $in] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line] || [regexp {^include\s} $line]} {
            continue
        }
        if {![regexp {^(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> key value]} {
            fail "$file:$number does not parse: $line"
            continue
        }
        dict set settings $key $value
    }
    close $in
}
proc setting {key {pattern {.+}}} {
    global settings
    if {![dict exists $settings $key]} {
        fail "setting $key is missing"
        return ""
    }
    set value [dict get $settings $key]
    if {![regexp "^(?:$pattern)\$" $value]} {
        fail "setting $key = '$value' does not parse"
        return ""
    }
    return $value
}
set number {[0-9]+(?:\.[0-9]+)?}

set halo [lindex [setting MACRO_PLACE_HALO "$number $number"] 0]
need {$halo ne "" && $halo <= 10.0} "macro halos of $halo um, at most 10"
set low [setting MIN_ROUTING_LAYER {Metal[1-5]|TopMetal[12]}]
set high [setting MAX_ROUTING_LAYER {Metal[1-5]|TopMetal[12]}]
if {$level eq "trk_part"} {
    need {$low eq "Metal2" && $high eq "Metal5"} "partition routes Metal1 to Metal5 (signals $low to $high)"
    set share [setting PART_UTILIZATION $number]
} else {
    need {$low eq "Metal2" && $high eq "TopMetal1"} "top routes signals up to TopMetal1 ($low to $high)"
    set share [setting TOP_UTILIZATION $number]
    set channel_setting [setting TOP_CHANNEL $number]
    need {$channel_setting ne "" && $channel_setting <= 40.0} "channels between partitions of $channel_setting um, at most 40"
}
need {$share ne "" && $share >= 0.62 - 1e-6} "outline set at 62% utilization or denser ($share)"

# the placed design
if {[catch {read_db $::env(CHECK_ODB)} why]} {
    puts "FAIL $::env(CHECK_ODB) does not read: $why"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set die [$block getDieArea]
set core [$block getCoreArea]

set unplaced 0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
need {$unplaced == 0} "every instance placed ($unplaced not)"

# utilization over the free core: the core less macros with their halos and hard blockages
set keepout 0.0
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
        [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# area of the union, clipped to the core, on a 1 um raster of the boxes' edges
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
    lappend ys [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set keepout [expr {$keepout + [um [expr {$xb - $xa}]] * [um [expr {$yb - $ya}]]}]
                break
            }
        }
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout}]
set utilization [expr {$cell_area / $free}]
puts [format "INFO cells %d, %.0f um2 over a free core of %.0f um2: %.1f%%" [llength $cells] $cell_area $free [expr {100 * $utilization}]]
need {$utilization >= 0.55 && $utilization <= $share + 0.08} [format "placed utilization %.1f%% within 55%% and 8 points over the setting of %.0f%% (repair adds cells)" [expr {100 * $utilization}] [expr {100 * $share}]]

# keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst $cells {
    set cell [$inst getBBox]
    foreach inst_macro $macros {
        set box [$inst_macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo * $dbu + 1 && [$cell xMin] < [$box xMax] + $halo * $dbu - 1
            && [$cell yMax] > [$box yMin] - $halo * $dbu + 1 && [$cell yMin] < [$box yMax] + $halo * $dbu - 1} {
            incr intruders
        }
    }
}
need {$intruders == 0} "no cell within $halo um of a macro ($intruders found)"

# macros
proc masters_of {insts pattern} {
    lsearch -all -inline -glob [lmap inst $insts { list [[$inst getMaster] getName] $inst }] "$pattern *"
}
if {$level eq "trk_part"} {
    set memories [lmap item [masters_of $macros RM_IHPSG13_1P_512x64*] { lindex $item 1 }]
    need {[llength $memories] == 3} "three 512x64 memories ([llength $memories])"
    set xs {}
    foreach inst $memories {
        need {[$inst getOrient] eq "R90"} "[$inst getName] at R90, pins facing its channel ([$inst getOrient])"
        need {[[$inst getBBox] yMin] == [$core yMin]} "[$inst getName] on the south edge of the core"
        lappend xs [[$inst getBBox] xMin]
    }
    set xs [lsort -integer $xs]
    set gaps {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        lappend gaps [um [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]]
    }
    need {[llength $gaps] == 2 && [lindex $gaps 0] > 250.0 && [lindex $gaps 1] > 250.0} "memories side by side with a channel east of each ($gaps um apart)"
} else {
    set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap item [masters_of $macros trk_part] { lindex $item 1 }]]
    need {[llength $parts] == 4} "four partitions ([llength $parts])"
    need {[[lindex $parts 0] getName] eq "u_part0"} "u_part0 leftmost"
    for {set i 1} {$i < [llength $parts]} {incr i} {
        set left [[lindex $parts [expr {$i - 1}]] getBBox]
        set right [[lindex $parts $i] getBBox]
        set gap [um [expr {[$right xMin] - [$left xMax]}]]
        need {$gap >= 0 && $gap <= 40.0} "channel of $gap um between [[lindex $parts [expr {$i - 1}]] getName] and [[lindex $parts $i] getName]"
        need {[$right yMin] == [$left yMin]} "[[lindex $parts $i] getName] in the row"
    }
    foreach inst $parts {
        need {[$inst getOrient] eq "R0"} "[$inst getName] at R0"
    }
    set row_top [[[lindex $parts 0] getBBox] yMax]
    set memories [lmap item [masters_of $macros RM_IHPSG13_1P_*] { lindex $item 1 }]
    need {[llength $memories] == 4} "four memories at the top ([llength $memories])"
    # pins on the macro's south edge at R0 face the upright's logic: a band of rows 20 um deep
    # beyond the halo in front of the pin edge lies in the core, clear of every other macro's
    # halo and of hard blockages
    set depth [expr {20 * $dbu}]
    set reach [expr {$halo * $dbu}]
    foreach inst $memories {
        set box [$inst getBBox]
        need {[$box yMin] > $row_top} "[$inst getName] in the upright"
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        switch [$inst getOrient] {
            R0 { set band [list $x0 [expr {$y0 - $reach - $depth}] $x1 [expr {$y0 - $reach}]]; set side south }
            MX { set band [list $x0 [expr {$y1 + $reach}] $x1 [expr {$y1 + $reach + $depth}]]; set side north }
            R90 { set band [list [expr {$x1 + $reach}] $y0 [expr {$x1 + $reach + $depth}] $y1]; set side east }
            R270 { set band [list [expr {$x0 - $reach - $depth}] $y0 [expr {$x0 - $reach}] $y1]; set side west }
            default { set band ""; set side "" }
        }
        if {$band eq ""} {
            fail "[$inst getName] at [$inst getOrient], pins on no known edge"
            continue
        }
        lassign $band b0 b1 b2 b3
        set clear [expr {$b0 >= [$core xMin] && $b2 <= [$core xMax] && $b1 >= [$core yMin] && $b3 <= [$core yMax]}]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set o [$other getBBox]
            if {$b0 < [$o xMax] + $reach && $b2 > [$o xMin] - $reach && $b1 < [$o yMax] + $reach && $b3 > [$o yMin] - $reach} {
                set clear 0
            }
        }
        foreach blockage [$block getBlockages] {
            set o [$blockage getBBox]
            if {![$blockage isSoft] && $b0 < [$o xMax] && $b2 > [$o xMin] && $b1 < [$o yMax] && $b3 > [$o yMin]} {
                set clear 0
            }
        }
        need {$clear} "[$inst getName] at [$inst getOrient], pins facing $side onto free rows"
    }

    # the notch: a hard blockage and routing obstructions to the upper right corner
    set notch 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box yMin] > $row_top} {
            set notch $box
        }
    }
    need {$notch ne 0} "notch at the upper right closed to cells"
    if {$notch ne 0} {
        set closed {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin]} {
                lappend closed [[$box getTechLayer] getName]
            }
        }
        need {[llength $closed] >= 7} "notch closed to wires on every routing layer ([llength $closed])"
        set outline [expr {([um [$die dx]] * [um [$die dy]] - [um [$notch dx]] * [um [$notch dy]]) / 1e6}]
        puts [format "INFO L outline %.3f mm2 (target under 7)" $outline]
    }
}

# pins
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        return [$pin getBBox]
    }
    return ""
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name (none)"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set where $name [list $x $y]
    if {$level eq "trk_part"} {
        set ok [expr {[$box yMax] >= [$die yMax] - 1000}]
    } elseif {[regexp {^(smp_|clk$)} $name]} {
        set ok [expr {$notch ne 0 && abs([$box yMax] - [$notch yMin]) < 3000 && [$box xMin] >= [$notch xMin]}]
    } else {
        set ok [expr {[$box xMin] <= [$die xMin] + 1000 && [$box yMin] > $row_top}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
need {[llength $misplaced] == 0} "pins on their edges ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
lassign [dict get $where clk] clk_x clk_y
if {$level eq "trk_part"} {
    need {abs(($clk_x - [$die xMin]) - [$die dx] / 2) < 5 * $dbu} "clk in the middle of the north edge"
} else {
    set row_left [[[lindex $parts 0] getBBox] xMin]
    set row_right [[[lindex $parts end] getBBox] xMax]
    set third [expr {($row_right - $row_left) / 3}]
    need {$clk_x > $row_left + $third && $clk_x < $row_right - $third} "clk above the middle of the partition row"
}

# buses: the bits of each bus lie next to each other, in order
foreach bus {cmd_data res_data smp_data pred_data meas_data apb_paddr apb_pwdata apb_prdata scan_in scan_out} {
    set bits [lsort -integer [lmap name [dict keys $where] { if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} { set bit } else { continue } }]]
    if {![llength $bits]} {
        continue
    }
    set places [lmap bit $bits { lindex [dict get $where "$bus\[$bit\]"] [expr {$level eq "trk_part" || [string match smp* $bus] ? 0 : 1}] }]
    set sorted [expr {[lsort -integer $places] eq $places || [lsort -integer -decreasing $places] eq $places}]
    need {$sorted} "$bus pins in bit order"
}

# a flop's clock: the port its clock pin comes from (through buffers, inverters, clock gates
# and the clock muxes' functional input) and whether it is inverted on the way
proc clock_class {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {$port eq "pclk"} {
                return pclk
            }
            return [expr {$inverted ? "falling" : "rising"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return unknown
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob -- $master {
            sg13g2_inv* { set inverted [expr {!$inverted}]; set pin A }
            sg13g2_buf* { set pin A }
            sg13g2_slgcp* - sg13g2_lgcp* { set pin CLK }
            sg13g2_mux2* { set pin A0 }
            default { return unknown }
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return unknown
}
set rank {pclk 0 falling 1 rising 2 unknown 2}

# scan chains, traced from each scan_in port along SCD and Q
set chain_count [expr {$level eq "trk_part" ? 4 : 20}]
set flops 0
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && ![string match *slgcp* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set on_chains 0
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm scan_in\[$k\]]
    set out [$block findBTerm scan_out\[$k\]]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $k has no scan ports"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set seen {}
    set order_faults {}
    set previous_class ""
    set latch_between 0
    while {1} {
        # the next element's scan input, behind buffers, delay cells and inverter pairs that
        # repair added (an even number of inversions)
        set next ""
        set nets [list [list $net 0]]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets item]
            lassign $item here parity
            foreach iterm [$here getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$parity == 0 && ($pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])
                    || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]))} {
                    set next $iterm
                    break
                }
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [list [$output getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
                        }
                    }
                }
            }
        }
        if {$next eq "" || [dict exists $seen [[$next getInst] getName]]} {
            break
        }
        set inst [$next getInst]
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            regexp {scan_in\[([0-9])\]} [[$next getMTerm] getName] -> inner
            set net [[$inst findITerm scan_out\[$inner\]] getNet]
        } elseif {[string match sg13g2_dllrq* $master]} {
            incr lockups
            set latch_between 1
            set net [[$inst findITerm Q] getNet]
        } else {
            incr length
            set last $inst
            set class [clock_class $inst]
            if {$previous_class ne "" && [dict get $rank $class] < [dict get $rank $previous_class]} {
                lappend order_faults "[$inst getName] ($class after $previous_class)"
            }
            if {$previous_class eq "pclk" && $class ne "pclk" && !$latch_between} {
                lappend order_faults "[$inst getName] ($class after pclk without a lockup latch)"
            }
            set previous_class $class
            set latch_between 0
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    set reaches 0
    set nets [list [list $net 0]]
    while {$net ne "NULL" && [llength $nets]} {
        set nets [lassign $nets item]
        lassign $item here parity
        if {[$out getNet] eq $here && $parity == 0} {
            set reaches 1
            break
        }
        foreach iterm [$here getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
                    }
                }
            }
        }
    }
    if {!$reaches} {
        fail "chain $k does not reach scan_out\[$k\]"
        continue
    }
    incr on_chains $length
    need {[llength $order_faults] == 0} "chain $k in order: pclk flops, lockup latch, falling-edge, rising-edge[expr {[llength $order_faults] ? " ([lrange $order_faults 0 2])" : ""}]"
    # the last flop must not be a synchronizer's first stage, whose output feeds one D pin alone
    set q [$last findITerm Q]
    set loads [lsearch -all -inline -not [[$q getNet] getITerms] $q]
    set first_stage [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    if {$first_stage} {
        fail "chain $k ends on [$last getName], which feeds one D pin alone"
    }
}
need {$on_chains == $flops} "$chain_count chains hold every flop ($on_chains of $flops)"
puts "INFO $lockups lockup latches"

# scan_en reaches its loads through a buffer tree
set scan_en [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_en getITerms]]
need {$direct <= 16} "scan_en buffered at the port ($direct loads on the port's net)"

# supply layers: the partition's grid on Metal1 and TopMetal1, the top's on TopMetal2 as well
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
set layers [lsort [dict keys $layers]]
if {$level eq "trk_part"} {
    need {"TopMetal1" in $layers && "TopMetal2" ni $layers} "partition grid on $layers, TopMetal1 straps and no TopMetal2"
} else {
    need {"TopMetal2" in $layers} "top grid on $layers, with TopMetal2"
}

if {$failures} {
    puts "check_floorplan $level: $failures failed"
    exit 1
}
puts "check_floorplan $level: all passed"
