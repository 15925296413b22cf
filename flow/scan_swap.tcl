# SCD stays open until the chains are stitched after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1, sg13g2_dfrbpq_2 -> sg13g2_sdfrbpq_2 and so on
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> kind]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_s$kind]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan flop for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    # a flop held through the floorplan (flow/keep_flags.tcl) is swapped all the same
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}

# clock gates that synthesis added have their test enable tied low, but they must open in
# shift too. The RTL's own gates keep their test enable, which scan_en drives through logic.
proc ::scan_tied {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [::scan_tied [[$inst findITerm SCE] getNet]]} {
        lappend gates $inst
    }
}
set ties {}
foreach inst $gates {
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_en
    if {$net ne "NULL"} {
        dict set ties [$net getName] $net
    }
}

# unloaded tie cells
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
set gates [llength $gates]
utl::info FLW 912 "scan: $swapped flip-flops swapped, $gates clock gates joined to scan_en"
