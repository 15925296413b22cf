# logic spread along long routes passes on global routing estimates but misses on the
# extracted routes, because weak gates drive routes of a millimetre whose slew the estimates
# understate (the top's spine, the partition's command and response logic). Only the nets of
# the cells that change are routed again.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

source $::env(TRK_ROOT)/flow/extract_wires.tcl

set_propagated_clock [all_clocks]
extract_wires $::env(RESULTS_DIR)/5_2_route_eco
set eco_margin $::env(ECO_SETUP_MARGIN)
set eco_before [sta::format_time [sta::worst_slack_cmd max] 4]
utl::info FLW 950 "eco: worst setup slack $eco_before ns on extracted wires"

# cells and places before a repair
proc placed_cells {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $placed
}

# after a repair, unroute the nets of every cell that was added, resized or moved, and the
# nets given, then route them again
proc route_changed {placed nets} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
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
    extract_wires $::env(RESULTS_DIR)/5_2_route_eco
}

# first pass: long nets, setup and hold
set placed [placed_cells]
global_route -start_incremental

# unroute long signal nets so that the repair cuts them into lengths the kit's buffers drive
# at a clean edge. The repair's own estimates let a gate drive 2.7 mm of route at 3.6 ns of slew,
# and it cuts no routed net for length. Clock nets keep their routes because scan_clk's wire
# to the clk mux was otherwise buffered again as data and put the shift trees 0.9 ns apart.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}
set max_length [expr {$::env(ECO_MAX_WIRE_LENGTH) * [$block getDbUnitsPerMicron]}]
set long_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    if {[[$net getWire] getLength] > $max_length} {
        odb::dbWire_destroy [$net getWire]
        dict set long_nets [$net getName] $net
    }
}
utl::info FLW 953 "eco: [dict size $long_nets] nets longer than $::env(ECO_MAX_WIRE_LENGTH) um unrouted for repair,\
    [dict size $clock_nets] clock nets kept"

# the repairs below leave clock nets to the clock tree's own repair. Kept routed, scan_clk's
# wire to the clk mux was still cut by length with single-drive data buffers, which put 0.3 ns
# on the clk tree and took 0.3 ns off the pclk tree in shift after the two were matched.
set clock_net_objects [lmap net [sta::find_all_clk_nets] { set net }]
set_dont_touch $clock_net_objects

# the layout tool's own options for a repair on a routed database, from tools/tools.mk
set repair_options {}
if {[info exists ::env(ECO_REPAIR_OPTIONS)]} {
    set repair_options $::env(ECO_REPAIR_OPTIONS)
}
# hold is mended where it misses the margin, and ends that meet it get no padding
set hold_options {}
if {[info exists ::env(ECO_HOLD_OPTIONS)]} {
    set hold_options $::env(ECO_HOLD_OPTIONS)
}

# buffers stay and pins keep their nets, so a net changes only through a cell that was
# added, resized or moved, or where its route was taken above
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
    -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $eco_margin {*}$repair_options -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning
# buffers on long nets make some paths faster, in shift too
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options
detailed_placement
route_changed $placed $long_nets

# second pass
# the first pass sized its new buffers on estimated wires, and the routes that they got came
# out up to a quarter heavier, so slew and capacitance are repaired once more on the extracted
# routes
set placed [placed_cells]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options
detailed_placement
route_changed $placed {}

# last passes: setup on the extracted routes
# the slew repair and the routes of the second pass leave paths a few tens of picoseconds
# short on the extracted wires, so setup is repaired there once or twice more and the
# changed nets routed again. Hold is repaired in these passes only where it fails.
set setup_passes 0
while {[sta::worst_slack_cmd max] < 0 && $setup_passes < 2} {
    incr setup_passes
    utl::info FLW 954 "eco: setup pass $setup_passes from [sta::format_time [sta::worst_slack_cmd max] 4] ns"
    set placed [placed_cells]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_margin {*}$repair_options -skip_buffer_removal -skip_pin_swap \
        -skip_gate_cloning
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options
    }
    detailed_placement
    route_changed $placed {}
}

unset_dont_touch $clock_net_objects
utl::info FLW 952 "eco: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 4] ns,\
    hold [sta::format_time [sta::worst_slack_cmd min] 4] ns on extracted wires"
