# run in the layout tool: HOLD_LEVEL=trk_part HOLD_ODB=... HOLD_LOGS=... TOOL -exit this
# the hold repair names every buffer it inserts hold<N>. HOLD_LOGS is the level's folder of
# flow logs, whose repair messages must count as many hold buffers as the database holds.
set limit_pct 2.0

foreach name {HOLD_LEVEL HOLD_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold-area: FAIL $name is not set"
        exit 1
    }
}
set level $::env(HOLD_LEVEL)
set verdict "hold-area $level"
if {![file readable $::env(HOLD_ODB)]} {
    puts "$verdict: FAIL cannot read $::env(HOLD_ODB)"
    exit 1
}
if {[catch {read_db $::env(HOLD_ODB)} why]} {
    puts "$verdict: FAIL $::env(HOLD_ODB) does not read: $why"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells: no fill, decap, tap or antenna cells, and no macros
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}
if {$cell_count == 0} {
    puts "$verdict: FAIL no standard cells in $::env(HOLD_ODB)"
    exit 1
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]

# hold buffers reported by the repair in the flow logs
set logged ""
if {[info exists ::env(HOLD_LOGS)] && $::env(HOLD_LOGS) ne ""} {
    set logs [lsort [glob -nocomplain -directory $::env(HOLD_LOGS) *.log]]
    if {![llength $logs]} {
        puts "$verdict: FAIL no flow logs in $::env(HOLD_LOGS)"
        exit 1
    }
    set logged 0
    foreach log $logs {
        set in [open $log]
        foreach line [split [read $in] \n] {
            if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
                incr logged $count
                puts [format "INFO %s: %d hold buffers inserted" [file tail $log] $count]
            }
            # remove_buffers takes every buffer out, hold buffers of an earlier repair included.
            # The setup repair's own removals (RSZ-0059) take only buffers on the paths that it
            # mends, so they leave the count as it is, and a hold buffer that they took would show
            # as a mismatch below.
            if {[regexp {RSZ-0026\] Removed ([0-9]+) buffers} $line -> removed] && $logged > 0} {
                puts [format "INFO %s: buffers removed, %d earlier hold buffers no longer counted" [file tail $log] $logged]
                set logged 0
            }
        }
        close $in
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts ""
puts [format "%-10s %9s %14s %9s %14s %9s %8s" level cells "cell area um2" "hold" "hold area um2" "share %" "limit %"]
puts [format "%-10s %9d %14.1f %9d %14.1f %9.3f %8.1f" $level $cell_count $cell_area $hold_count $hold_area $share $limit_pct]
puts ""
dict for {master count} [lsort -stride 2 $hold_masters] {
    puts [format "  %-24s %6d" $master $count]
}
puts ""

set figures [format "%d hold buffers, %.1f of %.1f um2, %.3f%% (under %.1f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$logged ne "" && $logged != $hold_count} {
    puts "$verdict: FAIL the flow logs report $logged hold buffers and the database holds $hold_count named hold<N>; $figures"
    exit 1
}
if {$logged eq ""} {
    puts "INFO no flow logs given, so the count is not compared with the repair's"
}
if {$share >= $limit_pct} {
    puts "$verdict: FAIL $figures"
    exit 1
}
puts "$verdict: PASS $figures"
