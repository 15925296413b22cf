export DESIGN_NAME = trk_top
export DESIGN_NICKNAME = trk_top
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# partition views from its own flow
PART_VIEWS = $(TRK_BUILD)/trk_part/views
EXTRA_LEFS = $(PART_VIEWS)/trk_part.lef
EXTRA_SLOW_LIBS = $(PART_VIEWS)/trk_part_slow.lib
EXTRA_FAST_LIBS = $(PART_VIEWS)/trk_part_fast.lib
EXTRA_TYP_LIBS = $(PART_VIEWS)/trk_part_typ.lib
EXTRA_GDS = $(TRK_BUILD)/trk_part/results/6_final.gds
include $(TRK_ROOT)/flow/common.mk

# outline: bottom leg from the partitions, upright from the area
# channels hold a riser pair of the grid, 16 um, with room to the partitions' edges
export TOP_CHANNEL = 24
export TOP_SPINE_HEIGHT = 160
export TOP_UTILIZATION = 0.62
# upright: the west channel with the pins, the channel between the second and third
# prediction memories, the projection column before the line-of-sight table, and the least
# height of the region under the memories (doc/integration.rst, Upright)
export TOP_WEST_CHANNEL = 60
export TOP_MEMORY_CHANNEL = 130
export TOP_PROJECTION_COLUMN = 90
export TOP_LOWER_REGION = 60
export FOOTPRINT_TCL = $(TRK_ROOT)/flow/trk_top/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_top/pdn.tcl
export POST_PDN_TCL = $(TRK_ROOT)/flow/trk_top/pdn_taps.tcl

# clock tree: muxes kept, and the pclk tree matched to the clk tree for shift before repair
export PRE_CTS_TCL = $(TRK_ROOT)/flow/trk_top/pre_cts.tcl
export POST_CTS_TCL = $(TRK_ROOT)/flow/trk_top/post_cts.tcl

# routing: signals up to TopMetal1, TopMetal2 for the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# repair margins
# sign-off extracts the slow corner with 12% more wire capacitance than the flow's nominal
# rules, which left a weak gate on a long spine wire 0.1 ns short
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.15

# repair on extracted wires after detailed routing: slew and capacitance, nets longer than
# 800 um, then setup and hold. Slew and capacitance are repaired again on the new routes,
# since the first pass sizes its buffers on estimated wires. The wires are extracted as at
# sign-off (flow/extract_wires.tcl), and the setup margin covers the rest of the difference
# between the two extraction engines, about 3% of wire capacitance. Then the pclk tree is
# matched to the clk tree once more (flow/trk_top/post_route.tcl). The flow
# stops at a shift gap over 0.5 ns, which leaves 0.1 ns of the budget's 0.6 ns for sign-off's
# own extraction and the partition's insertion taken on its own.
export POST_DETAIL_ROUTE_TCL = $(TRK_ROOT)/flow/trk_top/post_route.tcl
export PART_CLOCK_VIEW = $(PART_VIEWS)/trk_part_clock.tcl
export SHIFT_GAP_LIMIT = 0.5
export ECO_SETUP_MARGIN = 0.1
export ECO_MAX_WIRE_LENGTH = 800
# the hold repair mends only the ends under this margin and pads no other, so the margin
# is what the layout keeps in hand against sign-off's reading
export ECO_HOLD_MARGIN = 0.15
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15
