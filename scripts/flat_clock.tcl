set check flat_clock
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set insertion_limit [limit FLAT_INSERTION_LIMIT 5.1]
set skew_limit [limit FLAT_SKEW_LIMIT 0.8]
set part_insertion_limit [limit FLAT_PART_INSERTION_LIMIT 2.2]
set part_skew_limit [limit FLAT_PART_SKEW_LIMIT 0.3]
set port_limit [limit FLAT_PORT_LIMIT 0.25]
set shift_limit [limit FLAT_SHIFT_LIMIT 0.6]
set port_exclude [setting FLAT_PORT_EXCLUDE {clk pclk scan_clk test_mode scan_en rst_n prst_n scan_in* scan_out*}]

set failures {}
proc judge {name value limit} {
    global failures
    if {$value > $limit} {
        lappend failures "$name [format %.3f $value] ns over $limit"
        return FAIL
    }
    return pass
}

# active transition at a register's clock pin, from its library arcs
set transitions {}
proc active_transition {pin} {
    global transitions
    set cell [get_property [get_property $pin instance] liberty_cell]
    set name [get_property $cell name]
    if {![dict exists $transitions $name]} {
        sta::redirect_string_begin
        report_lib_cell $cell
        set text [sta::redirect_string_end]
        set found ""
        set armed 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(Reg Clk to Q|Latch En to Q)\s*$} $line]} {
                set armed 1
            } elseif {$armed && [regexp {^\s*([\^v]) -> [\^v]\s*$} $line -> edge]} {
                set found [expr {$edge eq "^" ? "r" : "f"}]
                break
            }
        }
        if {$found eq ""} {
            refuse "no clock-to-output arc found for $name"
        }
        dict set transitions $name $found
    }
    return [dict get $transitions $name]
}

