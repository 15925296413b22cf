# the flow sets no mode, which leaves test_mode and scan_en free and untimed so that scan
# paths are timed and repaired with the functional ones
set mode flow
if {[info exists ::trk_mode]} {
    set mode $::trk_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    # in shift mode the clk port carries the scan clock
    create_clock -name scan_clk -period 40.0 [get_ports clk]
    set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set main_clock scan_clk
} else {
    create_clock -name clk -period 7.6368 [get_ports clk]
    set_clock_uncertainty -setup 0.23 [get_clocks clk]
    set_clock_uncertainty -hold 0.05 [get_clocks clk]
    set main_clock clk
}
set period [get_property [get_clocks $main_clock] period]

# test controls
if {$mode eq "func"} {
    # functional mode: scan and test bypasses off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: chains shifting, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# views for the top are written without the driver, which the top's own wiring replaces
if {![info exists ::env(TRK_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# boundary buses
# every partition signal is registered here and at a spine register in the strip above the
# north edge, so the path between them is two register stages and the wire across the edge.
# The spine side takes 40% of the period and the partition side the rest. In shift mode every
# port gets a quarter of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $main_clock]
set share [expr {$mode eq "shift" ? 0.25 : 0.4}]
set bus_inputs [get_ports {part_id* smp_data* smp_valid smp_mark cmd_data* cmd_valid res_ready}]
set bus_outputs [get_ports {cmd_ready res_data* res_last res_valid}]
set_input_delay {*}$outside -max [expr {$share * $period}] $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max [expr {$share * $period}] $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# scan ports
# each chain starts at a falling-edge memory input register on the south edge, half a cycle
# from the north pins, so the scan ports take a quarter of the period in every mode as at the
# top
set scan_share 0.25
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
if {$mode eq "shift"} {
    # test_mode bypasses the synchronizer, so rst_n reaches every register. The tester drives
    # it in step with scan_clk like every top port, and the top brings its release to this pin
    # within 15 ns of the clock edge there, which leaves the falling-edge registers 5 ns less
    # uncertainty for the partition's own reset tree. Removal stays checked.
    set reset_arrival 15.0
    set_input_delay {*}$outside -max $reset_arrival [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
    # rst_n is asserted asynchronously and released through the partition's own synchronizer,
    # so it gets a bound within one period instead of a clocked budget
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
    if {$mode eq "flow"} {
        # the flow keeps the removal check of shift mode, so that its hold repair covers it
        set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
    } else {
        set_false_path -hold -from [get_ports rst_n]
    }
}

# memories
if {$mode ne "shift"} {
    set history_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
    set history_clocks [get_pins -of_objects $history_macros -filter "direction == input && name == A_CLK"]
    # the 512x64 wrapper issues at most one access every two cycles and holds address and
    # enables for both (its assertion checks this), so A_DOUT is captured on the second edge
    set_multicycle_path -setup 2 -from $history_clocks
    # hold stays at the launch edge of the two-cycle read
    set_multicycle_path -hold 1 -from $history_clocks
}
