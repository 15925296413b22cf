SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# use 4 threads for each level when both run side by side (make -j2 THREADS=4)
THREADS ?= 8
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk

RTL_FILES = $(filter %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_COMMON = flow/common.mk flow/tracks.tcl flow/tapcell.tcl flow/fastroute.tcl flow/extract_wires.tcl \
              flow/scan_swap.tcl flow/scan_stitch.tcl flow/post_cts.tcl flow/report_stage.tcl flow/eco_setup.tcl flow/keep_flags.tcl \
              flow/clock_latency.tcl

orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base
PART_RESULTS = $(call orfs_results,trk_part)
TOP_RESULTS = $(call orfs_results,trk_top)

.PHONY: ci gate-part gate-top all synth-part place-part cts-part route-part abstract-part equiv-part early-part \
        finish-part finish-top synth-top place-top cts-top route-top equiv-top early-top check pictures ci-flow \
        equiv-rtl equiv-rtl-part equiv-rtl-top array-test march-bench corr-bench \
        handoff clean FORCE \
        flat-timing flat-clock flat-cases scan-part scan-top array-test-part array-test-top \
        hold-area utilization ir-sum ir-report reset-x own-cases signoff mutant-proofs
all: place-top

# input stamps
# a stage runs again when the content of its inputs changes (sha256 in build/stamps), not
# their dates, because a checkout lays every file anew while build/ is kept. The settings are
# the tools' own options for the stage, from tools/tools.mk.
# $(call input_stamp,NAME,FILES,STAGES BEFORE,SETTINGS)
define input_stamp
$(BUILD)/stamps/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call input_stamp,synth-part,$$(RTL_FILES) constraints/trk_part.sdc tools/synth.tcl,,$$(SYNTH_SETTINGS)))
$(BUILD)/trk_part/synth.done: $(BUILD)/stamps/synth-part.sha
	$(call synthesize,trk_part,$(BUILD)/trk_part/synth,constraints/trk_part.sdc,,$(RTL_FILES))
	touch $@
synth-part: $(BUILD)/trk_part/synth.done

$(eval $(call input_stamp,synth-top,$$(RTL_FILES) constraints/trk_top.sdc tools/synth.tcl,,$$(SYNTH_SETTINGS)))
$(BUILD)/trk_top/synth.done: $(BUILD)/stamps/synth-top.sha
	$(call synthesize,trk_top,$(BUILD)/trk_top/synth,constraints/trk_top.sdc,trk_part,$(RTL_FILES))
	touch $@
synth-top: $(BUILD)/trk_top/synth.done

# floorplan and placement, leaving 2_floorplan.odb and 3_place.odb
# $(call place_level,LEVEL)
define place_level
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1)) do-1_synth do-floorplan do-place > $(BUILD)/$(1)/place.log 2>&1 || { tail -40 $(BUILD)/$(1)/place.log; exit 1; }
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl REPORT_STAGE=3_place > $(BUILD)/$(1)/report_place.log 2>&1
	mkdir -p $(BUILD)/$(1)/results
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/results/1_synth.v
	cp $(call orfs_results,$(1))/2_floorplan.odb $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.def $(BUILD)/$(1)/results/
	cp $(call orfs_reports,$(1))/3_place.* $(BUILD)/$(1)/results/
	cat $(call orfs_reports,$(1))/3_place.summary
endef

