# netlist of a saved stage, and a copy without the scan outputs for the equivalence check
set stage $::env(NETLIST_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_verilog $::env(RESULTS_DIR)/$stage.v
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(RESULTS_DIR)/$stage.eq.v
