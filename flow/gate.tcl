# run once for each sign-off mode because constraints can't be unloaded
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(GATE_STAGE)
set level $::env(DESIGN_NAME)
set mode $::env(GATE_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
cd $::env(TRK_ROOT)
set routed [expr {[string match 5_* $stage] || [string match 6_* $stage]}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc constraints/${level}_$mode.sdc

set block [ord::get_db_block]
set results {}
proc item {name figure failed} {
    global results level
    global mode
    lappend results [list flow.$level.$mode.$name $figure $failed]
}

# unconstrained endpoints and other setup faults
set unconstrained 0
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
puts $setup_text
foreach line [split $setup_text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    }
}
item unconstrained $unconstrained [expr {$unconstrained > 0}]

# macros inside the core, on the grid, apart
set illegal [catch {check_placement} message]
item placement [expr {$illegal ? "illegal" : "legal"}] $illegal

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "open supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
item supplies $open_supplies [expr {$open_supplies > 0}]

# every signal net with a load is wired
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} {
                puts "unrouted [$net getName]"
            }
        }
    }
    item unrouted $unrouted [expr {$unrouted > 0}]
}

# slack at the slow corner for setup and at both corners for hold
if {$routed} {
    set_propagated_clock [all_clocks]
    source $::env(TRK_ROOT)/flow/extract_wires.tcl
    extract_wires $::env(RESULTS_DIR)/gate_$::env(GATE_MODE)
} else {
    estimate_parasitics -placement
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
item setup [sta::format_time $setup 3] [expr {$setup < 0}]
item hold [sta::format_time $hold 3] [expr {$hold < 0}]
if {$setup < 0} {
    report_checks -path_delay max -format full_clock
}
if {$hold < 0} {
    report_checks -path_delay min -format full_clock
}

set out [open $::env(GATE_OUT) w]
foreach result $results {
    lassign $result name figure failed
    puts $out "$name [expr {$failed ? "FAIL" : "pass"}] $figure"
}
close $out
