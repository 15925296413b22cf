# run in the layout tool, the partition first, since the whole outline needs its figures:
#   UTIL_LEVEL=trk_part UTIL_ODB=... UTIL_CONFIG=flow/trk_part/config.mk UTIL_FIGURES=FILE TOOL -exit this
#   UTIL_LEVEL=trk_top UTIL_ODB=... UTIL_CONFIG=flow/trk_top/config.mk UTIL_PART_FIGURES=FILE TOOL -exit this
set plan 0.62
# the chip floorplan's limit on the L as laid out; a case may lower it to see the check fail
set outline_limit 7.0e6
if {[info exists ::env(UTIL_OUTLINE_LIMIT_UM2)]} {
    set outline_limit $::env(UTIL_OUTLINE_LIMIT_UM2)
}

foreach name {UTIL_LEVEL UTIL_ODB UTIL_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "utilization: FAIL $name is not set"
        exit 1
    }
}
set level $::env(UTIL_LEVEL)
set verdict "utilization $level"
proc stop {text} {
    global verdict
    puts "$verdict: FAIL $text"
    exit 1
}
if {$level ni {trk_part trk_top}} {
    stop "unknown level"
}
if {$level eq "trk_top" && (![info exists ::env(UTIL_PART_FIGURES)] || $::env(UTIL_PART_FIGURES) eq "")} {
    stop "UTIL_PART_FIGURES is not set"
}
if {$level eq "trk_part" && (![info exists ::env(UTIL_FIGURES)] || $::env(UTIL_FIGURES) eq "")} {
    stop "UTIL_FIGURES is not set"
}

# macro halos from the flow settings, where the level's own config.mk comes last
set halo ""
foreach file [list [file dirname $::env(UTIL_CONFIG)]/../common.mk $::env(UTIL_CONFIG)] {
    if {[catch {open $file} in]} {
        stop "cannot read $file"
    }
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(?:export\s+)?MACRO_PLACE_HALO\s*[:?]?=\s*(.*?)\s*$} $line -> value]} {
            if {![regexp {^([0-9.]+)\s+([0-9.]+)$} $value -> halo_x halo_y]} {
                stop "MACRO_PLACE_HALO = '$value' in $file does not parse"
            }
            set halo [list $halo_x $halo_y]
        }
    }
    close $in
}
if {$halo eq ""} {
    stop "MACRO_PLACE_HALO is set in neither [file tail $::env(UTIL_CONFIG)] nor common.mk"
}

if {![file readable $::env(UTIL_ODB)]} {
    stop "cannot read $::env(UTIL_ODB)"
}
if {[catch {read_db $::env(UTIL_ODB)} why]} {
    stop "$::env(UTIL_ODB) does not read: $why"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
    global dbu
    expr {[$box dx] / double($dbu) * [$box dy] / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# standard cells without fill, decap, tap and antenna cells, and macros with their halos
set cell_area 0.0
set boxes {}
set hx [expr {round([lindex $halo 0] * $dbu)}]
set hy [expr {round([lindex $halo 1] * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {$cell_area == 0.0} {
    stop "no standard cells in $::env(UTIL_ODB)"
}

# hard blockages close the notch and the top's partition row to cells, so they are kept out
# of the free core too
set notch ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
        set notch $box
    }
}
if {$level eq "trk_top" && $notch eq ""} {
    stop "no hard blockage at the upper right corner of the die, so the notch is not known"
}

# union of the keep-outs within the core, on the grid of their edges
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
    lappend ys [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set keepout [expr {$keepout + ($xb - $xa) / double($dbu) * ($yb - $ya) / double($dbu)}]
                break
            }
        }
    }
}

# outline at the 62% target, with macros, halos, channels and margins as they are and only
# the free core grown or shrunk
set core_area [area $core]
set free [expr {$core_area - $keepout}]
set die_area [area $die]
set outline $die_area
if {$notch ne ""} {
    set notch_area [expr {(min([$notch xMax], [$die xMax]) - [$notch xMin]) / double($dbu) * (min([$notch yMax], [$die yMax]) - [$notch yMin]) / double($dbu)}]
    set outline [expr {$die_area - $notch_area}]
}
set planned [expr {$outline + $cell_area / $plan - $free}]
set figures [dict create level $level block [$block getName] odb [file normalize $::env(UTIL_ODB)] \
    odb_mtime [file mtime $::env(UTIL_ODB)] cell_area $cell_area core_area $core_area keepout $keepout \
    free $free die_area $die_area outline $outline planned $planned]

