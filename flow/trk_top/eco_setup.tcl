# slew, capacitance, setup and hold repair on the detailed routes
# Global routing estimates let the spine's merge logic pass with slack to spare, but the
# extracted routes miss: that logic is spread along the strip, and weak gates drive routes of
# a millimetre whose slew the estimates understate. The last violations are repaired here on
# extracted wires, and only the nets of the cells that changed are routed again. The database
# before this step is kept.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set eco_margin $::env(ECO_SETUP_MARGIN)
set eco_before [sta::format_time [sta::worst_slack_cmd max] 4]
utl::info FLW 950 "eco: worst setup slack $eco_before ns on extracted wires"

# cells and places before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# The repair's own wire estimates still let a gate drive 2.7 mm of route at 3.6 ns of slew,
# and it cuts no routed net for length. Long signal nets lose their routes, so that the
# repair cuts them into lengths the kit's buffers drive at a clean edge.
set max_length [expr {$::env(ECO_MAX_WIRE_LENGTH) * [$block getDbUnitsPerMicron]}]
set long_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    if {[[$net getWire] getLength] > $max_length} {
        odb::dbWire_destroy [$net getWire]
        lappend long_nets $net
    }
}
utl::info FLW 953 "eco: [llength $long_nets] nets longer than $::env(ECO_MAX_WIRE_LENGTH) um unrouted for repair"

# Buffers stay and pins keep their nets, so a net is changed only through a cell that was
# added, resized or moved, or where its route was taken above.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $eco_margin -few_cells -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning
# buffers on long nets make some paths faster, in shift too
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -few_cells
detailed_placement

set changed 0
set nets {}
foreach net $long_nets {
    dict set nets [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 951 "eco: $changed cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
utl::info FLW 952 "eco: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 4] ns,\
    hold [sta::format_time [sta::worst_slack_cmd min] 4] ns on extracted wires"
