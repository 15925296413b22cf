# TRK_ROOT and TRK_BUILD come from the project's Makefile
export PLATFORM = ihp-sg13g2
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# no pad ring at either level
export LOAD_ADDITIONAL_FILES = 0

# corners, slow for setup and fast for hold
# routed wires are extracted once and their capacitance scaled to each corner, as sign-off does
export CORNERS = slow fast
export WIRE_CAP_SLOW = 1.12
export WIRE_CAP_FAST = 0.88
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(EXTRA_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(EXTRA_FAST_LIBS)
export LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(EXTRA_TYP_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) $(EXTRA_LEFS)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) $(EXTRA_GDS)

# the netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES = $(TRK_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TRK_ROOT)/constraints/$(DESIGN_NAME).sdc

# floorplan
export CORE_UTILIZATION = 30
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(TRK_ROOT)/flow/tracks.tcl
export TAPCELL_TCL = $(TRK_ROOT)/flow/tapcell.tcl
export FASTROUTE_TCL = $(TRK_ROOT)/flow/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(TRK_ROOT)/flow/keep_flags.tcl
export POST_FLOORPLAN_TCL = $(TRK_ROOT)/flow/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRK_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.2

# clock tree
# port budgets follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRK_ROOT)/flow/post_cts.tcl
export TRK_SDC = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
# the tree otherwise keeps to the smallest buffer, which takes 95 stages across the top's spine
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HOLD_SLACK_MARGIN = 0.1

# the metrics reports trace from test_mode through the clock muxes and never end
export SKIP_REPORT_METRICS = 1

# fill cells only, because decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
