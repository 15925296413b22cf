set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_w 0.48
set row_h 3.78

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc um {value} {
    expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# cell area with flip-flops at the size of their scan twins, and the partitions and memories
set cell_area 0.0
set partitions {}
set buffers {}
set tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getName] {
        trk_part {
            lappend partitions [$inst getName]
        }
        RM_IHPSG13_1P_512x64* {
            lappend buffers [$inst getName]
        }
        RM_IHPSG13_1P_256x32* {
            lappend tables [$inst getName]
        }
        default {
            if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> kind]} {
                set master [$db findMaster sg13g2_s$kind]
            }
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
}
set partitions [lsort $partitions]
set buffers [lsort $buffers]
if {[llength $partitions] != 4 || [llength $buffers] != 3 || [llength $tables] != 1} {
    utl::error FLW 931 "expected 4 partitions, 3 512x64 and one 256x32 memory"
}
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_w [expr {[$part_master getWidth] / double($dbu)}]
set part_h [expr {[$part_master getHeight] / double($dbu)}]
set buffer_master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_long [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_short [expr {[$buffer_master getHeight] / double($dbu)}]
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set table_long [expr {[$table_master getWidth] / double($dbu)}]
set table_short [expr {[$table_master getHeight] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# bottom leg, with a margin for the TopMetal2 supply bus under the partitions' south ends,
# the partitions with channels between them, and the spine strip
set channel [snap_up $::env(TOP_CHANNEL) $site_w]
set spine_h [snap_up $::env(TOP_SPINE_HEIGHT) $row_h]
set margin_x [expr {10 * $site_w}]
set margin_y [expr {2 * $row_h}]
set leg_w [expr {4 * $part_w + 3 * $channel}]
set spine_y [snap_up [expr {$margin_y + $part_h + $halo}] $row_h]

# upright, west to east: a west channel with the pins, the prediction buffer's memories
# standing on their short sides, the first pins west into that channel and the next two facing
# each other across the memory channel, then the projection column and the line-of-sight
# table on the notch's edge, pins west into that column. Every channel runs the upright's
# full height, so wires between its logic cross no memory on Metal2 and Metal4, and a lower
# region under the memories joins the channels and the spine.
set west_w [snap_up $::env(TOP_WEST_CHANNEL) $site_w]
set between_w [snap_up $::env(TOP_MEMORY_CHANNEL) $site_w]
set column_w [snap_up $::env(TOP_PROJECTION_COLUMN) $site_w]
set lower_least $::env(TOP_LOWER_REGION)
set upright_w [snap_up [expr {$west_w + 3 * $buffer_short + $table_short + 7 * $halo + $between_w + $column_w}] $site_w]
set upright_keepout [expr {3 * ($buffer_short + 2 * $halo) * ($buffer_long + $halo)
    + ($table_short + $halo) * ($table_long + $halo)}]
set spine_area [expr {$leg_w * $spine_h}]
set free_area [expr {$cell_area / $::env(TOP_UTILIZATION)}]
set upright_h [expr {($free_area - $spine_area + $upright_keepout) / $upright_w}]
set least_h [expr {$buffer_long + $halo + $lower_least}]
if {$upright_h < $least_h} {
    utl::warn FLW 932 [format "upright of %.0f um raised to %.0f um to hold its memories and west pins" $upright_h $least_h]
    set upright_h $least_h
}
set upright_h [snap_up $upright_h $row_h]
set core_w [snap_up $leg_w $site_w]
set core_top [expr {$spine_y + $spine_h + $upright_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_top + $margin_y}]
set notch_x [expr {$margin_x + $upright_w}]
set notch_y [expr {$spine_y + $spine_h}]
set outline [expr {($die_w * $die_h - ($die_w - $notch_x) * ($die_h - $notch_y)) / 1e6}]
utl::info FLW 933 [format "top: cells %.0f um2, leg %.1f x %.1f um, upright %.1f x %.1f um, die %.1f x %.1f um, L outline %.3f mm2" \
    $cell_area $die_w $notch_y $upright_w [expr {$die_h - $notch_y}] $die_w $die_h $outline]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] $core_top]
source $::env(MAKE_TRACKS)

# notch for the ADC/AGC, closed to cells and wires
set notch [list [um $notch_x] [um $notch_y] [um $die_w] [um $die_h]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# the leg's top row under the notch takes no cells, because its upper rail lies on the notch's
# edge where the grid's straps stop short of the obstruction. It would be fed only along the
# rail from the upright.
odb::dbBlockage_create $block [um $notch_x] [um [expr {$notch_y - $row_h}]] [um $die_w] [um $notch_y]

# the partition row takes no cells, and its channels carry supply risers only
odb::dbBlockage_create $block [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_w}]] [um $spine_y]

