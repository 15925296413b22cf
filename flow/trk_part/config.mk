export DESIGN_NAME = trk_part
export DESIGN_NICKNAME = trk_part
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(TRK_ROOT)/flow/common.mk

# outline from the area at the target utilization, in the plan's proportion (1600 x 900 um),
# and no narrower than the three memories with their channels
export PART_UTILIZATION = 0.62
export PART_ASPECT = 1.78
export PART_MIN_CHANNEL = 80
export FOOTPRINT_TCL = $(TRK_ROOT)/flow/trk_part/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_part/pdn.tcl

# routing: Metal1 to Metal5; TopMetal1 carries the grid only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
