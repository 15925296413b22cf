export DESIGN_NAME = trk_part
export DESIGN_NICKNAME = trk_part
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(TRK_ROOT)/flow/common.mk

# outline: core width fixed by the three memories and their channels, height from the area
export PART_CORE_WIDTH = 894.72
export PART_UTILIZATION = 0.62
export FOOTPRINT_TCL = $(TRK_ROOT)/flow/trk_part/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_part/pdn.tcl

# routing: Metal1 to Metal5; TopMetal1 carries the grid only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
