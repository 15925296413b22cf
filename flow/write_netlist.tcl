set stage $::env(NETLIST_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_verilog $::env(RESULTS_DIR)/$stage.v

# equivalence copy without the scan outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(RESULTS_DIR)/$stage.eq.v

# copy for comparing layout with synthesis
# a hardened block's scan inputs join the chains in the layout and are tied in the
# synthesized netlist, so both copies leave them open
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                $iterm disconnect
            }
        }
    }
}
write_verilog $::env(RESULTS_DIR)/$stage.eqlayout.v