# partitions, u_part0 at the left
set x $margin_x
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $margin_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $part_w + $channel}]
}

# memories of the upright
lassign $buffers first second third
set top_edge $core_top
set memory_y [expr {$top_edge - $buffer_long}]
set first_x [expr {$margin_x + $west_w + $halo}]
set second_x [expr {$first_x + $buffer_short + $halo}]
set third_x [expr {$second_x + $buffer_short + 2 * $halo + $between_w}]
set table_x [expr {$margin_x + $upright_w - $table_short}]
place_macro -macro_name $first -location [list $first_x $memory_y] -orientation R270 -exact
place_macro -macro_name $second -location [list $second_x $memory_y] -orientation R90 -exact
place_macro -macro_name $third -location [list $third_x $memory_y] -orientation R270 -exact
place_macro -macro_name [lindex $tables 0] -location [list $table_x [expr {$top_edge - $table_long}]] -orientation R270 -exact
foreach name [concat $buffers $tables] {
    [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 935 [format "upright: west channel to %.2f um, memory channel %.2f to %.2f um, projection column %.2f to %.2f um, lower region to %.2f um" \
    [expr {$first_x - $halo}] [expr {$second_x + $buffer_short + $halo}] [expr {$third_x - $halo}] \
    [expr {$third_x + $buffer_short + $halo}] [expr {$table_x - $halo}] [expr {$memory_y - $halo}]]

# pins
# sample bus and clk on the notch's lower edge above the middle of the partition row
set pin_pitch 3.84
set group_gap 11.52
proc place_row {groups x y dx dy layer} {
    foreach group $groups {
        set names {}
        foreach pattern $group {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        foreach name [lsort -dictionary -unique $names] {
            place_pin -pin_name $name -layer $layer -location [list $x $y]
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
        }
        set x [expr {$x + 3 * $dx}]
        set y [expr {$y + 3 * $dy}]
    }
}

# the pins lie just below the edge, clear of the notch's routing obstructions
set middle [snap_up [expr {$margin_x + $leg_w / 2.0}] $site_w]
set pin_y [expr {$notch_y - 2.0}]
place_pin -pin_name clk -layer Metal4 -location [list $middle $pin_y]
place_row {{smp_valid} smp_data*} [expr {$middle + $group_gap}] $pin_y $pin_pitch 0 Metal4

# the notch pins are reached on Metal4 from below. A via dropped onto a pin from Metal5 puts
# its landing above the pin's top, where the abstract's obstruction then closes the pin from
# the notch, so Metal3 and Metal5 are closed over the pins up to the notch's edge.
set notch_pins [get_ports {clk smp_valid smp_data*}]
set pin_xs [lmap port $notch_pins { set box [[$block findBTerm [get_full_name $port]] getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]
set pin_left [expr {[tcl::mathfunc::min {*}$pin_xs] - [um $pin_pitch]}]
set pin_right [expr {[tcl::mathfunc::max {*}$pin_xs] + [um $pin_pitch]}]
foreach name {Metal3 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        $pin_left [um [expr {$pin_y - 1.0}]] $pin_right [um $notch_y]
}

# the rest on the upright's west edge, from the top down: prediction, measurement, APB with
# pclk, then resets, test controls and scan
set west_groups {pred_data* {pred_last pred_valid pred_ready} meas_data* {meas_last meas_valid meas_ready}
    {apb_psel apb_penable apb_pwrite} apb_paddr* apb_pwdata* apb_prdata* {apb_pready apb_pslverr} pclk
    {prst_n rst_n} {test_mode scan_en scan_clk} scan_in* scan_out*}
set count 0
foreach group $west_groups {
    incr count [expr {[llength [get_ports $group]] + 3}]
}
set west_pitch [expr {floor(($die_h - $notch_y - 2 * $group_gap) / $count / 0.42) * 0.42}]
if {$west_pitch < 0.84} {
    utl::error FLW 934 "west-edge pins do not fit the upright"
}
place_row $west_groups 0 [expr {$die_h - $group_gap}] 0 -$west_pitch Metal3
