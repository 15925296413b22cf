# extract routed wires as sign-off does, or the top's spine times 0.5 ns faster than there.
# Cuts take the technology LEF's resistance again because the database holds a tenth of it,
# and each corner scales the wire capacitance in the SPEF's unit (WIRE_CAP_SLOW, WIRE_CAP_FAST).
proc extract_wires {stem} {
    set tech [ord::get_db_tech]
    set lef [open $::env(TECH_LEF)]
    set layer NULL
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"
                  && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
        }
    }
    close $lef

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set spef [open $stem.spef]
    set text [read $spef]
    close $spef
    foreach {corner scale} [list slow $::env(WIRE_CAP_SLOW) fast $::env(WIRE_CAP_FAST)] {
        set scaled [open $stem.$corner.spef w]
        puts -nonewline $scaled [regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT $scale"]
        close $scaled
        read_spef -corner $corner $stem.$corner.spef
    }
}
