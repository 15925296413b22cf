# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)

# registers of each tree
proc tree_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        utl::error FLW 936 "no register of the $clock tree found"
    }
    return $pins
}
set clk_pins [tree_clock_pins clk]
set pclk_pins [tree_clock_pins pclk]

# mean arrival of scan_clk at a set of registers, midway between early and late
proc scan_clock_mean {pins scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 4 $pin
        set text [sta::redirect_string_end]
        if {[regexp {\(scan_clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count < [llength $pins]} {
        utl::error FLW 937 "scan_clk reaches [expr {[llength $pins] - $count}] of [llength $pins] registers without a rising arrival"
    }
    return [expr {$total / $count}]
}

# gap of the pclk tree behind the clk tree at every corner, and the larger one
proc scan_clock_gaps {clk_means pclk_pins} {
    set gaps {}
    foreach scene $::env(CORNERS) {
        dict set gaps $scene [expr {[dict get $clk_means $scene] - [scan_clock_mean $pclk_pins $scene]}]
    }
    return $gaps
}
proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]
}

# scan_clk to both muxes
# scan_clk reaches the clk mux beside the clk port over a long wire that placement buffered
# as data, because the clock is declared only once the trees are built. Buffered as a clock
# net, its delay follows the trees' delays across corners more closely.
repair_clock_nets
estimate_parasitics -placement

# pclk tree matched to the clk tree in shift
# the clk tree is balanced to the partitions' internal insertion, so under scan_clk it reaches
# the top's registers about 2 ns after the pclk tree. Delay cells go one at a time into the
# pclk root net behind its kept mux, for as long as they bring the two means closer at every
# corner.
set block [ord::get_db_block]
set root ""
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set root [[$inst findITerm X] getNet]
    }
}
if {$root eq ""} {
    utl::error FLW 938 "no clock mux behind pclk"
}
set clk_means {}
foreach scene $::env(CORNERS) {
    dict set clk_means $scene [scan_clock_mean $clk_pins $scene]
}
set gaps [scan_clock_gaps $clk_means $pclk_pins]
set step {}
set delay_cells {}
while {[llength $delay_cells] < 40 && [worst_gap $gaps] > 0.1} {
    if {[dict size $step]} {
        set next [dict map {scene gap} $gaps {expr {$gap - [dict get $step $scene]}}]
        if {[worst_gap $next] >= [worst_gap $gaps]} {
            break
        }
    }
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    lappend delay_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -buffer_name pclk_delay -net_name pclk_delay]
    estimate_parasitics -placement
    set before $gaps
    set gaps [scan_clock_gaps $clk_means $pclk_pins]
    set step [dict map {scene gap} $gaps {expr {[dict get $before $scene] - $gap}}]
}
if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
}
foreach scene $::env(CORNERS) {
    set clk_mean [dict get $clk_means $scene]
    utl::info FLW 939 [format "scan_clk at %s: clk registers %.3f ns, pclk registers %.3f ns, after %d delay cells" \
        $scene $clk_mean [expr {$clk_mean - [dict get $gaps $scene]}] [llength $delay_cells]]
}
if {[worst_gap $gaps] > 0.6} {
    utl::error FLW 940 [format "pclk tree %.3f ns from the clk tree under scan_clk, more than 0.6 ns" [worst_gap $gaps]]
}

repair_timing_helper
detailed_placement