proc row {name values} {
    dict with values {
        puts [format "%-22s %12.0f %12.0f %12.0f %12.0f %7.2f %7.0f %12.0f %12.0f %12.0f" $name \
            $cell_area $core_area $keepout $free [expr {100.0 * $cell_area / $free}] [expr {100.0 * $::plan}] \
            $die_area $outline $planned]
    }
}
proc header {} {
    puts [format "%-22s %12s %12s %12s %12s %7s %7s %12s %12s %12s" level "cells um2" "core um2" "keep-out um2" \
        "free um2" "util %" "plan %" "die um2" "outline um2" "at plan um2"]
}

if {$level eq "trk_part"} {
    if {[catch {
        set out [open $::env(UTIL_FIGURES) w]
        puts $out $figures
        close $out
    } why]} {
        stop "cannot write $::env(UTIL_FIGURES): $why"
    }
    puts ""
    header
    row $level $figures
    puts ""
    puts [format "%s: measured, %.2f%% of a free core of %.0f um2, die %.0f um2, %.0f um2 at %.0f%%; the outline is judged with trk_top" \
        $verdict [expr {100.0 * $cell_area / $free}] $free $die_area $planned [expr {100.0 * $plan}]]
    exit 0
}

# the partition's figures, from its own run on the database that it names
set file $::env(UTIL_PART_FIGURES)
if {[catch {
    set in [open $file]
    set part [string trim [read $in]]
    close $in
} why]} {
    stop "cannot read the partition's figures: $why"
}
foreach key {level block odb odb_mtime cell_area core_area keepout free die_area outline planned} {
    if {[catch {dict get $part $key} value]} {
        stop "$file has no $key"
    }
    if {$key ni {level block odb} && ![string is double -strict $value]} {
        stop "$key = '$value' in $file is not a number"
    }
}
if {![file exists [dict get $part odb]] || [file mtime [dict get $part odb]] != [dict get $part odb_mtime]} {
    stop "$file was measured on [dict get $part odb], which has changed since"
}
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $part block]} {
        set master [$inst getMaster]
        incr copies
    }
}
if {$copies == 0} {
    stop "no instance of [dict get $part block] in the top"
}
set view_area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
if {abs($view_area - [dict get $part die_area]) > 1.0} {
    stop [format "the top places %s at %.0f um2, and its database has a die of %.0f um2" [dict get $part block] $view_area [dict get $part die_area]]
}

# each partition that shrinks or grows to the target takes the top's outline with it
set whole $outline
set whole_planned [expr {$planned + $copies * ([dict get $part planned] - [dict get $part die_area])}]

puts ""
header
row trk_part $part
row $level $figures
puts [format "%-22s %12s %12s %12s %12s %7s %7s %12s %12.0f %12.0f" "whole (L, $copies partitions)" "" "" "" "" "" "" "" $whole $whole_planned]
puts ""
puts [format "INFO die %.1f x %.1f um, notch %.1f x %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {([$die xMax] - [$notch xMin]) / double($dbu)}] [expr {([$die yMax] - [$notch yMin]) / double($dbu)}]]

set text [format "outline %.3f mm2 as laid out (under %.1f), %.3f mm2 at %.0f%% utilization; partition %.2f%%, top %.2f%% of the free core" \
    [expr {$whole / 1e6}] [expr {$outline_limit / 1e6}] [expr {$whole_planned / 1e6}] [expr {100.0 * $plan}] \
    [expr {100.0 * [dict get $part cell_area] / [dict get $part free]}] [expr {100.0 * $cell_area / $free}]]
# the L as laid out is held to the limit; at the plan's utilization it is the freeze estimate
if {$whole >= $outline_limit} {
    puts "$verdict: FAIL $text"
    exit 1
}
puts "$verdict: PASS $text"
