# gatesyn script: gatesyn tools/synth.tcl
# settings come from the environment that tools/tools.mk exports
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries: the slow corner first, the memories last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
# the library marks the scan clock gate dont_use; the design's gates are made of it
unset_dont_use sg13g2_slgcp_1
read_lef -tech $::env(SYNTH_TECH_LEF)
flow_source $::env(SYNTH_WIRE_RC)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_design_rules -same_polarity -keep_tap_names

# sources; hardened blocks stay instances
set args {-ignore_assertions}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend args -blackbox $module
}
read_rtl -top $top {*}$args {*}$::env(SYNTH_RTL)
set_flatten_separator .

# registers keep their names and count, so that every register of the RTL has its flip-flop
set_register_policy keep
set_keep_registers
# the march's fail flags are read only through the scan chains, which are stitched after
# synthesis, so they are held here or they go as unread registers
set_dont_touch {*.array_test_fail}

# clock gates: the wrapped ones in the RTL stay, and wide enables get more of the same cell
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 32

# constraints in flow mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
report_checks -path_count 20 > $out/checks.rpt
