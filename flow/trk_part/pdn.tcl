# supplies: cells and memories on VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under full-height TopMetal1 straps, which are the partition's supply pins and
# are joined by the top at their south ends. The partition routes no signals on TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
# a rail meets a strap through a via stack on every metal between. The stack keeps to four
# cuts because one as wide as the strap would close half the Metal2 and Metal4 tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4


# memories are turned by R90, so their Metal4 supply pins run east to west, parallel to Metal5.
# The TopMetal1 straps cross every pin row instead, joined to it by stacked vias through Metal5.
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
