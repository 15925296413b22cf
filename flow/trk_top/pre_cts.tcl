# clock muxes
# the clk and pclk trees start at the test-mode mux behind each port, so both muxes are kept
# as synthesized. Left free, the tree builder sized the pclk mux down and copied it. The clk
# mux is first moved beside the clk port, because placement leaves it near the test inputs on
# the west edge and the tree builder would otherwise move it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    set muxes {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            lappend muxes [[$iterm getInst] getName]
        }
    }
    if {[llength $muxes] != 1} {
        utl::error FLW 935 "expected one clock mux behind $port, found [llength $muxes]"
    }
    if {$port eq "clk"} {
        set pin [$bterm getBBox]
        place_inst -name $muxes -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
    }
    set_dont_touch $muxes
}
detailed_placement
