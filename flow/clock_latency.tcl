# late latency of a clock at register clock pins, taken at the transition that the register
# acts on and counted from the clock edge that makes it, as the flat clock check reads it

# active transition at a register's clock pin, from its library's clock-to-output arc
proc active_transition {pin} {
    global active_transitions
    set cell [get_property [get_property $pin instance] liberty_cell]
    set name [get_property $cell name]
    if {![info exists active_transitions($name)]} {
        sta::redirect_string_begin
        report_lib_cell $cell
        set text [sta::redirect_string_end]
        set armed 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(Reg Clk to Q|Latch En to Q)\s*$} $line]} {
                set armed 1
            } elseif {$armed && [regexp {^\s*([\^v]) -> [\^v]\s*$} $line -> edge]} {
                set active_transitions($name) [expr {$edge eq "^" ? "r" : "f"}]
                break
            }
        }
        if {![info exists active_transitions($name)]} {
            utl::error FLW 970 "no clock-to-output arc found for $name"
        }
    }
    return $active_transitions($name)
}

# late arrival of a clock at a pin for a transition, from the clock's rising edge
proc late_latency {pin clock transition scene} {
    set period [get_property [get_clocks $clock] period]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> name edge \
                  rise_early rise_late fall_early fall_late]} {
            continue
        }
        set value [expr {$transition eq "r" ? $rise_late : $fall_late}]
        if {$name ne $clock || $value eq "---"} {
            continue
        }
        lappend late [expr {$value - ($edge eq "^" ? 0.0 : $period / 2.0)}]
    }
    if {![llength $late]} {
        utl::error FLW 971 "no arrival of $clock at [get_full_name $pin]"
    }
    tcl::mathfunc::max {*}$late
}

# register clock pins of a clock with their active transitions, without clock gates, memories
# and hardened blocks
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_property $pin instance]
        set cell [get_property $instance liberty_cell]
        if {[get_property $cell is_clock_gate] || [get_property $instance is_memory]
            || [get_property $instance is_macro]} {
            continue
        }
        lappend pins [list $pin [active_transition $pin]]
    }
    if {![llength $pins]} {
        utl::error FLW 972 "no register of $clock found"
    }
    return $pins
}
