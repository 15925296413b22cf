# the flow sets no mode, which leaves test_mode and scan_en free and untimed so that scan
# paths are timed and repaired with the functional ones
set mode flow
if {[info exists ::trk_mode]} {
    set mode $::trk_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
set scan_timed [expr {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set main_clock scan_clk
    set apb_clock scan_clk
} else {
    create_clock -name clk -period 7.6368 [get_ports clk]
    set_clock_uncertainty -setup 0.23 [get_clocks clk]
    set_clock_uncertainty -hold 0.05 [get_clocks clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_clock_uncertainty -setup 0.6 [get_clocks pclk]
    set_clock_uncertainty -hold 0.05 [get_clocks pclk]
    set main_clock clk
    set apb_clock pclk
    if {$scan_timed} {
        # once the trees are built the flow also times scan_clk through both muxes, so that
        # hold between the pclk and clk trees in shift is repaired with the functional paths.
        # The muxes never pass scan_clk and a functional clock at the same time.
        create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
        set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
        set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
        set_clock_groups -physically_exclusive -group {clk pclk} -group scan_clk
    }
}
set period [get_property [get_clocks $main_clock] period]
set apb_period [get_property [get_clocks $apb_clock] period]

# test controls
if {$mode eq "func"} {
    # functional mode: clock muxes on clk and pclk, scan and reset bypasses off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: both clock muxes on scan_clk, chains shifting, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $main_clock]
set apb_outside [at_mean_arrival $apb_clock]

# sample bus from the adjacent ADC/AGC
set sample_inputs [get_ports {smp_data* smp_valid}]
# prediction records in, and their ready
set prediction_inputs [get_ports {pred_data* pred_last pred_valid}]
set prediction_outputs [get_ports pred_ready]
# measurement records out, and their ready
set measurement_inputs [get_ports meas_ready]
set measurement_outputs [get_ports {meas_data* meas_last meas_valid}]
# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan ports and resets
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set resets [get_ports {rst_n prst_n}]

if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 2.7 $sample_inputs
    set_input_delay {*}$outside -min 0.0 $sample_inputs

    set_input_delay {*}$outside -max 4.2 $prediction_inputs
    set_input_delay {*}$outside -min 0.0 $prediction_inputs
    set_output_delay {*}$outside -max 4.2 $prediction_outputs
    set_output_delay {*}$outside -min 0.0 $prediction_outputs

    set_input_delay {*}$outside -max 3.8 $measurement_inputs
    set_input_delay {*}$outside -min 0.0 $measurement_inputs
    set_output_delay {*}$outside -max 3.8 $measurement_outputs
    set_output_delay {*}$outside -min 0.0 $measurement_outputs

    set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
    set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
    set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
    set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

    # scan ports, a quarter of the period
    set_input_delay {*}$outside -max [expr {0.25 * $period}] $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max [expr {0.25 * $period}] $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs

    # resets
    # rst_n and prst_n are asserted asynchronously and released through a synchronizer in each
    # domain, so each gets a bound within one period of its domain. The bounds name the
    # functional clocks because the flow also times both ports against scan_clk.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk pclk}] $period
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks {clk pclk}]
    set_max_delay -ignore_clock_latency -from [get_ports prst_n] -to [get_clocks {clk pclk}] $apb_period
    set_false_path -hold -from [get_ports prst_n] -to [get_clocks {clk pclk}]
}

if {$mode eq "shift" || $scan_timed} {
    # every port a quarter of the shift period
    # in the flow these budgets stand beside the functional ones, so that port hold in shift
    # is repaired too. The reset synchronizers are bypassed in shift mode and the tester drives
    # rst_n and prst_n in step with scan_clk, so both take the same budget as every other port
    # and keep their hold and removal checks. This also times the partitions' rst_n pins, which
    # their func-mode views check against the partition's clk, and the first stage of
    # u_apb.u_pclk_live_sync, which the pclk reset bypass feeds from prst_n.
    set shift_inputs [list $sample_inputs $prediction_inputs $measurement_inputs $apb_inputs $scan_inputs $resets]
    set shift_outputs [list $prediction_outputs $measurement_outputs $apb_outputs $scan_outputs]
    set shift_outside $outside
    if {$scan_timed} {
        set shift_outside [list {*}[at_mean_arrival scan_clk] -add_delay]
    }
    set shift_period [get_property [get_clocks scan_clk] period]
    foreach ports $shift_inputs {
        set_input_delay {*}$shift_outside -max [expr {0.25 * $shift_period}] $ports
        set_input_delay {*}$shift_outside -min 0.0 $ports
    }
    foreach ports $shift_outputs {
        set_output_delay {*}$shift_outside -max [expr {0.25 * $shift_period}] $ports
        set_output_delay {*}$shift_outside -min 0.0 $ports
    }

    # the spine's share of the shift-mode reset
    # the partitions' falling-edge registers take rst_n half a period after the edge, and each
    # partition's own constraints assume its release at the pin 15 ns after the clock edge
    # reaches the partition, so the top must bring it there by then. Only the partitions' views
    # have the pin as an endpoint; with the partitions read in full the path runs to their
    # registers.
    set reset_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_hierarchical == false" u_part*] -filter "name == rst_n"]
    # The flow asks 0.5 ns more of its repair, because its timing of the path in both modes
    # at once read 0.2 ns more slack than the shift mode alone on one trial.
    set reset_arrival [expr {$mode eq "shift" ? 15.0 : 14.5}]
    if {[llength $reset_pins]} {
        set_max_delay -from [get_ports rst_n] -rise_to $reset_pins $reset_arrival
    }
}

if {$mode ne "shift"} {
    # clock domain crossings
    # APB requests, their held address and data, and the reset copy cross from pclk into clk
    # through the handshake synchronizers. The data must settle within one clk period of the
    # request toggle, which the synchronizer then delays by two clk cycles.
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
    # hold is meaningless across the asynchronous boundary
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

    # read data and acknowledges cross back from clk into pclk the same way, held until the
    # pclk side has seen the synchronized toggle
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
    # hold is meaningless across the asynchronous boundary
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

    # memories
    set buffer_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
    set buffer_clocks [get_pins -of_objects $buffer_macros -filter "direction == input && name == A_CLK"]
    # the 512x64 wrapper issues at most one access every two cycles and holds address and
    # enables for both (its assertion checks this), so A_DOUT is captured on the second edge
    set_multicycle_path -setup 2 -from $buffer_clocks
    # hold stays at the launch edge of the two-cycle read
    set_multicycle_path -hold 1 -from $buffer_clocks
}
