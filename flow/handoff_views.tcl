set level $::env(DESIGN_NAME)
set dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# netlists for timing and for layout checks
# antenna diodes stay in the timing netlist because the parasitics name their pins
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set pins [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
        if {[llength $pins] == 0} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $dir/$level.v
write_verilog -include_pwr_gnd $dir/${level}_pwr.v

# restore the cut resistance from the technology LEF before extraction, because the flow's
# wire settings leave a tenth of the kit's via resistance in the database
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "cut $layer: $ohms ohm"
    }
}
close $lef

# typical extraction
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/${level}_typ.spef

# the kit has one calibrated rule set. The slow and fast corners scale the typical
# capacitance by 1.12 and 0.88 in the SPEF's unit line, the spread of sign-off's parasitics.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $dir/${level}_typ.spef]
    set out [open $dir/${level}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
        error "no *C_UNIT 1 PF line in ${level}_typ.spef"
    }
}

# abstract of the top
# the notch is the die beyond the placement blockage that holds its upper right corner
if {$level eq "trk_top"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        error "no placement blockage at the upper right corner of the die"
    }

    # the notch's routing obstructions only keep the block's own router out. The abstract
    # would pass them on as OBS and close the notch to the chip, so they are removed here
    # and the database on disk keeps them.
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin]
                && [$box xMax] <= [$notch xMax] && [$box yMax] <= [$notch yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "notch ([expr {[$notch xMin] / 1000.0}], [expr {[$notch yMin] / 1000.0}]) to the upper right corner, $removed obstructions left out of the abstract"

    # the notch pins lie 1.64 um below the notch edge, and a bloat of 10 or more closes that gap
    # over clk and smp_valid. A bloat of 5 keeps every notch pin open to the notch.
    write_abstract_lef -bloat_factor 5 $dir/$level.lef
}
