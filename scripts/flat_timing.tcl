set check flat_timing
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set min_slack [limit FLAT_MIN_SLACK 0.0]
set path_count [limit FLAT_PATHS 5]

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

set rows {}
set borrows {}
set endpoints {}
set failures {}
set modes [setting FLAT_MODES {func shift}]
foreach mode $modes {
    load_mode $mode
    foreach side {max min} check_name {setup hold} {
        set worst [sta::worst_slack_cmd $side]
        if {abs($worst) > 1e-3} {
            refuse "$mode $check_name: no constrained path was timed"
        }
        set tns [sta::total_negative_slack_cmd $side]
        set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max [expr {$min_slack - 1e-6}]]
        set worst_ends [lrange [find_timing_paths -path_delay $side -group_path_count $path_count \
            -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
        if {![llength $worst_ends]} {
            refuse "$mode $check_name: no path found for the endpoint list"
        }
        set first [get_full_name [get_property [lindex $worst_ends 0] endpoint]]
        lappend rows [list $mode $check_name [ns $worst] [ns $tns] [llength $failing] $first]
        foreach end $worst_ends {
            lappend endpoints [list $mode $check_name [format %.3f [get_property $end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {[sta::time_sta_ui $worst] < $min_slack} {
            lappend failures "$mode $check_name [ns $worst] ns below $min_slack"
        }
        report_checks -path_delay $side -group_path_count 1 -format full_clock -digits 3 \
            > $out/timing_${corner}_${mode}_$check_name.rpt
    }

    # latches borrow time, so their inputs read 0.000 and hide how near the flip-flops are.
    # Setup at flip-flops and ports comes first, then the latches' largest borrow, read as the
    # worst latch slack once no borrowing is allowed.
    set latch_pins [all_registers -level_sensitive -data_pins]
    set edge_paths [find_timing_paths -path_delay max -to [concat [all_registers -edge_triggered -data_pins] [all_outputs]] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $edge_paths] || ![llength $latch_pins]} {
        refuse "$mode: no flip-flop or no latch input was found"
    }
    set edge_path [lindex $edge_paths 0]
    set_max_time_borrow 0.0 [all_registers -level_sensitive]
    set latch_paths [find_timing_paths -path_delay max -to $latch_pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set borrow [expr {max(0.0, -[get_property [lindex $latch_paths 0] slack])}]
    lappend borrows [format "%-6s flip-flops %7.3f ns at %s; largest latch borrow %.3f ns at %s" $mode \
        [get_property $edge_path slack] [get_full_name [get_property $edge_path endpoint]] \
        $borrow [get_full_name [get_property [lindex $latch_paths 0] endpoint]]]
}

if {![llength $rows]} {
    refuse "no mode was timed (FLAT_MODES '$modes')"
}

# table
say
say "flat timing at the $corner corner ($cell_corner), limit: slack at least $min_slack ns"
say "  top:       $top_netlist, $top_spef"
say "  partition: $part_netlist, $part_spef ([join $parts {, }])"
say
say [format "%-6s %-6s %10s %10s %8s  %s" mode check "worst ns" "TNS ns" failing "worst endpoint"]
foreach row $rows {
    say [format "%-6s %-6s %10s %10s %8d  %s" {*}$row]
}
say
if {$corner eq "slow"} {
    say "setup at flip-flops and outputs, and the latches' largest time borrow:"
    foreach line $borrows {
        say "  $line"
    }
    say
}
say [format "%-6s %-6s %10s  %s" mode check "slack ns" "startpoint -> endpoint"]
foreach row $endpoints {
    lassign $row mode check_name slack start end
    say [format "%-6s %-6s %10s  %s -> %s" $mode $check_name $slack $start $end]
}
say

set figures [join [lmap row $rows { format "%s %s %s ns (TNS %s)" {*}[lrange $row 0 3] }] ", "]
if {[llength $failures]} {
    say "flat_timing: FAIL $corner: $figures ([join $failures {; }])"
    exit 1
}
say "flat_timing: PASS $corner: $figures"
