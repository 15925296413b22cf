set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_w 0.48
set row_h 3.78

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# standard-cell area, with every flip-flop at the size of its scan twin, and memories
set cell_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories [$inst getName]
        continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> kind]} {
        set master [[ord::get_db] findMaster sg13g2_s$kind]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set memories [lsort $memories]
if {[llength $memories] != 3} {
    utl::error FLW 901 "expected three memories in the partition, found [llength $memories]"
}
set master [[$block findInst [lindex $memories 0]] getMaster]
# turned by R90, with the long edge upright and the pins facing east
set mem_w [expr {[$master getHeight] / double($dbu)}]
set mem_h [expr {[$master getWidth] / double($dbu)}]

# pins on the north edge, grouped by bus, clk in the middle
set pin_pitch 3.84
set group_gap 11.52
set west_groups {scan_in* {cmd_ready cmd_valid} cmd_data* {part_id* rst_n test_mode scan_en} {smp_mark smp_valid} smp_data*}
set east_groups {{res_ready res_valid res_last} res_data* scan_out*}

proc ports_in_order {pattern} {
    set names {}
    foreach pattern_word $pattern {
        foreach port [get_ports $pattern_word] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

# half of the north edge that the wider side of the pins takes from clk
proc pins_span {groups pitch gap} {
    set span $gap
    foreach group $groups {
        set span [expr {$span + [llength [ports_in_order $group]] * $pitch + $gap}]
    }
    return $span
}
set pins_w [expr {2 * max([pins_span $west_groups $pin_pitch $group_gap], [pins_span $east_groups $pin_pitch $group_gap])}]

# each memory's pins face a channel of standard cells to its east, which holds its wrapper
# registers and carries its signals north. The core keeps PART_ASPECT (height over width)
# unless the memories and channels of at least PART_MIN_CHANNEL, or the north-edge pins,
# need it wider.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set keepout [expr {(3 * $mem_w + 5 * $halo) * ($mem_h + $halo)}]
set free_area [expr {$cell_area / $::env(PART_UTILIZATION)}]
set least_w [expr {max(3 * $mem_w + 5 * $halo + 3 * $::env(PART_MIN_CHANNEL), $pins_w - 20 * $site_w)}]
set core_w [snap_up [expr {max($least_w, sqrt(($free_area + $keepout) / $::env(PART_ASPECT)))}] $site_w]
set channel [expr {($core_w - 3 * $mem_w - 5 * $halo) / 3.0}]

# core height: standard cells at the target utilization over the core less memories and halos
set core_h [snap_up [expr {($free_area + $keepout) / $core_w}] $row_h]
set margin_x [expr {10 * $site_w}]
set margin_y $row_h
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
utl::info FLW 903 [format "partition: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, channels %.1f um" \
    $cell_area $core_w $core_h $die_w $die_h $channel]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(MAKE_TRACKS)

# memories, west to east in name order
# turned by R90, each signal pin is a 0.26 um Metal2 square at the east edge, which the router
# reaches only along a Metal2 track through it. The east edge is set 0.13 um past a track of
# the 0.48 um grid so that every pin has a track at its middle.
set x $margin_x
foreach name $memories {
    set inst [$block findInst $name]
    set east [expr {(floor(($x + $mem_w) / $site_w) + 1) * $site_w + 0.13}]
    place_macro -macro_name $name -location [list [expr {$east - $mem_w}] $margin_y] -orientation R90 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $mem_w + 2 * $halo + $channel}]
}

# pins on the north edge, clk in the middle
set middle [expr {$die_w / 2.0}]
set top_y $die_h

place_pin -pin_name clk -layer Metal4 -location [list [snap_up $middle $site_w] $top_y] -force_to_die_boundary
set x [expr {$middle - $group_gap}]
foreach group [lreverse $west_groups] {
    foreach name [lreverse [ports_in_order $group]] {
        place_pin -pin_name $name -layer Metal4 -location [list [snap_up $x $site_w] $top_y] -force_to_die_boundary
        set x [expr {$x - $pin_pitch}]
    }
    set x [expr {$x - $group_gap}]
}
set west_end $x
set x [expr {$middle + $group_gap}]
foreach group $east_groups {
    foreach name [ports_in_order $group] {
        place_pin -pin_name $name -layer Metal4 -location [list [snap_up $x $site_w] $top_y] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x + $group_gap}]
}
if {$x > $die_w || $west_end < 0} {
    utl::error FLW 904 "north-edge pins do not fit the partition width"
}
