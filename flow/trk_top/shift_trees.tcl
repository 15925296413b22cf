# the pclk tree matched to the clk tree in shift
# scan_clk reaches the pclk and clk registers through two trees, and the pclk tree is held
# within 0.6 ns of every clk-tree register (Budgets chapter, section Clock insertion and
# skew). The clk tree is balanced to the partitions' internal insertion, so under scan_clk it
# reaches the top's registers about 2 ns after the pclk tree. Delay cells behind the pclk mux
# close the gap. The match is judged as the flat clock check judges it: late arrivals at every
# register of each tree, the partitions' registers through their own insertion from the routed
# partition.
source $::env(TRK_ROOT)/flow/clock_latency.tcl
namespace eval :: {
    source $::env(PART_CLOCK_VIEW)
}

set ::shift_clk_pins [register_clock_pins clk]
set ::shift_pclk_pins [register_clock_pins pclk]
set ::shift_part_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend ::shift_part_pins [get_pins [$inst getName]/clk]
    }
}

# earliest and latest register of each tree under scan_clk at a corner
proc shift_spans {scene} {
    global shift_clk_pins shift_pclk_pins shift_part_pins part_insertion
    set clk_late [lmap item $shift_clk_pins { late_latency [lindex $item 0] scan_clk [lindex $item 1] $scene }]
    foreach pin $shift_part_pins {
        set at_pin [late_latency $pin scan_clk r $scene]
        foreach insertion $part_insertion($scene) {
            lappend clk_late [expr {$at_pin + $insertion}]
        }
    }
    set pclk_late [lmap item $shift_pclk_pins { late_latency [lindex $item 0] scan_clk [lindex $item 1] $scene }]
    dict create clk [list [tcl::mathfunc::min {*}$clk_late] [tcl::mathfunc::max {*}$clk_late]] \
        pclk [list [tcl::mathfunc::min {*}$pclk_late] [tcl::mathfunc::max {*}$pclk_late]]
}

# largest gap between a pclk-tree and a clk-tree register
proc shift_gap {spans} {
    lassign [dict get $spans clk] clk_min clk_max
    lassign [dict get $spans pclk] pclk_min pclk_max
    expr {max($clk_max - $pclk_min, $pclk_max - $clk_min)}
}

# delay that centres the pclk tree on the clk tree
proc shift_lag {spans} {
    lassign [dict get $spans clk] clk_min clk_max
    lassign [dict get $spans pclk] pclk_min pclk_max
    expr {($clk_min + $clk_max - $pclk_min - $pclk_max) / 2.0}
}

proc report_shift {stage spans} {
    lassign [dict get $spans clk] clk_min clk_max
    lassign [dict get $spans pclk] pclk_min pclk_max
    utl::info FLW 964 [format "%s: scan_clk at clk-tree registers %.3f to %.3f ns, pclk-tree registers %.3f to %.3f ns, gap %.3f ns, %d delay cells" \
        $stage $clk_min $clk_max $pclk_min $pclk_max [shift_gap $spans] [llength [pclk_delay_cells]]]
}

# delay cells of the pclk root, from the mux outwards
proc pclk_mux {} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 938 "no clock mux behind pclk"
}
proc pclk_delay_cells {} {
    set cells {}
    set net [[[pclk_mux] findITerm X] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match pclk_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $cells
        }
        lappend cells $next
        set net [[$next findITerm X] getNet]
    }
}

# nets of the pclk root and its delay cells
proc pclk_root_nets {} {
    set nets [dict create]
    set root [[[pclk_mux] findITerm X] getNet]
    dict set nets [$root getName] $root
    foreach inst [pclk_delay_cells] {
        set net [[$inst findITerm X] getNet]
        dict set nets [$net getName] $net
    }
    return $nets
}

# a delay cell added next to the mux
proc add_pclk_delay {cell} {
    set root [[[pclk_mux] findITerm X] getNet]
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name pclk_delay -net_name pclk_delay
}

# the delay cells are kept from repair once matched, and freed only to be matched again
proc keep_pclk_delays {keep} {
    set cells [lmap inst [pclk_delay_cells] { get_cells [$inst getName] }]
    if {![llength $cells]} {
        return
    }
    if {$keep} {
        set_dont_touch $cells
    } else {
        unset_dont_touch $cells
    }
}