$(eval $(call input_stamp,place-part,$$(BUILD)/trk_part/synth/trk_part.v constraints/trk_part.sdc $$(FLOW_COMMON) $$(wildcard flow/trk_part/*),$$(BUILD)/trk_part/synth.done,$$(LAYOUT_TOOL_OPTIONS)))
$(BUILD)/trk_part/place.done: $(BUILD)/stamps/place-part.sha
	$(call place_level,trk_part)
	touch $@
place-part: $(BUILD)/trk_part/place.done

# clock tree, whose 4_cts.odb also gives the partition's views
$(BUILD)/trk_part/cts.done: $(BUILD)/trk_part/place.done
	$(call layout_flow,trk_part) do-cts > $(BUILD)/trk_part/cts.log 2>&1 || { tail -40 $(BUILD)/trk_part/cts.log; exit 1; }
	cp $(PART_RESULTS)/4_cts.odb $(BUILD)/trk_part/results/
	touch $@
$(BUILD)/trk_top/cts.done: $(BUILD)/trk_top/place.done
	$(call layout_flow,trk_top) do-cts > $(BUILD)/trk_top/cts.log 2>&1 || { tail -40 $(BUILD)/trk_top/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.odb $(BUILD)/trk_top/results/
	touch $@
cts-part: $(BUILD)/trk_part/cts.done
cts-top: $(BUILD)/trk_top/cts.done

# partition views for the top, one Liberty per corner in a session of its own
# the views are written after the partition's clock tree so that its clock pin carries the
# tree's root and its arcs the tree's latency. They also wait for its routing because the
# LEF's antenna values are read from the routed partition. The clk insertion from the routed
# partition lets the top match its shift trees to the partition's registers.
PART_VIEWS = $(BUILD)/trk_part/views
$(BUILD)/trk_part/views.done: $(BUILD)/trk_part/cts.done $(BUILD)/trk_part/route.done \
                              flow/write_views.tcl flow/pin_antennas.tcl flow/clock_view.tcl flow/clock_latency.tcl
	rm -rf $(PART_VIEWS) && mkdir -p $(PART_VIEWS)
	for corner in slow fast typ; do \
		$(call layout_flow,trk_part) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl VIEW_STAGE=4_cts \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(PART_VIEWS)) TRK_VIEW=1 > $(PART_VIEWS)/$$corner.log 2>&1 \
			|| { tail -20 $(PART_VIEWS)/$$corner.log; exit 1; }; \
		test -s $(PART_VIEWS)/trk_part_$$corner.lib || { tail -20 $(PART_VIEWS)/$$corner.log; exit 1; }; \
	done
	$(call layout_flow,trk_part) run RUN_SCRIPT=$(CURDIR)/flow/pin_antennas.tcl VIEW_STAGE=5_route \
		VIEW_DIR=$(abspath $(PART_VIEWS)) > $(PART_VIEWS)/antennas.log 2>&1 \
		|| { tail -20 $(PART_VIEWS)/antennas.log; exit 1; }
	$(call layout_flow,trk_part) run RUN_SCRIPT=$(CURDIR)/flow/clock_view.tcl VIEW_STAGE=5_route \
		VIEW_DIR=$(abspath $(PART_VIEWS)) > $(PART_VIEWS)/clock.log 2>&1 \
		|| { tail -20 $(PART_VIEWS)/clock.log; exit 1; }
	test -s $(PART_VIEWS)/trk_part_clock.tcl
	touch $@
abstract-part: $(BUILD)/trk_part/views.done

$(eval $(call input_stamp,place-top,$$(BUILD)/trk_top/synth/trk_top.v $$(PART_VIEWS)/trk_part.lef $$(PART_VIEWS)/trk_part_slow.lib $$(PART_VIEWS)/trk_part_fast.lib $$(PART_VIEWS)/trk_part_clock.tcl constraints/trk_top.sdc $$(FLOW_COMMON) $$(wildcard flow/trk_top/*),$$(BUILD)/trk_top/synth.done $$(BUILD)/trk_part/views.done,$$(LAYOUT_TOOL_OPTIONS)))
$(BUILD)/trk_top/place.done: $(BUILD)/stamps/place-top.sha
	$(call place_level,trk_top)
	touch $@
place-top: $(BUILD)/trk_top/place.done

# routing
# $(call route_level,LEVEL)
define route_level
	$(call layout_flow,$(1)) do-route > $(BUILD)/$(1)/route.log 2>&1 || { tail -40 $(BUILD)/$(1)/route.log; exit 1; }
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl REPORT_STAGE=5_route > $(BUILD)/$(1)/report_route.log 2>&1
	cp $(call orfs_results,$(1))/5_route.odb $(call orfs_results,$(1))/5_route.def $(BUILD)/$(1)/results/
	cp $(call orfs_reports,$(1))/5_route.* $(BUILD)/$(1)/results/
	cat $(call orfs_reports,$(1))/5_route.summary
endef
$(BUILD)/trk_part/route.done: $(BUILD)/trk_part/cts.done
	$(call route_level,trk_part)
	touch $@
$(BUILD)/trk_top/route.done: $(BUILD)/trk_top/cts.done
	$(call route_level,trk_top)
	touch $@
route-part: $(BUILD)/trk_part/route.done
route-top: $(BUILD)/trk_top/route.done

# floorplan and scan targets on the placed databases
check: $(BUILD)/trk_part/place.done $(BUILD)/trk_top/place.done
	CHECK_LEVEL=trk_part CHECK_ODB=$(BUILD)/trk_part/results/3_place.odb CHECK_CONFIG=flow/trk_part/config.mk \
		$(layout_script) scripts/check_floorplan.tcl
	CHECK_LEVEL=trk_top CHECK_ODB=$(BUILD)/trk_top/results/3_place.odb CHECK_CONFIG=flow/trk_top/config.mk \
		$(layout_script) scripts/check_floorplan.tcl

# early sign-off: constraints and taps on the placed layout
early-part: $(BUILD)/trk_part/place.done
	signoff run signoff/trk_part.toml --early $(BUILD)/trk_part/results/3_place.def
early-top: $(BUILD)/trk_top/place.done
	signoff run signoff/trk_top.toml --early $(BUILD)/trk_top/results/3_place.def

# equivalence of the last netlist of each level with the RTL
# $(call prove_level,LEVEL,BLACKBOXES)
define prove_level
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl NETLIST_STAGE=1_synth > $(BUILD)/$(1)/netlist.log 2>&1
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl NETLIST_STAGE=$(LAST_STAGE) >> $(BUILD)/$(1)/netlist.log 2>&1
	$(call equivalence,$(1),$(realpath $(BUILD))/$(1)/equivalence,$(call orfs_results,$(1))/$(LAST_STAGE).eqlayout.v,$(2),$(addprefix $(CURDIR)/,$(RTL_FILES)),$(BUILD)/$(1)/synth/hints,$(call orfs_results,$(1))/1_synth.eq.v,$(call orfs_results,$(1))/1_synth.eqlayout.v)
endef
equiv-part: $(BUILD)/trk_part/place.done
	$(call prove_level,trk_part,)
equiv-top: $(BUILD)/trk_top/place.done
	$(call prove_level,trk_top,trk_part)
LAST_STAGE ?= 3_place

# the RTL against that of release 1.3, with test_mode at 0, through the synthesized netlist.
# The golden is a copy of the release's RTL in which the correction read's retry register is
# held at 0, as the proof on the release's own RTL shows it to be (Integration chapter).
# It holds at release 1.4 (30dce8c), where it is run; the present RTL reads the prediction
# memories and discards corrections differently, so make signoff leaves it out.
RELEASE ?= 261d6fc
RELEASE_RTL ?= $(BUILD)/release_rtl/$(RELEASE)
RELEASE_GOLDEN = $(BUILD)/release_rtl/$(RELEASE)-golden
release_files = $(addprefix $(abspath $(RELEASE_GOLDEN))/,$(shell git show $(RELEASE):$(1) | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))
$(RELEASE_RTL)/rtl:
	mkdir -p $(RELEASE_RTL)
	git archive $(RELEASE) rtl | tar -x -C $(RELEASE_RTL)
$(RELEASE_GOLDEN)/rtl: | $(RELEASE_RTL)/rtl
	bash tests/formal/corr_read_grant.sh $(BUILD)/formal/corr_read_grant_release $(RELEASE_RTL)/rtl
	rm -rf $(RELEASE_GOLDEN) && mkdir -p $(RELEASE_GOLDEN)
	cp -r $(RELEASE_RTL)/rtl $(RELEASE_GOLDEN)/
	python3 tests/formal/corr_read_golden.py $(RELEASE_GOLDEN)/rtl/trk_loop.sv
equiv-rtl-part: $(BUILD)/trk_part/synth.done | $(RELEASE_GOLDEN)/rtl
	$(call equivalence_release,trk_part,$(realpath $(BUILD))/trk_part/equivalence_release,$(call release_files,designs/trk_part.json),,$(BUILD)/trk_part/synth/trk_part.v,$(BUILD)/trk_part/synth/hints)
equiv-rtl-top: $(BUILD)/trk_top/synth.done | $(RELEASE_GOLDEN)/rtl
	$(call equivalence_release,trk_top,$(realpath $(BUILD))/trk_top/equivalence_release,$(call release_files,design.json),trk_part,$(BUILD)/trk_top/synth/trk_top.v,$(BUILD)/trk_top/synth/hints)
equiv-rtl: equiv-rtl-part equiv-rtl-top

# the latch arrays' march in RTL simulation, all engines of the top
array-test:
	bash scripts/array_test.sh

# the test sequence in test mode at the ports of both levels, then function on scan_clk
march-bench:
	bash scripts/march_bench.sh part
	bash scripts/march_bench.sh top

# prediction stream against the projection, and corrections against reconfiguration, on the
# RTL in RTL_DIR (make corr-bench RTL_DIR=../other/rtl)
corr-bench:
	bash scripts/corr_bench.sh $(RTL_DIR)

# layout pictures for runs/
IMAGE_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
# PICTURE_STAGE: 3_place after placement, 6_final once both levels are finished
PICTURE_STAGE ?= 3_place
picture_done = $(if $(filter 6_%,$(PICTURE_STAGE)),final.done,place.done)
picture_name = $(if $(filter 6_%,$(PICTURE_STAGE)),final,place)
pictures: $(BUILD)/trk_part/$(picture_done) $(BUILD)/trk_top/$(picture_done)
	IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$(PART_RESULTS)/$(PICTURE_STAGE).def IMAGE_PNG=runs/trk_part_$(picture_name).png \
		IMAGE_WIDTH=480 $(layout_picture) flow/save_image.tcl > $(BUILD)/trk_part/picture.log 2>&1
	IMAGE_LEFS='$(IMAGE_LEFS) $(PART_VIEWS)/trk_part.lef' IMAGE_DEF=$(TOP_RESULTS)/$(PICTURE_STAGE).def \
		IMAGE_PNG=runs/trk_top_$(picture_name).png IMAGE_WIDTH=1600 \
		$(layout_picture) flow/save_image.tcl > $(BUILD)/trk_top/picture.log 2>&1

# the flow's gate on the last stage of each level, in both sign-off modes, against signoff/pending
GATE_STAGE ?= 5_route
# $(call gate_level,LEVEL)
define gate_level
	rm -rf $(BUILD)/$(1)/gate && mkdir -p $(BUILD)/$(1)/gate
	for mode in func shift; do \
		$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/gate.tcl GATE_STAGE=$(GATE_STAGE) GATE_MODE=$$mode \
			GATE_OUT=$(abspath $(BUILD))/$(1)/gate/gate_$$mode.txt > $(BUILD)/$(1)/gate/gate_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD)/$(1)/gate/gate_$$mode.log; exit 1; }; \
	done
	python3 scripts/flow_gate.py $(1) $(BUILD)/$(1)/gate $(if $(filter 5_% 6_%,$(GATE_STAGE)),$(call orfs_reports,$(1))/5_route_drc.rpt)
endef
gate-part: $(BUILD)/trk_part/route.done
	$(call gate_level,trk_part)
gate-top: $(BUILD)/trk_top/route.done
	$(call gate_level,trk_top)

# what CI runs of the flow
ci-flow: check early-part early-top equiv-part equiv-top route-part route-top gate-part gate-top

# the test command
ci:
	bash scripts/ci.sh

# scan shift simulation of each level's routed netlist, through every chain
scan-part: $(BUILD)/trk_part/final.done
	SCAN_SHIFT_PART=$(BUILD)/trk_part/results/6_final.v SCAN_SHIFT_WORK=$(BUILD)/scan_shift \
		scripts/scan_shift.sh trk_part
scan-top: $(BUILD)/trk_top/final.done
	SCAN_SHIFT_PART=$(BUILD)/trk_part/results/6_final.v SCAN_SHIFT_TOP=$(BUILD)/trk_top/results/6_final.v \
		SCAN_SHIFT_WORK=$(BUILD)/scan_shift scripts/scan_shift.sh trk_top

# march test of the latch arrays on each level's routed netlist, once without a fault and once
# for each fault forced into an array, with the level's ARRAY_TEST_CYCLES of the Design
# specification as its capture clocks. The runs go side by side on two simulator threads each.
ARRAY_GATES_JOBS ?= $(shell expr $(THREADS) / 2 \| 1)
ARRAY_GATES_SETTINGS = ARRAY_GATES_WORK=$(BUILD)/array_test_gates ARRAY_GATES_JOBS=$(ARRAY_GATES_JOBS) SIM_THREADS=2
array-test-part: $(BUILD)/trk_part/final.done
	$(ARRAY_GATES_SETTINGS) ARRAY_GATES_CYCLES=100 ARRAY_GATES_PART=$(BUILD)/trk_part/results/6_final.v \
		scripts/array_test_gates.sh trk_part
array-test-top: $(BUILD)/trk_top/final.done
	$(ARRAY_GATES_SETTINGS) ARRAY_GATES_CYCLES=200 ARRAY_GATES_PART=$(BUILD)/trk_part/results/6_final.v \
		ARRAY_GATES_TOP=$(BUILD)/trk_top/results/6_final.v scripts/array_test_gates.sh trk_top

# flat timing and clock tree of both levels, from the full sign-off runs' netlists and parasitics
FLAT = $(BUILD)/flat
flat-timing:
	rm -rf $(FLAT)/timing && mkdir -p $(FLAT)/timing
	status=0; for corner in slow fast; do \
		FLAT_CORNER=$$corner FLAT_OUT=$(abspath $(FLAT))/timing $(layout_script) scripts/flat_timing.tcl \
			> $(FLAT)/timing/$$corner.log 2>&1 || status=1; \
		cat $(FLAT)/timing/flat_timing_$$corner.txt || { tail -20 $(FLAT)/timing/$$corner.log; status=1; }; \
	done; exit $$status
flat-clock:
	rm -rf $(FLAT)/clock && mkdir -p $(FLAT)/clock
	FLAT_OUT=$(abspath $(FLAT))/clock $(layout_script) scripts/flat_clock.tcl > $(FLAT)/clock/slow.log 2>&1 \
		|| { cat $(FLAT)/clock/flat_clock_slow.txt || tail -20 $(FLAT)/clock/slow.log; exit 1; }
	cat $(FLAT)/clock/flat_clock_slow.txt
flat-cases:
	FLAT_OUT=$(abspath $(FLAT)) tests/cases/flat_timing.sh $(layout_script)
	FLAT_OUT=$(abspath $(FLAT)) tests/cases/flat_clock.sh $(layout_script)

# targets that sign-off does not measure, on the routed levels
orfs_logs = $(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
CHECKS_DIR ?= $(BUILD)/checks
IR_PART_RUN ?= $(BUILD)/signoff/trk_part
IR_TOP_RUN ?= $(BUILD)/signoff/trk_top
IR_PART_REPORT ?= $(IR_PART_RUN)/report.json
IR_TOP_REPORT ?= $(IR_TOP_RUN)/report.json
hold-area: $(BUILD)/trk_part/route.done $(BUILD)/trk_top/route.done
	status=0; for level in trk_part trk_top; do \
		HOLD_LEVEL=$$level HOLD_ODB=$(BUILD)/$$level/results/$(GATE_STAGE).odb HOLD_LOGS=$(call orfs_logs,$$level) \
			$(layout_script) scripts/hold_area.tcl || status=1; \
	done; exit $$status
utilization: $(BUILD)/trk_part/route.done $(BUILD)/trk_top/route.done
	mkdir -p $(CHECKS_DIR)
	UTIL_LEVEL=trk_part UTIL_ODB=$(BUILD)/trk_part/results/$(GATE_STAGE).odb UTIL_CONFIG=flow/trk_part/config.mk \
		UTIL_FIGURES=$(CHECKS_DIR)/utilization_trk_part.txt $(layout_script) scripts/utilization.tcl
	UTIL_LEVEL=trk_top UTIL_ODB=$(BUILD)/trk_top/results/$(GATE_STAGE).odb UTIL_CONFIG=flow/trk_top/config.mk \
		UTIL_PART_FIGURES=$(CHECKS_DIR)/utilization_trk_part.txt $(layout_script) scripts/utilization.tcl
ir-sum:
	python3 scripts/ir_sum.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT)

# static IR analysis of each level again at 1.25 times every instance power
# the drop maps need Debian's python3-pil, which the Python on PATH may lack
IR_REPORT ?= $(BUILD)/ir_report
IR_PYTHON ?= /usr/bin/python3
IR_SCALE := 1.25
ir-report:
	rm -rf $(IR_REPORT) && mkdir -p $(IR_REPORT)/rerun/trk_part $(IR_REPORT)/rerun/trk_top
	for net in VDD VSS; do \
		for level in trk_part trk_top; do \
			run=$$([ $$level = trk_part ] && echo $(IR_PART_RUN) || echo $(IR_TOP_RUN)); \
			$(signoff_db_python) scripts/ir_rerun.py --run $$run --net $$net --scale $(IR_SCALE) \
				--out $(IR_REPORT)/rerun/$$level > $(IR_REPORT)/rerun/$$level/$$net.log 2>&1 \
				|| { tail -20 $(IR_REPORT)/rerun/$$level/$$net.log; exit 1; }; \
			tail -1 $(IR_REPORT)/rerun/$$level/$$net.log; \
		done; \
	done
	$(IR_PYTHON) scripts/ir_report.py --part $(IR_PART_RUN) --top $(IR_TOP_RUN) --rerun $(IR_REPORT)/rerun \
		--scale $(IR_SCALE) --out $(IR_REPORT)

# four-state reset of the top's RTL: no control output unknown after reset
reset-x:
	scripts/reset_x.sh

# proofs that a surviving mutant changes nothing that the block's readers take
mutant-proofs: | $(RELEASE_RTL)/rtl
	bash tests/formal/sram_read_issued.sh $(BUILD)/formal/sram_read_issued
	bash tests/formal/apb_slot.sh $(BUILD)/formal/apb_slot
	bash tests/formal/loop_history.sh $(BUILD)/formal/loop_history
	bash tests/formal/corr_read_grant.sh $(BUILD)/formal/corr_read_grant
	bash tests/formal/corr_read_grant.sh $(BUILD)/formal/corr_read_grant_release $(RELEASE_RTL)/rtl

# each own check on bad inputs, where it must fail
own-cases: flat-cases $(BUILD)/trk_part/route.done $(BUILD)/trk_top/route.done
	LAYOUT_SCRIPT='$(layout_script)' BUILD=$(BUILD) bash tests/cases/hold_area.sh $(CHECKS_DIR)/cases
	LAYOUT_SCRIPT='$(layout_script)' BUILD=$(BUILD) bash tests/cases/utilization.sh $(CHECKS_DIR)/cases
	python3 tests/cases/ir_sum.py $(CHECKS_DIR)/cases/ir
	$(IR_PYTHON) tests/cases/ir_report.py $(CHECKS_DIR)/cases/ir_report
	for kind in skip cross hold; do SCAN_SHIFT_WORK=$(BUILD)/scan_shift_cases bash tests/cases/scan_shift_broken.sh $$kind || exit 1; done
	bash tests/cases/reset_x_bad.sh
	bash tests/cases/read_issued_bad.sh
	bash tests/cases/apb_slot_bad.sh
	bash tests/cases/loop_history_bad.sh
	bash tests/cases/corr_read_grant_bad.sh
	python3 tests/cases/march_bench_bad.py $(BUILD)/march_bench_bad
	bash tests/cases/corr_bench_bad.sh
	bash tests/cases/pred_count_bad.sh
	bash tests/cases/recommended_drc_bad.sh
	LAYOUT_SCRIPT='$(layout_script)' BUILD=$(BUILD) bash tests/cases/floorplan_facing.sh $(CHECKS_DIR)/cases/floorplan
	LAYOUT_SCRIPT='$(layout_script)' KIT_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		bash tests/cases/handoff_bad.sh $(HANDOFF) $(CHECKS_DIR)/cases/handoff

# the release check: every level from this checkout to GDS, sign-off and the own checks
signoff:
	bash scripts/signoff.sh

# final database, GDS, netlist and parasitics
# $(call finish_level,LEVEL)
define finish_level
	$(call layout_flow,$(1)) do-finish do-gds > $(BUILD)/$(1)/finish.log 2>&1 || { tail -40 $(BUILD)/$(1)/finish.log; exit 1; }
	cp $(foreach x,odb def gds v sdc,$(call orfs_results,$(1))/6_final.$(x)) $(BUILD)/$(1)/results/
	if [ -f $(call orfs_results,$(1))/6_final.spef ]; then cp $(call orfs_results,$(1))/6_final.spef $(BUILD)/$(1)/results/; fi
endef
$(BUILD)/trk_part/final.done: $(BUILD)/trk_part/route.done
	$(call finish_level,trk_part)
	touch $@
$(BUILD)/trk_top/final.done: $(BUILD)/trk_top/route.done $(BUILD)/trk_part/final.done
	$(call finish_level,trk_top)
	touch $@
finish-part: $(BUILD)/trk_part/final.done
finish-top: $(BUILD)/trk_top/final.done

# hand-off views of both levels from the final layouts, each read back once
# the partition's LEF and Liberty are those of its views step, and the top's timing models
# are written one corner to a session as the partition's are
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
# $(call handoff_level,LEVEL)
define handoff_level
	cp $(BUILD)/$(1)/results/6_final.odb $(HANDOFF)/$(1).odb
	cp $(BUILD)/$(1)/results/6_final.gds $(HANDOFF)/$(1).gds
	cp $(BUILD)/$(1)/results/6_final.def $(HANDOFF)/$(1).def
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl HANDOFF_DIR=$(abspath $(HANDOFF)) \
		HANDOFF_ODB=$(abspath $(BUILD))/$(1)/results/6_final.odb > $(HANDOFF_LOGS)/$(1)_views.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_views.log; exit 1; }
	for mode in func shift; do \
		$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)) \
			HANDOFF_ODB=$(abspath $(BUILD))/$(1)/results/6_final.odb > $(HANDOFF_LOGS)/$(1)_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$$mode.log; exit 1; }; \
	done
endef
handoff: $(BUILD)/trk_part/final.done $(BUILD)/trk_top/final.done $(BUILD)/trk_part/views.done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(PART_VIEWS)/trk_part.lef $(PART_VIEWS)/trk_part_slow.lib $(PART_VIEWS)/trk_part_typ.lib $(PART_VIEWS)/trk_part_fast.lib $(HANDOFF)/
	$(call handoff_level,trk_part)
	$(call handoff_level,trk_top)
	for corner in slow typ fast; do \
		$(call layout_flow,trk_top) run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF)) \
			HANDOFF_ODB=$(abspath $(BUILD))/trk_top/results/6_final.odb > $(HANDOFF_LOGS)/trk_top_model_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_LOGS)/trk_top_model_$$corner.log; exit 1; }; \
		test -s $(HANDOFF)/trk_top_$$corner.lib || { tail -20 $(HANDOFF_LOGS)/trk_top_model_$$corner.log; exit 1; }; \
	done
	LAYOUT_SCRIPT='$(layout_script)' KIT_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_LOGS)
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LOGS)/readback.txt > $(HANDOFF_LOGS)/MANIFEST
	mv $(HANDOFF_LOGS)/MANIFEST $(HANDOFF)/MANIFEST

clean:
	rm -rf $(BUILD)/trk_part $(BUILD)/trk_top $(BUILD)/stamps $(HANDOFF) $(HANDOFF_LOGS)
