set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a first placement orders the chains, and global placement proper starts afresh
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] -overflow 0.3
}

proc ::scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order over bands 60 um high, so each chain stays in one area
proc ::scan_order {insts} {
    set band [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [::scan_location $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# domains
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        dict set flops [$inst getName] $inst
    }
}

# a flop's domain: the port its clock pin comes from (through buffers, inverters, clock gates
# and the clock muxes' functional input), and whether the clock is inverted on the way
proc ::scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "pclk"} {
                return pclk
            }
            return [expr {$inverted ? "falling" : "rising"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        switch -glob -- [[$cell getMaster] getName] {
            sg13g2_inv* { set inverted [expr {!$inverted}]; set pin A }
            sg13g2_buf* { set pin A }
            sg13g2_slgcp* - sg13g2_lgcp* { set pin CLK }
            sg13g2_mux2* { set pin A0 }
            default { break }
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return rising
}
set domain_of {}
dict for {name inst} $flops {
    dict set domain_of $name [::scan_domain $inst]
}

# follow-on links inside a domain
# a flop whose output feeds only the data input of the next flop of its domain (a
# synchronizer's first stage, a pipeline) is followed by that flop in its chain, so that no
# chain ends on such a stage and no scan path is added to it
set next_of {}
set has_previous {}
dict for {name inst} $flops {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $q]
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set other [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $other] && $other ne $name
        && [dict get $domain_of $other] eq [dict get $domain_of $name] && ![dict exists $has_previous $other]} {
        dict set next_of $name $other
        dict set has_previous $other 1
    }
}

# units: runs of linked flops, each kept whole, keyed by its first flop
proc ::scan_unit {first} {
    upvar next_of next_of flops flops
    set unit [list [dict get $flops $first]]
    set name $first
    while {[dict exists $next_of $name]} {
        set name [dict get $next_of $name]
        lappend unit [dict get $flops $name]
    }
    return $unit
}
set heads {pclk {} falling {} rising {}}
dict for {name inst} $flops {
    if {![dict exists $has_previous $name]} {
        dict lappend heads [dict get $domain_of $name] $inst
    }
}

# partitions at the top, whose chains each pass a spine flop on the way in and out
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set own_chains 4

proc ::scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a port's old driver or load, a tie cell or nothing, is dropped for the chain
proc ::scan_free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc ::scan_connect_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        foreach other [$old getITerms] {
            set inst [$other getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $net
}

set spine_picks {}
set rising_pool [::scan_order [dict get $heads rising]]
set partition_chains {}
foreach part $partitions {
    set index [lsearch $partitions $part]
    for {set k 0} {$k < 4} {incr k} {
        set chain [expr {4 + 4 * $index + $k}]
        set pins {}
        foreach pin [list scan_in\[$k\] scan_out\[$k\]] {
            set box [[$part findITerm $pin] getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set ends {}
        foreach pin $pins {
            lassign $pin px py
            set best -1
            set best_distance 0
            set position 0
            foreach inst $rising_pool {
                if {[llength [::scan_unit [$inst getName]]] == 1} {
                    lassign [::scan_location $inst] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $position
                        set best_distance $distance
                    }
                }
                incr position
            }
            if {$best < 0} {
                utl::error FLW 921 "no spine flop left for top chain $chain"
            }
            lappend ends [lindex $rising_pool $best]
            set rising_pool [lreplace $rising_pool $best $best]
        }
        lappend partition_chains [list $chain $part $k {*}$ends]
    }
}

# own chains
# pclk flops come first, then falling-edge clk flops (the memory input registers), each class
# starting a chain of its own. Rising-edge clk flops in place order then fill every chain to
# the same length.
set total 0
dict for {name inst} $flops {
    incr total
}
set total [expr {$total - 2 * [llength $partition_chains]}]
set length [expr {int(ceil(double($total) / $own_chains))}]
set chains {}
set chain {}
set chain_count 0
proc ::scan_close {} {
    upvar chains chains chain chain
    lappend chains $chain
    set chain {}
}
set rising_units [lmap inst $rising_pool { ::scan_unit [$inst getName] }]
foreach class {pclk falling} {
    set units [lmap inst [::scan_order [dict get $heads $class]] { ::scan_unit [$inst getName] }]
    if {![llength $units]} {
        continue
    }
    foreach unit $units {
        if {[llength $chain] >= $length} {
            ::scan_close
        }
        lappend chain {*}[lmap inst $unit { list $class $inst }]
    }
    while {[llength $chain] < $length && [llength $rising_units]} {
        set rising_units [lassign $rising_units unit]
        lappend chain {*}[lmap inst $unit { list rising $inst }]
    }
    ::scan_close
}
foreach unit $rising_units {
    if {[llength $chain] >= $length && [llength $chains] < $own_chains - 1} {
        ::scan_close
    }
    lappend chain {*}[lmap inst $unit { list rising $inst }]
}
if {[llength $chain]} {
    ::scan_close
}
if {[llength $chains] > $own_chains} {
    utl::error FLW 922 "[llength $chains] own chains for $own_chains scan ports"
}

# stitch
set tie_high {}
set lockups 0
proc ::scan_tie_high {near} {
    upvar tie_high tie_high
    set block [ord::get_db_block]
    set name scan_tie_high_[llength $tie_high]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_HI] connect $net
    lassign [::scan_location $near] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend tie_high $tie
    return $net
}

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $source_net
    }
    set previous_class ""
    set previous ""
    foreach item $chain {
        lassign $item class inst
        if {$previous_class eq "pclk" && $class ne "pclk"} {
            # where the chain leaves pclk for clk, a latch open while pclk is low holds the last
            # pclk flop's bit through the next rising edge, whatever the skew between the trees
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$index]
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [::scan_tie_high $previous]
            set source_net [odb::dbNet_create $block scan_lockup_${index}_q]
            [$latch findITerm Q] connect $source_net
            lassign [::scan_location $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        ::scan_connect_input [$inst findITerm SCD] $source_net
        set source_net [::scan_net_of [$inst findITerm Q] [$inst getName]_scan]
        set previous $inst
        set previous_class $class
    }
    ::scan_free_port $scan_out
    $scan_out connect $source_net
    incr index
}

foreach item $partition_chains {
    lassign $item chain part k first last
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $source_net
    }
    ::scan_connect_input [$first findITerm SCD] $source_net

    # a partition chain may start with falling-edge memory registers, which would take the
    # spine flop's new bit in the same clock pulse and leave the chain one bit short. A latch
    # open while the clock is low holds the spine flop's bit until the falling edge.
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$chain]
    [$latch findITerm D] connect [::scan_net_of [$first findITerm Q] [$first getName]_scan]
    [$latch findITerm GATE_N] connect [[$first findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect [::scan_tie_high $first]
    set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $latch_net
    lassign [::scan_location $first] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    incr lockups
    ::scan_connect_input [$part findITerm scan_in\[$k\]] $latch_net
    ::scan_connect_input [$last findITerm SCD] [::scan_net_of [$part findITerm scan_out\[$k\]] [$part getName]_scan_out_$k]
    ::scan_free_port $scan_out
    $scan_out connect [::scan_net_of [$last findITerm Q] [$last getName]_scan]
}

global_connect
set lengths [lmap chain $chains { llength $chain }]
utl::info FLW 923 "scan: [llength $chains] own chains of $lengths flops, $lockups lockup latches, [llength $partition_chains] partition chains"