# latency of a transition at a pin, early and late, from the clock edge that launches it
# the falling edge is taken at half the period because every clock of the top's SDC has the
# default waveform
proc latency {pin clock transition} {
    set period [get_property [get_clocks $clock] period]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set early {}
    set late {}
    set edges {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> name edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set pair [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
        if {[lindex $pair 0] eq "---"} {
            continue
        }
        set offset [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
        lappend early [expr {[lindex $pair 0] - $offset}]
        lappend late [expr {[lindex $pair 1] - $offset}]
        lappend edges $edge
    }
    if {![llength $late]} {
        refuse "no arrival of $clock at [get_full_name $pin] ($transition)"
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [lindex $edges 0]
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins of a clock: {name {early late edge}}, with the memories apart
proc clock_sinks {clock} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_property $pin instance]
        if {[get_property [get_property $instance liberty_cell] is_clock_gate]} {
            continue
        }
        set name [get_full_name $pin]
        set times [latency $pin $clock [active_transition $pin]]
        if {[get_property $instance is_memory]} {
            dict set memories $name $times
        } else {
            dict set registers $name $times
        }
    }
    if {![dict size $registers]} {
        refuse "no registers on $clock"
    }
    list $registers $memories
}

proc late_of {sinks} {
    lmap {name times} $sinks { lindex $times 1 }
}

# functional mode
load_mode func
lassign [clock_sinks clk] clk_registers clk_memories
lassign [clock_sinks pclk] pclk_registers pclk_memories

set arrivals [open $out/flat_clock_${corner}_func.tsv w]
puts $arrivals "pin\tclock\tearly_ns\tlate_ns"
foreach sinks [list $clk_registers $clk_memories $pclk_registers $pclk_memories] clock {clk clk pclk pclk} {
    dict for {name times} $sinks {
        puts $arrivals [join [list $name $clock {*}[lrange $times 0 1]] \t]
    }
}
close $arrivals

set rows {}
set all_late [late_of $clk_registers]
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [spread $all_late]
lappend rows [list "every clk register" [dict size $clk_registers] \
    [format %.3f [tcl::mathfunc::min {*}$all_late]] [format %.3f $insertion] [format %.3f $skew] \
    "[judge insertion $insertion $insertion_limit]/[judge skew $skew $skew_limit]"]
set early_skew [spread [lmap {name times} $clk_registers { lindex $times 0 }]]

set groups [dict create top {}]
foreach part $parts {
    dict set groups $part {}
}
dict for {name times} $clk_registers {
    set group top
    foreach part $parts {
        if {[string match $part/* $name]} {
            set group $part
        }
    }
    dict set groups $group $name $times
}
dict for {group sinks} $groups {
    if {![dict size $sinks]} {
        refuse "no clk registers in $group"
    }
    set late [late_of $sinks]
    lappend rows [list "  $group" [dict size $sinks] [format %.3f [tcl::mathfunc::min {*}$late]] \
        [format %.3f [tcl::mathfunc::max {*}$late]] [format %.3f [spread $late]] ""]
}

# partition share, from its clk pin
set part_rows {}
set worst_part_insertion 0.0
set worst_part_skew 0.0
foreach part $parts {
    set pin [sta::find_pin $part/clk]
    if {$pin eq "NULL" || $pin eq ""} {
        refuse "no clk pin on $part"
    }
    set inside {}
    dict for {name times} [dict get $groups $part] {
        lassign $times early late edge
        if {![info exists pin_late($edge)]} {
            set pin_late($edge) [lindex [latency $pin clk [expr {$edge eq "^" ? "r" : "f"}]] 1]
        }
        lappend inside [expr {$late - $pin_late($edge)}]
    }
    set part_insertion [tcl::mathfunc::max {*}$inside]
    set part_skew [spread $inside]
    set worst_part_insertion [expr {max($worst_part_insertion, $part_insertion)}]
    set worst_part_skew [expr {max($worst_part_skew, $part_skew)}]
    lappend part_rows [list $part [format %.3f $pin_late(^)] [llength $inside] \
        [format %.3f [tcl::mathfunc::min {*}$inside]] [format %.3f $part_insertion] [format %.3f $part_skew] \
        "[judge "$part insertion" $part_insertion $part_insertion_limit]/[judge "$part skew" $part_skew $part_skew_limit]"]
    array unset pin_late
}

# registers that the top's data ports land on
set register_of {}
foreach sinks [list $clk_registers $pclk_registers] clock {clk pclk} {
    foreach name [dict keys $sinks] {
        dict set register_of [get_full_name [get_property [sta::find_pin $name] instance]] [list $clock $name]
    }
}
set port_sinks [dict create clk {} pclk {}]
set port_count 0
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set skip 0
    foreach pattern $port_exclude {
        if {[string match $pattern $port_name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    incr port_count
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -startpoints_only -trace_arcs enabled]
    }
    set landed 0
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_full_name [get_property $pin instance]]
        if {[dict exists $register_of $instance]} {
            lassign [dict get $register_of $instance] clock name
            dict set port_sinks $clock $name 1
            incr landed
        }
    }
    if {!$landed} {
        refuse "port $port_name reaches no clk or pclk register"
    }
}
set port_rows {}
set worst_port 0.0
dict for {clock names} $port_sinks {
    if {![dict size $names]} {
        continue
    }
    set sinks [expr {$clock eq "clk" ? $clk_registers : $pclk_registers}]
    set late [lmap name [dict keys $names] { lindex [dict get $sinks $name] 1 }]
    set average [mean $late]
    set offset [tcl::mathfunc::max {*}[lmap value $late { expr {abs($value - $average)} }]]
    set worst_port [expr {max($worst_port, $offset)}]
    lappend port_rows [list $clock [llength $late] [format %.3f $average] [format %.3f [tcl::mathfunc::min {*}$late]] \
        [format %.3f [tcl::mathfunc::max {*}$late]] [format %.3f $offset] [judge "$clock port registers" $offset $port_limit]]
}
if {![llength $port_rows]} {
    refuse "no port registers found"
}

# shift mode: both roots on scan_clk, the pclk and clk trees as the functional mode found them
load_mode shift
set tree_late [dict create clk {} pclk {}]
foreach sinks [list $clk_registers $pclk_registers] tree {clk pclk} {
    foreach name [dict keys $sinks] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            refuse "$name is gone after relinking"
        }
        dict lappend tree_late $tree [lindex [latency $pin scan_clk [active_transition $pin]] 1]
    }
}
set shift_rows {}
foreach tree {clk pclk} {
    set late [dict get $tree_late $tree]
    lappend shift_rows [list "$tree tree" [llength $late] [format %.3f [tcl::mathfunc::min {*}$late]] \
        [format %.3f [tcl::mathfunc::max {*}$late]] [format %.3f [mean $late]]]
}
set clk_late [dict get $tree_late clk]
set pclk_late [dict get $tree_late pclk]
set shift_gap [expr {max([tcl::mathfunc::max {*}$pclk_late] - [tcl::mathfunc::min {*}$clk_late],
                         [tcl::mathfunc::max {*}$clk_late] - [tcl::mathfunc::min {*}$pclk_late])}]
set mean_gap [expr {abs([mean $pclk_late] - [mean $clk_late])}]
set shift_verdict [judge "shift tree gap" $shift_gap $shift_limit]

# table
say
say "flat clock tree at the $corner corner ($cell_corner), late arrivals at register clock pins, ns"
say "  top:       $top_netlist, $top_spef"
say "  partition: $part_netlist, $part_spef ([join $parts {, }])"
say
say "clk in func, from the clk port (limits $insertion_limit insertion, $skew_limit skew)"
say [format "%-20s %9s %8s %8s %8s  %s" group registers min max skew verdict]
foreach row $rows {
    say [format "%-20s %9d %8s %8s %8s  %s" {*}$row]
}
say [format "%-20s %9s %8s %8s %8s" "  early arrivals" "" "" "" [format %.3f $early_skew]]
say
say "partition share, from its clk pin (limits $part_insertion_limit insertion, $part_skew_limit skew)"
say [format "%-10s %8s %9s %8s %8s %8s  %s" partition "pin" registers min max skew verdict]
foreach row $part_rows {
    say [format "%-10s %8s %9d %8s %8s %8s  %s" {*}$row]
}
say
say "memory clock pins, not counted above"
say [format "%-56s %8s %8s" pin early late]
foreach sinks [list $clk_memories $pclk_memories] {
    dict for {name times} $sinks {
        say [format "%-56s %8.3f %8.3f" $name {*}[lrange $times 0 1]]
    }
}
say
say "registers of the top's $port_count data ports, in func (limit $port_limit from their mean)"
say [format "%-6s %9s %8s %8s %8s %8s  %s" clock registers mean min max offset verdict]
foreach row $port_rows {
    say [format "%-6s %9d %8s %8s %8s %8s  %s" {*}$row]
}
say
say "shift, scan_clk at both roots (limit $shift_limit between any pclk-tree and clk-tree register)"
say [format "%-10s %9s %8s %8s %8s" tree registers min max mean]
foreach row $shift_rows {
    say [format "%-10s %9d %8s %8s %8s" {*}$row]
}
say [format "largest gap %.3f, gap of the means %.3f  %s" $shift_gap $mean_gap $shift_verdict]
say

set figures [format "insertion %.3f ns, skew %.3f ns, partition insertion %.3f ns and skew %.3f ns, port registers %.3f ns, shift gap %.3f ns" \
    $insertion $skew $worst_part_insertion $worst_part_skew $worst_port $shift_gap]
if {[llength $failures]} {
    say "flat_clock: FAIL $figures ([join $failures {; }])"
    exit 1
}
say "flat_clock: PASS $figures"
