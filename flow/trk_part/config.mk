export DESIGN_NAME = trk_part
export DESIGN_NICKNAME = trk_part
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(TRK_ROOT)/flow/common.mk

# outline from the area at the target utilization, in a 1600 x 900 um proportion, and no
# narrower than the three memories with their channels. The partition routed clean at 70, 76
# and 82% (runs p11 to p13), but from 76 to 82% the global route's overflow doubled and setup
# slack fell to 0.5 ns, so it is packed to 80%.
export PART_UTILIZATION = 0.80
export PART_ASPECT = 1.78
export PART_MIN_CHANNEL = 80
export FOOTPRINT_TCL = $(TRK_ROOT)/flow/trk_part/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_part/pdn.tcl

# antenna diodes at the inputs, before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TRK_ROOT)/flow/trk_part/pin_diodes.tcl

# routing: signals up to Metal5, TopMetal1 for the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# repair on extracted wires after detailed routing, as at the top (flow/trk_top/config.mk).
# With the latch arrays' march, an and-or gate of the response path drove 106 fF of route at
# 2.1 ns of slew in sign-off while the flow's estimates met.
export POST_DETAIL_ROUTE_TCL = $(TRK_ROOT)/flow/eco_setup.tcl
export ECO_SETUP_MARGIN = 0.1
export ECO_MAX_WIRE_LENGTH = 800
# the hold repair mends only the ends under this margin and pads no other, so the margin
# is what the layout keeps in hand against sign-off's reading
export ECO_HOLD_MARGIN = 0.15
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15
