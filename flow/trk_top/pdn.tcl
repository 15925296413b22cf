# supplies: cells, memories and partitions on VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the floorplan's bands, from the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk_part"} {
        lappend parts [list [[$inst getBBox] xMin] $inst]
    }
}
set parts [lmap item [lsort -integer -index 0 $parts] { lindex $item 1 }]
set first [[lindex $parts 0] getBBox]
set second [[lindex $parts 1] getBBox]
set channel_middle [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu - [$core xMin] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs of 6 um straps 4 um apart over the spine and the upright, on the pitch
# nearest 40 um that divides the partition pitch (to 0.01 um). One pair then falls in the
# middle of every channel as a riser from the bottom bus to the spine. Over the partitions
# their own TopMetal1 stands. Offsets here give a strap's centre.
set part_pitch [expr {([$second xMin] - [$first xMin]) / double($dbu)}]
set pair_pitch [expr {round($part_pitch / round($part_pitch / 40.0) * 100.0) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch $pair_pitch \
    -offset [expr {fmod($channel_middle - 5.0, $pair_pitch)}]

# TopMetal2 bus along the bottom edge under the partitions' south ends, where the taps are,
# then wide straps on a 40 um pitch over the whole core. These meet every partition strap, so
# the partitions' 96 TopMetal1 straps a rail and the channel risers feed the spine from the
# bus along its whole length, not along 4 mm of spine from the upright's tap. TopMetal2
# carries no signals. The two buses run side by side over the whole row, so they keep the
# 5 um that the kit recommends beside TopMetal2 wider than 5 um over more than 50 um (TM2.bR).
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 5.0 -pitch [expr {2 * $core_h}] -offset 10.5 -number_of_straps 2
set above 60.0
add_pdn_stripe -grid core -layer TopMetal2 -width 14.0 -spacing 6.0 -pitch 40.0 -offset $above \
    -number_of_straps [expr {2 * int(($core_h - $above) / 40.0)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partition straps meet every TopMetal2 strap over them
define_pdn_grid -name partitions -macro -cells trk_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# upright memories, all turned, with Metal4 pins east to west under the TopMetal1 straps
define_pdn_grid -name memories_turned -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
add_pdn_connect -grid memories_turned -layers {Metal4 TopMetal1}
