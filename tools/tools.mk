# The tools behind each step, and their own options. The project's Makefile names only the
# variables and functions below.
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
OPENROAD := openroad

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis: $(call synthesize,TOP,OUT,SDC,BLACKBOXES,SOURCES)
SYNTH_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_SETTINGS = $(GATESYN) $(SYNTH_LIBS) $(SYNTH_DONT_USE)
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_RTL='$(5)' \
	SYNTH_THREADS='$(THREADS)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_TECH_LEF='$(KIT_DIR)/lef/sg13g2_tech.lef' SYNTH_WIRE_RC='$(KIT_DIR)/setRC.tcl' \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-040|FLOW-046|SDC-00[0-9])\]' $(2)/synth.log || true
endef

# layout: the stock flow of OpenROAD-flow-scripts, run on laypnr
# $(call layout_flow,LEVEL) followed by the flow's targets
# ECO_REPAIR_OPTIONS: laypnr's repair on a routed database changes a few cells at a time
# ECO_HOLD_OPTIONS: its hold repair there mends the ends that miss the margin and pads no
# end that meets it, since each call otherwise pads the narrowly met ends with up to 0.6%
# of the cell area (RSZ-9495)
# OR_ARGS: every layout step runs at laypnr's high effort, whose setup repair also writes
# logic anew. At normal effort the partition's loop unit and the top's projection missed
# by 0.141 and 0.062 ns after routing, the repair stopping with room left (RSZ-9933).
LAYOUT_TOOL_OPTIONS := OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr OR_ARGS='-effort high' ECO_REPAIR_OPTIONS=-few_cells \
	ECO_HOLD_OPTIONS=-hold_missed_only
define layout_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
	TRK_ROOT=$(CURDIR) TRK_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) $(LAYOUT_TOOL_OPTIONS)
endef

# a plain script in the layout tool, on a saved database
define layout_script
$(LAYPNR) -exit -no_splash -threads $(THREADS)
endef

# pictures come from OpenROAD's own viewer, which reads the layout as DEF
define layout_picture
QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash
endef

# a Python script on a sign-off database, one thread. laypnr refuses the schema of the
# databases that sign-off writes (ORD-0054), so OpenROAD runs these.
define signoff_db_python
$(OPENROAD) -python -no_splash -exit -threads 1
endef

# equivalence of the last netlist with the RTL, in two proofs: the synthesized netlist against
# the RTL, guided by synthesis's hints, and the layout's netlist against the synthesized one,
# register by register with scan held off
# $(call equivalence,TOP,DIR,LAYOUT NETLIST,BLACKBOXES,SOURCES,HINTS,SYNTHESIZED NETLIST,
#   SYNTHESIZED NETLIST FOR THE LAYOUT PROOF)
# eqcheck refuses links and inputs in its own folder: DIR is a real path, inputs lie in DIR/*/in
define equivalence
	rm -rf $(2) && mkdir -p $(2)/rtl/in $(2)/layout/in
	$(GATESYN) ref --top $(1) $(foreach b,$(4),--blackbox $(b)) --remove-port scan_out \
		$(foreach l,$(EQ_LIBS),--lib $(l)) --findings $(2)/rtl/findings.txt \
		-o $(2)/rtl/in/ref.v $(5) > $(2)/rtl/ref.log 2>&1 || { tail -5 $(2)/rtl/ref.log; exit 1; }
	! grep -E '^(undriven|z) ' $(2)/rtl/findings.txt
	cp $(7) $(2)/rtl/in/net.v
	cp -r $(6) $(2)/rtl/in/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQ_LIBS),'$(l)'))]" \
		"mode: replace" \
		"golden_x: $(EQ_GOLDEN_X_$(1))" \
		"coarse_cells: true" \
		"control_rule: off" \
		"clock: [$(EQ_CLOCKS_$(1))]" \
		"constants: {scan_en: 0}" \
		"reset: {$(EQ_RESET_$(1))}" \
		"reset_cycles: 3" \
		"unset_registers: chosen_after_reset" \
		"hints: ['in/hints']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" > $(2)/rtl/job.yaml
	sed -n 's/^# the job needs //p' $(6)/hints.lec >> $(2)/rtl/job.yaml
	cp $(8) $(2)/layout/in/gold.v
	cp $(3) $(2)/layout/in/net.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/gold.v']" \
		"  - ['in/net.v']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQ_LIBS) $(EQ_BLOCK_LIBS_$(1)),'$(l)'))]" \
		$(EQ_LAYOUT_KEYS_$(1)) \
		"control_rule: off" \
		"clock: [$(EQ_CLOCKS_$(1))]" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" > $(2)/layout/job.yaml
	cd $(2)/layout && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 $(2)/layout/eqcheck.log; exit $$status
	cd $(2)/rtl && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 $(2)/rtl/eqcheck.log; exit $$status
endef
EQ_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
           $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
comma := ,
space := $(subst ,, )
EQ_BLOCK_LIBS_trk_top = $(abspath $(BUILD))/trk_part/views/trk_part_typ.lib
EQ_RESET_trk_part := rst_n: 0
# the loop unit can read past the ends of its slot arrays, where the RTL gives x and synthesis
# any value, so the partition's proof takes an x of the RTL as a don't-care. An undriven net or
# a z would then pass unseen, so the findings of the reference must hold neither.
EQ_GOLDEN_X_trk_part := dont_care
EQ_GOLDEN_X_trk_top := free
EQ_RESET_trk_top := rst_n: 0, prst_n: 0
# layout against synthesis: register by register, but at the top, where the lockup latch has
# no partner, with free registers from a reset
EQ_LAYOUT_KEYS_trk_part := "registers: paired"
EQ_LAYOUT_KEYS_trk_top := "mode: replace" "reset: {$(EQ_RESET_trk_top)}" "reset_cycles: 3"
EQ_CLOCKS_trk_part := 'clk'
EQ_CLOCKS_trk_top := 'clk', 'pclk', 'scan_clk'

# the present RTL against a release's RTL in functional mode: the release's RTL as the golden
# and the synthesized netlist of the present RTL as the candidate, guided by the hints of that
# synthesis and with test_mode and scan_en held at 0. Together with the RTL proof above, which
# takes the same netlist to the present RTL, this takes the present RTL to the release's.
# $(call equivalence_release,TOP,DIR,RELEASE SOURCES,BLACKBOXES,SYNTHESIZED NETLIST,HINTS)
define equivalence_release
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach b,$(4),--blackbox $(b)) \
		$(foreach l,$(EQ_LIBS),--lib $(l)) --findings $(2)/findings.txt \
		-o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	! grep -E '^(undriven|z) ' $(2)/findings.txt
	cp $(5) $(2)/in/net.v
	cp -r $(6) $(2)/in/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQ_LIBS),'$(l)'))]" \
		"mode: replace" \
		"golden_x: $(EQ_GOLDEN_X_$(1))" \
		"coarse_cells: true" \
		"control_rule: off" \
		"clock: [$(EQ_CLOCKS_$(1))]" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"reset: {$(EQ_RESET_$(1))}" \
		"reset_cycles: 3" \
		"unset_registers: chosen_after_reset" \
		"hints: ['in/hints']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" > $(2)/job.yaml
	sed -n 's/^# the job needs //p' $(6)/hints.lec >> $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 $(2)/eqcheck.log; exit $$status
endef
