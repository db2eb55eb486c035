# vcb build: RTL to GDS with OpenROAD-flow-scripts, bench, model and sign-off

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

RTL_FILES ?= rtl/vcb_pkg.sv $(filter-out rtl/vcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) VCB_RTL="$(RTL_FILES)" \
	$(if $(PIN_POSITIONS),PRE_IO_PLACEMENT_TCL=flow/pins_fixed.tcl VCB_PIN_POSITIONS=$(CURDIR)/$(PIN_POSITIONS)) \
	$(if $(CTS_POST_TCL),POST_CTS_TCL=$(CTS_POST_TCL))
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vcb/base
RELEASE_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/vcb/base
STAMPS = $(FLOW_WORK)/stamps

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place-gp place cts grt route finish eco bench bench-selftest model early signoff ci \
	timing-place timing-cts timing-final clock-schedule sram-hold layout-image check-floorplan check-floorplan-gp selftest \
	check-floorplan-selftest clock-schedule-selftest scan-shift scan-shift-selftest views views-selftest xcheck xcheck-selftest \
	xcheck-netlist xcheck-netlist-selftest rid-reset reset-timing checks checks-selftest clock-schedule-final sram-hold-final clean-flow \
	eco1-src eco1-model eco1-xcheck eco1-queue eco1-bench eco1-bench-selftest ci-flow ci-function lef-pins lef-pins-selftest \
	eco1-frozen eco1-frozen-check eco1-frozen-selftest signoff-release signoff-eco1 eco1-equiv-open eco1-equiv-open-selftest

all: finish

# Stage stamps
#
# A stage runs again when the content of its inputs changes, whatever the
# file dates. Its stamp is named by a hash of those inputs, the settings of
# its own section of flow/config.mk (comments aside) and the hash of the
# stage before.

comment := \#
section_hash = $(shell awk '/^$(comment) (Design|Synthesis|Floorplan|Placement|Clock tree|Global routing|Detailed routing|Finishing)$$/ {on = ($$0 == "$(comment) $(1)")} on && NF && !/^$(comment)/' flow/config.mk | sha256sum | cut -c1-16)
content_hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
chain_hash = $(shell echo $(1) | sha256sum | cut -c1-16)

SYNTH_HASH := $(call chain_hash,$(call content_hash,$(RTL_FILES) constraints/vcb_func.sdc constraints/vcb_flow.sdc) $(call section_hash,Design) $(call section_hash,Synthesis))
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH) $(call content_hash,flow/floorplan.tcl flow/scan_swap.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/layer_rc.tcl) $(call section_hash,Floorplan))
PLACE_GP_HASH := $(call chain_hash,$(FLOORPLAN_HASH) $(call content_hash,flow/pins.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/supplies.tcl) $(call section_hash,Placement) \
	$(if $(PIN_POSITIONS),$(call content_hash,flow/pins_fixed.tcl $(PIN_POSITIONS))))
PLACE_HASH := $(call chain_hash,$(PLACE_GP_HASH))
CTS_HASH := $(call chain_hash,$(PLACE_HASH) $(call content_hash,flow/cts_pre.tcl flow/cts_post.tcl flow/reset_tree.tcl flow/clock_tree.tcl flow/clock_wires.tcl flow/shift_hold.tcl constraints/vcb_func.sdc constraints/vcb_shift.sdc) $(call section_hash,Clock tree) \
	$(if $(CTS_POST_TCL),$(call content_hash,$(CTS_POST_TCL) flow/sram_trim.tcl)))
GRT_HASH := $(call chain_hash,$(CTS_HASH) $(call content_hash,flow/fastroute.tcl flow/supplies.tcl) $(call section_hash,Global routing))
ROUTE_HASH := $(call chain_hash,$(GRT_HASH) $(call section_hash,Detailed routing))
FINISH_HASH := $(call chain_hash,$(ROUTE_HASH) $(call section_hash,Finishing))
# The ECO stage's round script is release 1.0's flow/eco.tcl unless a level
# names its own; another script's hash also holds the number of rounds and
# the hold sessions that flow/eco_round.tcl runs (flow/eco_hold.tcl)
ECO_SCRIPT ?= flow/eco.tcl
ECO_ROUNDS ?= 1 2 3
ECO_HASH := $(call chain_hash,$(FINISH_HASH) $(call content_hash,flow/eco_extract.tcl $(ECO_SCRIPT)) \
	$(if $(filter flow/eco.tcl,$(ECO_SCRIPT)),,rounds $(ECO_ROUNDS) $(call content_hash,flow/eco_hold.tcl)))

# Run a stage: drop its old stamps, run ORFS, stamp on success
define run_stage
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/$(1).*
	$(2)
	touch $@
endef

$(STAMPS)/synth.$(SYNTH_HASH):
	$(call run_stage,synth,$(ORFS) clean_synth && $(ORFS) synth)

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	$(call run_stage,floorplan,$(ORFS) do-floorplan)

# Global placement, with the scan chains stitched after its first pass
$(STAMPS)/place_gp.$(PLACE_GP_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(call run_stage,place_gp,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/place_gp.$(PLACE_GP_HASH)
	$(call run_stage,place,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	$(call run_stage,cts,$(ORFS) do-cts && \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run)

$(STAMPS)/grt.$(GRT_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	$(call run_stage,grt,$(ORFS) do-5_1_grt)

$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/grt.$(GRT_HASH)
	$(call run_stage,route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(STAMPS)/finish.$(FINISH_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	$(call run_stage,finish,$(ORFS) do-finish && $(ORFS) do-gds)

# ECO on the routed design for the pins over a Liberty capacitance or slew
# limit; the final layout is the eco variant's. Rerouting moves neighbouring
# wires, so rounds of ECO_SCRIPT repeat until one finds nothing to change
# (as many as ECO_ROUNDS lists at most).
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/finish.$(FINISH_HASH)
	$(call run_stage,eco,mkdir -p $(RELEASE_FINAL) && \
		cp $(RESULTS)/6_final.odb $(RELEASE_FINAL)/eco_input.odb && cp $(RESULTS)/6_final.sdc $(RELEASE_FINAL)/eco_input.sdc && \
		for round in $(ECO_ROUNDS); do \
			$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract_$$round run && \
			$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_$$round run || exit 1; \
			if grep -q "^ECO: nothing to change" $(FLOW_WORK)/logs/ihp-sg13g2/vcb/eco/6_eco_$$round.log; then break; fi; \
			if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then echo "ECO: violations remain after $$round rounds"; exit 1; fi; \
			cp $(RELEASE_FINAL)/6_1_fill.odb $(RELEASE_FINAL)/eco_input.odb; \
		done && \
		cp $(RELEASE_FINAL)/eco_input.sdc $(RELEASE_FINAL)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=eco do-6_report && $(ORFS) FLOW_VARIANT=eco do-gds)

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place-gp: $(STAMPS)/place_gp.$(PLACE_GP_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
finish: $(STAMPS)/finish.$(FINISH_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)

# Reports and checks
#
# They read the final layout of VARIANT: eco1, the default, is ECO 1's
# (release 1.1), eco is release 1.0's (the routed design after its
# electrical ECO). Output folders of eco1 carry the suffix _eco1.
VARIANT ?= eco1
FINAL = $(FLOW_WORK)/results/ihp-sg13g2/vcb/$(VARIANT)
SUFFIX = $(if $(filter eco,$(VARIANT)),,_$(VARIANT))
ECO1_SPEF = $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/eco_slow.spef

timing-place: place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=3_place run

timing-cts: cts
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=4_cts run

timing-final: $(VARIANT)
	$(ORFS) FLOW_VARIANT=$(VARIANT) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=6_final run

# Clock tree figures and the skew schedule of a stage (4_cts by default)
SCHEDULE_STAGE ?= 4_cts
clock-schedule: cts
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_schedule.tcl VCB_STAGE=$(SCHEDULE_STAGE) \
		VCB_CONFIG=flow/config.mk RUN_LOG_NAME_STEM=clock_schedule_$(SCHEDULE_STAGE) run

# Hold at every SRAM input at slow and fast, with launch latencies, and setup
# at the bank enables
HOLD_STAGE ?= 4_cts
sram-hold: cts
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/sram_hold.tcl VCB_STAGE=$(HOLD_STAGE) \
		RUN_LOG_NAME_STEM=sram_hold_$(HOLD_STAGE) run

# Both on the final layout
clock-schedule-final: $(VARIANT)
	$(ORFS) FLOW_VARIANT=$(VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/clock_schedule.tcl VCB_STAGE=6_final \
		VCB_CONFIG=flow/config.mk RUN_LOG_NAME_STEM=clock_schedule_6_final run

sram-hold-final: $(VARIANT)
	$(ORFS) FLOW_VARIANT=$(VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/sram_hold.tcl VCB_STAGE=6_final \
		RUN_LOG_NAME_STEM=sram_hold_6_final run

# The README's picture of the routed design; ECO 1's shows its new cells
LAYOUT_IMAGE ?= doc/layout$(SUFFIX).png
layout-image: $(VARIANT)
	QT_QPA_PLATFORM=offscreen VCB_ODB=$(FINAL)/6_final.odb VCB_IMAGE=$(LAYOUT_IMAGE) \
		$(if $(SUFFIX),VCB_HIGHLIGHT=$(FINAL)/eco1_added.txt) openroad -no_init -exit scripts/layout_image.tcl

CHECK_FLOORPLAN = VCB_CONFIG=flow/config.mk VCB_FLOORPLAN=$(RESULTS)/2_1_floorplan.odb \
	openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: place
	VCB_PLACED=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

check-floorplan-gp: place-gp
	VCB_PLACED=$(RESULTS)/3_3_place_gp.odb VCB_GLOBAL_PLACEMENT=1 $(CHECK_FLOORPLAN)

# Each check must fail on a bad input made from the globally placed design
PLACED_FAULTS = flipped outside off_grid overlap supply
FAULT_LINE_flipped = bank 1 orientation
FAULT_LINE_outside = every SRAM inside the die
FAULT_LINE_off_grid = every SRAM on the
FAULT_LINE_overlap = no two SRAMs overlap
FAULT_LINE_supply = [0-9]* supply pins on VDD or VSS
SELFTEST = $(FLOW_WORK)/selftest

selftest: check-floorplan-selftest clock-schedule-selftest

check-floorplan-selftest: place-gp
	@mkdir -p $(SELFTEST)
	@for fault in $(PLACED_FAULTS); do \
		VCB_PLACED=$(RESULTS)/3_3_place_gp.odb VCB_FAULT=$$fault VCB_OUTPUT=$(SELFTEST)/$$fault.odb \
			openroad -no_init -exit tests/cases/placed_fault.tcl > $(SELFTEST)/$$fault.make.log 2>&1 || exit 1; \
		if VCB_PLACED=$(SELFTEST)/$$fault.odb VCB_GLOBAL_PLACEMENT=1 $(CHECK_FLOORPLAN) > $(SELFTEST)/$$fault.log 2>&1; then \
			echo "check-floorplan passed the fault $$fault"; exit 1; fi; \
		grep "^FAIL" $(SELFTEST)/$$fault.log; \
	done
	@grep -q "^FAIL  $(FAULT_LINE_flipped)" $(SELFTEST)/flipped.log
	@grep -q "^FAIL  $(FAULT_LINE_outside)" $(SELFTEST)/outside.log
	@grep -q "^FAIL  $(FAULT_LINE_off_grid)" $(SELFTEST)/off_grid.log
	@grep -q "^FAIL  $(FAULT_LINE_overlap)" $(SELFTEST)/overlap.log
	@grep -q "^FAIL  $(FAULT_LINE_supply)" $(SELFTEST)/supply.log
	@echo "check-floorplan fails on each of: $(PLACED_FAULTS)"

# The schedule check must fail on a tree with one SRAM clocked late
clock-schedule-selftest: cts
	@mkdir -p $(SELFTEST)
	$(ORFS) RUN_SCRIPT=$(CURDIR)/tests/cases/clock_sram_late.tcl RUN_LOG_NAME_STEM=selftest_clock run \
		> $(SELFTEST)/clock_sram_late.make.log 2>&1
	@if $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_schedule.tcl VCB_STAGE=selftest_clock \
		VCB_CONFIG=flow/config.mk RUN_LOG_NAME_STEM=selftest_schedule run > $(SELFTEST)/clock_schedule.log 2>&1; then \
		echo "clock-schedule passed an SRAM clocked late"; exit 1; fi
	@grep "^FAIL" $(SELFTEST)/clock_schedule.log
	@grep -q "^FAIL  u_bank0.u_data.u_mem/A_CLK within" $(SELFTEST)/clock_schedule.log
	@echo "clock-schedule fails on an SRAM clocked late"

# Hand-off views of the routed design: GDS, abstract LEF, netlists, SPEF per
# corner, Liberty per mode and corner, SDC per mode and the skew schedule.
# The target fails when the abstract differs from the GDS or a Liberty view
# from flat timing. VIEWS_RUN names the run in the views and their tables.
VIEWS ?= build/views$(SUFFIX)
VIEWS_RUN ?= $(shell git describe --always --dirty)
views: $(VARIANT)
	$(ORFS) FLOW_VARIANT=$(VARIANT) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views \
		VCB_ODB=$(FINAL)/6_final.odb VCB_GDS=$(FINAL)/6_final.gds VCB_VIEWS=$(VIEWS) VCB_RUN=$(VIEWS_RUN) run

# The views' checks must fail on bad inputs made from the views: the abstract
# with a pin moved or TopMetal2 obstructed, a Liberty view with one arc
# 100 ps off or with the slow figures at fast, and the clock figures with an
# SRAM clock pin missing or unreadable. A pin 0.3 ns late must show as FAIL
# in the schedule. The views folder is taken as make views left it, which
# writes every file even when one of its checks fails.
VIEW_FAULTS = $(VIEWS)_faults
ORFS_SETTING = $$($(ORFS) FLOW_VARIANT=$(VARIANT) print-$(1) | sed -n 's/^$(1): //p')
views-selftest: $(VARIANT)
	@test -f $(VIEWS)/manifest.txt || { echo "no views in $(VIEWS): run make views first"; exit 1; }
	@mkdir -p $(VIEW_FAULTS)
	@for fault in moved topmetal2; do \
		VCB_FAULT=$$fault VCB_LEF=$(VIEWS)/vcb.lef VCB_OUTPUT=$(VIEW_FAULTS)/lef_$$fault.lef \
			$(PYTHON_EXE) tests/cases/lef_fault.py > $(VIEW_FAULTS)/lef_$$fault.make.log 2>&1 || exit 1; \
		if VCB_LEF=$(VIEW_FAULTS)/lef_$$fault.lef VCB_GDS=$(VIEWS)/vcb.gds VCB_CONFIG=flow/config.mk \
			$(PYTHON_EXE) scripts/lef_check.py > $(VIEW_FAULTS)/lef_$$fault.log 2>&1; then \
			echo "lef_check passed the fault $$fault"; exit 1; fi; \
		grep "^FAIL" $(VIEW_FAULTS)/lef_$$fault.log; \
	done
	@grep -q "^FAIL  Metal3: .* LEF pin shapes equal" $(VIEW_FAULTS)/lef_moved.log
	@grep -q "^FAIL  no pin and no obstruction on TopMetal2" $(VIEW_FAULTS)/lef_topmetal2.log
	@export SLOW_LIB_FILES="$(call ORFS_SETTING,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call ORFS_SETTING,FAST_LIB_FILES)"; \
	for fault in arc:slow corner:fast; do \
		tests/cases/liberty_fault.sh $(VIEWS) $${fault%:*} $(VIEW_FAULTS)/liberty_$${fault%:*} \
			> $(VIEW_FAULTS)/liberty_$${fault%:*}.make.log 2>&1 || exit 1; \
		if VCB_VIEWS=$(VIEW_FAULTS)/liberty_$${fault%:*} VCB_SIDE=view VCB_MODE=func \
			VCB_MODE_SDC=constraints/vcb_func.sdc VCB_CORNER=$${fault#*:} \
			VCB_INPUT_SLEWS=$(VIEW_FAULTS)/liberty_$${fault%:*}/logs/input_slews_$${fault#*:}.txt \
			sta -no_init -no_splash -exit scripts/views_compare.tcl > $(VIEW_FAULTS)/liberty_$${fault%:*}.log 2>&1; then \
			echo "views_compare passed the fault $${fault%:*}"; exit 1; fi; \
		grep "beyond tolerance" $(VIEW_FAULTS)/liberty_$${fault%:*}.log; \
	done
	@grep -q "^dl_ready  *setup .* pass$$" $(VIEWS)/logs/compare_func_slow.txt
	@grep -q "^dl_ready  *setup .* FAIL$$" $(VIEW_FAULTS)/liberty_arc/logs/compare_func_slow.txt
	@for fault in missing unreadable late; do \
		tests/cases/skew_fault.sh $(VIEWS) $$fault $(VIEW_FAULTS)/skew_$$fault \
			> $(VIEW_FAULTS)/skew_$$fault.make.log 2>&1 || exit 1; \
	done
	@for fault in missing unreadable; do \
		if tclsh scripts/skew_table.tcl $(VIEW_FAULTS)/skew_$$fault fault > $(VIEW_FAULTS)/skew_$$fault.log 2>&1; then \
			echo "skew_table passed the fault $$fault"; exit 1; fi; \
		grep "^FAIL" $(VIEW_FAULTS)/skew_$$fault.log; \
	done
	@tclsh scripts/skew_table.tcl $(VIEW_FAULTS)/skew_late fault > $(VIEW_FAULTS)/skew_late.log
	@grep "^u_bank0.u_data.u_mem/A_CLK .* FAIL$$" $(VIEW_FAULTS)/skew_late/vcb_skew_schedule.txt
	@echo "the views' checks fail on each of their bad inputs"

# Each release keeps every pin: ECO 2's abstract's pins (ECO 1's with
# LEF_PINS_AFTER=build/views_eco1/vcb.lef) equal release 1.0's. The check
# must fail on release 1.0's abstract with one pin moved.
LEF_PINS_AFTER ?= build/views_eco2/vcb.lef
lef-pins:
	VCB_LEF_BEFORE=build/views/vcb.lef VCB_LEF_AFTER=$(LEF_PINS_AFTER) $(PYTHON_EXE) scripts/lef_pins_equal.py

lef-pins-selftest:
	@mkdir -p build/views_faults
	VCB_FAULT=moved VCB_LEF=build/views/vcb.lef VCB_OUTPUT=build/views_faults/lef_pins_moved.lef \
		$(PYTHON_EXE) tests/cases/lef_fault.py
	@if VCB_LEF_BEFORE=build/views/vcb.lef VCB_LEF_AFTER=build/views_faults/lef_pins_moved.lef \
		$(PYTHON_EXE) scripts/lef_pins_equal.py > build/views_faults/lef_pins_moved.log 2>&1; then \
		echo "lef_pins_equal passed a moved pin"; exit 1; fi
	@grep "^FAIL  pin cmp_data\[0\] differs" build/views_faults/lef_pins_moved.log

# Scan shift simulation of the routed design through every chain, against
# the chain definition written at stitching
SCAN_ODB ?= $(FINAL)/6_final.odb
SCAN_CHAINS ?= $(if $(SUFFIX),$(FINAL),$(RESULTS))/scan_chains.txt
SCAN_SIM = build/scan_sim$(SUFFIX)

scan-shift: $(VARIANT)
	VCB_SCAN_DIR=$(SCAN_SIM) scripts/scan_shift_sim.sh $(SCAN_ODB) $(SCAN_CHAINS)

# The simulation must fail on a chain that skips a flop, on a flop whose scan
# enable is tied low, on two flops that changed places in a chain, and on a
# chain definition that is missing or cannot be read
SCAN_FAULTS = skip scan_enable swap
scan-shift-selftest: $(VARIANT)
	@mkdir -p $(SCAN_SIM)/faults
	@for fault in $(SCAN_FAULTS); do \
		VCB_ODB=$(SCAN_ODB) VCB_FAULT=$$fault VCB_OUTPUT=$(SCAN_SIM)/faults/$$fault.odb \
			openroad -no_init -exit tests/cases/scan_fault.tcl > $(SCAN_SIM)/faults/$$fault.make.log 2>&1 || exit 1; \
		if VCB_SCAN_DIR=$(SCAN_SIM)/faults/$$fault scripts/scan_shift_sim.sh $(SCAN_SIM)/faults/$$fault.odb $(SCAN_CHAINS) \
			> $(SCAN_SIM)/faults/$$fault.log 2>&1; then \
			echo "scan-shift passed the fault $$fault"; exit 1; fi; \
		grep "^FAIL" $(SCAN_SIM)/faults/$$fault.log | head -n 5; \
	done
	@grep -q "^FAIL  1 of [0-9]* scan flops on no chain" $(SCAN_SIM)/faults/skip.log
	@grep -q "^FAIL  chain 2: .* bits wrong" $(SCAN_SIM)/faults/scan_enable.log
	@test $$(grep -c "^swapped " $(SCAN_SIM)/faults/swap.make.log) -eq 2
	@sed -n "s/^swapped //p" $(SCAN_SIM)/faults/swap.make.log | while read -r flop; do \
		grep -qF ": $$flop holds the pattern of chain 5 position" $(SCAN_SIM)/faults/swap.log || exit 1; \
	done
	@tests/cases/scan_definition_fault.sh $(SCAN_CHAINS) $(SCAN_SIM)/faults/unparsed.txt
	@if VCB_SCAN_DIR=$(SCAN_SIM)/faults/unparsed scripts/scan_shift_sim.sh $(SCAN_ODB) $(SCAN_SIM)/faults/unparsed.txt \
		> $(SCAN_SIM)/faults/unparsed.log 2>&1; then echo "scan-shift passed an unparsed chain definition"; exit 1; fi
	@grep "^FAIL  chain definition .* 1 unparsed" $(SCAN_SIM)/faults/unparsed.log
	@rm -f $(SCAN_SIM)/faults/missing.txt
	@if VCB_SCAN_DIR=$(SCAN_SIM)/faults/missing scripts/scan_shift_sim.sh $(SCAN_ODB) $(SCAN_SIM)/faults/missing.txt \
		> $(SCAN_SIM)/faults/missing.log 2>&1; then echo "scan-shift passed without a chain definition"; exit 1; fi
	@grep "^FAIL  no chain definition" $(SCAN_SIM)/faults/missing.log
	@echo "scan-shift fails on each of: $(SCAN_FAULTS), an unparsed and a missing chain definition"

# Bench, model and sign-off

# The project's own checks of the routed design, beside the sign-off command.
# The die is the one fixed at RTL freeze.
CHECKS = build/checks$(SUFFIX)
CHECK_ODB ?= $(FINAL)/6_final.odb
CHECK_GDS ?= $(FINAL)/6_final.gds
CHECK_OPENROAD = openroad -threads 3 -no_init -exit
PYTHON_EXE ?= python3
VCB_DIE_WIDTH = 2366.88
VCB_DIE_HEIGHT = 1489.32

checks: $(VARIANT)
	@mkdir -p $(CHECKS)
	@status=0; \
	timeout 600 env VCB_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/hold_buffer_share.tcl \
		> $(CHECKS)/hold_buffer_share.log 2>&1 || status=1; \
	timeout 3600 env VCB_ODB=$(CHECK_ODB) VCB_OUTPUT=$(CHECKS)/current_density $(CHECK_OPENROAD) scripts/current_density.tcl \
		> $(CHECKS)/current_density.log 2>&1 || status=1; \
	timeout 900 env VCB_GDS=$(CHECK_GDS) $(PYTHON_EXE) scripts/topmetal2_empty.py \
		> $(CHECKS)/topmetal2_empty.log 2>&1 || status=1; \
	timeout 600 env VCB_ODB=$(CHECK_ODB) VCB_DIE_WIDTH=$(VCB_DIE_WIDTH) VCB_DIE_HEIGHT=$(VCB_DIE_HEIGHT) \
		$(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1 || status=1; \
	for mode in func shift; do \
		timeout 1800 env VCB_ODB=$(CHECK_ODB) VCB_MODE=$$mode VCB_SDC=constraints/vcb_$$mode.sdc \
			VCB_OUTPUT=$(CHECKS)/clock_pin_slew $(CHECK_OPENROAD) scripts/clock_pin_slew.tcl \
			> $(CHECKS)/clock_pin_slew_$$mode.log 2>&1 || status=1; \
	done; \
	for check in hold_buffer_share current_density topmetal2_empty utilization clock_pin_slew_func clock_pin_slew_shift; do \
		grep -h "^FAIL\|^n/a" $(CHECKS)/$$check.log; tail -n 1 $(CHECKS)/$$check.log; \
	done; \
	exit $$status

# Each check must fail on a bad input made from the routed design
CHECK_FAULTS = $(CHECKS)/faults
checks-selftest: $(VARIANT)
	@mkdir -p $(CHECK_FAULTS)
	VCB_ODB=$(CHECK_ODB) VCB_OUTPUT=$(CHECK_FAULTS)/hold_buffer.odb \
		$(CHECK_OPENROAD) tests/cases/hold_buffer_fault.tcl > $(CHECK_FAULTS)/hold_buffer.make.log 2>&1
	@if VCB_ODB=$(CHECK_FAULTS)/hold_buffer.odb $(CHECK_OPENROAD) scripts/hold_buffer_share.tcl \
		> $(CHECK_FAULTS)/hold_buffer.log 2>&1; then echo "hold_buffer_share passed its fault"; exit 1; fi
	@grep "^FAIL  hold buffers" $(CHECK_FAULTS)/hold_buffer.log
	VCB_ODB=$(CHECK_ODB) VCB_OUTPUT=$(CHECK_FAULTS)/current_density.odb \
		$(CHECK_OPENROAD) tests/cases/current_density_fault.tcl > $(CHECK_FAULTS)/current_density.make.log 2>&1
	@if timeout 3600 env VCB_ODB=$(CHECK_FAULTS)/current_density.odb VCB_OUTPUT=$(CHECK_FAULTS)/current_density \
		$(CHECK_OPENROAD) scripts/current_density.tcl > $(CHECK_FAULTS)/current_density.log 2>&1; then \
		echo "current_density passed its fault"; exit 1; fi
	@grep "^FAIL  V[DS][DS] Metal1 " $(CHECK_FAULTS)/current_density.log
	@for place in top sram; do \
		VCB_FAULT=$$place VCB_GDS=$(CHECK_GDS) VCB_OUTPUT=$(CHECK_FAULTS)/topmetal2_$$place.gds \
			$(PYTHON_EXE) tests/cases/topmetal2_fault.py > $(CHECK_FAULTS)/topmetal2_$$place.make.log 2>&1 || exit 1; \
		if VCB_GDS=$(CHECK_FAULTS)/topmetal2_$$place.gds $(PYTHON_EXE) scripts/topmetal2_empty.py \
			> $(CHECK_FAULTS)/topmetal2_$$place.log 2>&1; then echo "topmetal2_empty passed its fault $$place"; exit 1; fi; \
		grep "^FAIL  [0-9]* shapes on TopMetal2" $(CHECK_FAULTS)/topmetal2_$$place.log || exit 1; \
	done
	VCB_ODB=$(CHECK_ODB) VCB_OUTPUT=$(CHECK_FAULTS)/utilization.odb \
		$(CHECK_OPENROAD) tests/cases/utilization_fault.tcl > $(CHECK_FAULTS)/utilization.make.log 2>&1
	@if VCB_ODB=$(CHECK_FAULTS)/utilization.odb VCB_DIE_WIDTH=$(VCB_DIE_WIDTH) VCB_DIE_HEIGHT=$(VCB_DIE_HEIGHT) \
		$(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECK_FAULTS)/utilization.log 2>&1; then \
		echo "utilization passed its fault"; exit 1; fi
	@grep "^FAIL  die height" $(CHECK_FAULTS)/utilization.log
	VCB_ODB=$(CHECK_ODB) VCB_OUTPUT=$(CHECK_FAULTS)/clock_slew.odb \
		$(CHECK_OPENROAD) tests/cases/clock_slew_fault.tcl > $(CHECK_FAULTS)/clock_slew.make.log 2>&1
	timeout 1800 env VCB_ODB=$(CHECK_ODB) VCB_MODE=func VCB_SDC=$(CHECK_FAULTS)/clock_slew.sdc \
		VCB_OUTPUT=$(CHECK_FAULTS)/clock_slew_unchanged $(CHECK_OPENROAD) scripts/clock_pin_slew.tcl \
		> $(CHECK_FAULTS)/clock_slew_unchanged.log 2>&1
	@if timeout 1800 env VCB_ODB=$(CHECK_FAULTS)/clock_slew.odb VCB_MODE=func VCB_SDC=$(CHECK_FAULTS)/clock_slew.sdc \
		VCB_SPEF=$(CHECK_FAULTS)/clock_slew_unchanged/func.spef $(CHECK_OPENROAD) scripts/clock_pin_slew.tcl \
		> $(CHECK_FAULTS)/clock_slew.log 2>&1; then echo "clock_pin_slew passed its fault"; exit 1; fi
	@grep "^FAIL  func slow" $(CHECK_FAULTS)/clock_slew.log
	@if timeout 1800 env VCB_ODB=$(CHECK_ODB) VCB_MODE=func VCB_SDC=$(CHECK_FAULTS)/clock_slew_no_limit.sdc \
		VCB_SPEF=$(CHECK_FAULTS)/clock_slew_unchanged/func.spef $(CHECK_OPENROAD) scripts/clock_pin_slew.tcl \
		> $(CHECK_FAULTS)/clock_slew_no_limit.log 2>&1; then echo "clock_pin_slew passed an SDC without a limit"; exit 1; fi
	@grep "^FAIL  func: the SDC sets no clock-path transition limit" $(CHECK_FAULTS)/clock_slew_no_limit.log
	@echo "checks fail on each of their bad inputs"

# Worst recovery and removal slack per reset in both modes, on the final
# layout with the last ECO round's extraction
reset-timing: $(VARIANT) $(if $(SUFFIX),$(ECO1_SPEF))
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in func shift; do \
		timeout 1800 env VCB_ODB=$(CHECK_ODB) VCB_MODE=$$mode VCB_SDC=constraints/vcb_$$mode.sdc \
			VCB_SPEF_SLOW=$(FINAL)/eco_slow.spef VCB_SPEF_FAST=$(FINAL)/eco_fast.spef \
			$(CHECK_OPENROAD) scripts/reset_timing.tcl > $(CHECKS)/reset_timing_$$mode.log 2>&1 || status=1; \
		grep -h "^FAIL" $(CHECKS)/reset_timing_$$mode.log; tail -n 1 $(CHECKS)/reset_timing_$$mode.log; \
	done; \
	exit $$status

# Four-state simulation of the RTL: no control output unknown after reset
xcheck:
	tb/xcheck.sh

xcheck-selftest:
	tests/cases/xcheck_fault.sh

# The same on the final netlist, with its bad input
XCHECK_NETLIST_DIR ?= build/tb/xcheck_netlist$(SUFFIX)
xcheck-netlist: $(VARIANT)
	VCB_XCHECK_DIR=$(XCHECK_NETLIST_DIR) tb/xcheck_netlist.sh $(FINAL)/6_final.odb

xcheck-netlist-selftest: $(VARIANT)
	tests/cases/xcheck_netlist_fault.sh $(FINAL)/6_final.odb

bench:
	tb/run.sh

# The directed bench runs against their bad inputs: port writes let into the
# scrub hold, a second pass scheduled too late to meet the hold, and a frame
# reader that ignores issue_done
bench-selftest:
	tests/cases/scrub_hold_fault.sh
	tests/cases/scrub_hold_miss.sh
	tests/cases/last_read_fault.sh

# Proof that the banks' rid needs no reset behind the core reset
# synchronizer. The bad inputs (test_mode free, no power-on reset) are tasks
# of the same file that must fail, and sby exits non-zero when any task ends
# otherwise than expected, a time-out or a tool error included.
FORMAL = build/formal
rid-reset:
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	sby -j 2 -f --prefix $(FORMAL)/rid_reset formal/rid_reset/rid_reset.sby

model:
	$(MAKE) -C model/murphi

# ECO 1, the error log. Release 1.0's RTL, bench and model stay as they are;
# the patches in eco/eco1 are applied to a copy under build/eco1/src, which
# the level vcb_eco1 and the ECO's synthesis read.
ECO1_PATCHES = $(wildcard eco/eco1/*.patch)
ECO1_SRC = build/eco1/src
ECO1_RTL_DIR = $(ECO1_SRC)/rtl
ECO1_RTL = $(ECO1_RTL_DIR)/vcb_pkg.sv $(filter-out $(ECO1_RTL_DIR)/vcb_pkg.sv,$(addprefix $(ECO1_RTL_DIR)/,$(notdir $(RTL_FILES))))

# The copy is made again only when a patch or a copied file changes, so that
# a sign-off run reading it is never cut short by another target
ECO1_SRC_HASH := $(shell cat $(ECO1_PATCHES) $$(find rtl tb model -type f | sort) tests/test_model.py | sha256sum | cut -c1-16)
ECO1_SRC_STAMP = $(ECO1_SRC)/.patched.$(ECO1_SRC_HASH)

eco1-src: $(ECO1_SRC_STAMP)

$(ECO1_SRC_STAMP):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp tests/test_model.py $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -N -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-model: eco1-src
	python3 -m pytest -q $(ECO1_SRC)/tests

eco1-xcheck: eco1-src
	RTL_DIR=$(ECO1_RTL_DIR) VCB_XCHECK_DIR=build/tb/xcheck_eco1 tb/xcheck.sh

eco1-bench: eco1-src
	BUILD_DIR=$(CURDIR)/build/tb_eco1 $(ECO1_SRC)/tb/run.sh

# Proof that the frame reader's queue of reads in flight never holds more
# than two reads and names each returned word, with its bad input (the queue
# emptied by an abort) as a task that must fail
eco1-queue: eco1-src
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	rm -rf $(FORMAL)/eco1_queue_bad_input
	mkdir -p $(FORMAL)/eco1_queue_bad_input
	cp $(ECO1_RTL_DIR)/frame_reader.sv $(FORMAL)/eco1_queue_bad_input/
	patch -p1 -s -d $(FORMAL)/eco1_queue_bad_input < tests/cases/eco1_queue_abort.patch
	sby -j 2 -f --prefix $(FORMAL)/eco1_queue formal/eco1_queue/queue.sby

# The [frozen] table of vcb_eco1 names the new flops and swept gates that
# the ECO listed: eco1-frozen writes it, eco1-frozen-check compares the
# committed table with the ECO's list and must fail on a list with one
# swept gate more
ECO1_CHANGES = $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/eco1_changes.txt
eco1-frozen: eco1
	$(PYTHON_EXE) scripts/eco1_frozen.py $(ECO1_CHANGES) signoff/vcb_eco1_frozen.toml

eco1-frozen-check: eco1
	$(PYTHON_EXE) scripts/eco1_frozen.py $(ECO1_CHANGES) signoff/vcb_eco1_frozen.toml --check

eco1-frozen-selftest: eco1
	@mkdir -p build/eco1
	@{ cat $(ECO1_CHANGES); echo "swept _0_"; } > build/eco1/changes_one_more.txt
	@if $(PYTHON_EXE) scripts/eco1_frozen.py build/eco1/changes_one_more.txt signoff/vcb_eco1_frozen.toml --check \
		> build/eco1/frozen_selftest.log 2>&1; then echo "eco1_frozen passed a list with one gate more"; exit 1; fi
	@grep "^FAIL  signoff/vcb_eco1_frozen.toml differs" build/eco1/frozen_selftest.log

# Each directed test of the error log against a copy of the RTL patch with
# its case broken
eco1-bench-selftest: eco1-src
	tests/cases/eco1_faults.sh

include flow/eco1/eco1.mk

# ECO 2, the reset and handshake repairs, on release 1.1's RTL. ECO 1's
# patches and then those in eco/eco2 are applied to a copy under
# build/eco2/src, which the level vcb_eco2 and its layout read. The copy
# build/eco2/before/src takes ECO 2's bench patch alone, so that its directed
# tests run on release 1.1's RTL.
ECO2_PATCHES = $(wildcard eco/eco2/*.patch)
ECO2_SRC = build/eco2/src
ECO2_RTL_DIR = $(ECO2_SRC)/rtl
ECO2_RTL = $(ECO2_RTL_DIR)/vcb_pkg.sv $(filter-out $(ECO2_RTL_DIR)/vcb_pkg.sv,$(addprefix $(ECO2_RTL_DIR)/,$(notdir $(RTL_FILES))))
ECO2_BEFORE = build/eco2/before/src
ECO2_BENCH_PATCHES = $(filter-out eco/eco2/rtl.patch,$(ECO2_PATCHES))

ECO2_SRC_HASH := $(shell cat $(ECO1_PATCHES) $(ECO2_PATCHES) $$(find rtl tb model -type f | sort) tests/test_model.py | sha256sum | cut -c1-16)
ECO2_SRC_STAMP = $(ECO2_SRC)/.patched.$(ECO2_SRC_HASH)
ECO2_BEFORE_STAMP = $(ECO2_BEFORE)/.patched.$(ECO2_SRC_HASH)

eco2-src: $(ECO2_SRC_STAMP)

$(ECO2_SRC_STAMP):
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp tests/test_model.py $(ECO2_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

$(ECO2_BEFORE_STAMP):
	rm -rf $(ECO2_BEFORE)
	mkdir -p $(ECO2_BEFORE)/tests
	cp -r rtl tb model $(ECO2_BEFORE)/
	cp tests/test_model.py $(ECO2_BEFORE)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_BENCH_PATCHES); do patch -p1 -s -N -d $(ECO2_BEFORE) < $$patch || exit 1; done
	touch $@

eco2-model: eco2-src
	python3 -m pytest -q $(ECO2_SRC)/tests

eco2-xcheck: eco2-src
	RTL_DIR=$(ECO2_RTL_DIR) VCB_XCHECK_DIR=build/tb/xcheck_eco2 tb/xcheck.sh

eco2-bench: eco2-src
	BUILD_DIR=$(CURDIR)/build/tb_eco2 $(ECO2_SRC)/tb/run.sh

# ECO 2's layout: release 1.0's flow from the repaired copy, in a build
# folder of its own, and ECO rounds over every signal net (flow/eco_round.tcl),
# which buffer a weak driver where release 1.0's rounds buffer only SRAM
# nets; a round then mends more, so four are allowed
ECO2_FLOW_WORK = build/flow_eco2
ECO2_VARS = FLOW_WORK=$(ECO2_FLOW_WORK) RTL_FILES="$(ECO2_RTL)" ECO_SCRIPT=flow/eco_round.tcl ECO_ROUNDS="1 2 3 4" \
	PIN_POSITIONS=flow/eco2_pins.tcl CTS_POST_TCL=flow/cts_post_trim.tcl
eco2-layout: eco2-src
	$(MAKE) --no-print-directory $(ECO2_VARS) eco

# ECO 2 keeps release 1.0's pins: flow/eco2_pins.tcl, generated from release
# 1.0's pin placement by make eco2-pins and committed, places every pin, and
# eco2-pins-check compares ECO 2's placed pins with it
eco2-pins: place-gp
	{ echo "# Generated by make eco2-pins from release 1.0's pin placement; do not edit"; \
		grep '^place_pin ' $(RESULTS)/3_2_place_iop.tcl; } > flow/eco2_pins.tcl

pins_of = grep '^place_pin ' $(1) | sed 's/ -force_to_die_boundary//' | grep -v -e '-pin_name VDD ' -e '-pin_name VSS ' | sort
ECO2_PINS_PLACED ?= $(ECO2_RESULTS)/3_2_place_iop.tcl
eco2-pins-check:
	@mkdir -p build/eco2
	@$(call pins_of,flow/eco2_pins.tcl) > build/eco2/pins_wanted.txt
	@$(call pins_of,$(ECO2_PINS_PLACED)) > build/eco2/pins_placed.txt
	@test -s build/eco2/pins_wanted.txt || { echo "FAIL  no pins in flow/eco2_pins.tcl"; exit 1; }
	@if cmp -s build/eco2/pins_wanted.txt build/eco2/pins_placed.txt; then \
		echo "PASS  $$(wc -l < build/eco2/pins_placed.txt) pins of $(ECO2_PINS_PLACED) where flow/eco2_pins.tcl puts them"; \
	else diff build/eco2/pins_wanted.txt build/eco2/pins_placed.txt | head -n 6; \
		echo "FAIL  pins of $(ECO2_PINS_PLACED) differ from flow/eco2_pins.tcl"; exit 1; fi

# The same comparison must fail on a placement with one pin moved
eco2-pins-check-selftest:
	@mkdir -p build/eco2
	sed '0,/^place_pin -pin_name test_mode .*/s//place_pin -pin_name test_mode -layer Metal2 -location {1256.16 0.36}/' \
		$(ECO2_PINS_PLACED) > build/eco2/pins_moved.tcl
	@if $(MAKE) --no-print-directory eco2-pins-check ECO2_PINS_PLACED=build/eco2/pins_moved.tcl; then \
		echo "eco2-pins-check passed a placement with test_mode moved"; exit 1; fi
	@echo "eco2-pins-check fails on a placement with test_mode moved"

# ECO 2's directed tests on release 1.1's RTL: each must end in a failed
# check of its own, not in a build error or a time-out
ECO2_TESTS = dl_reset_gapless flush_cell_wait axi_response_wait reset_edges
eco2_each_failed = for test in $(ECO2_TESTS); do \
		grep -q "^$$test  *FAIL  *[0-9]*s  BENCH FAIL " $(1) || { echo "$$test did not fail in $(1)"; exit 1; }; \
	done

eco2-bench-before: $(ECO2_BEFORE_STAMP)
	@mkdir -p build/eco2
	@BUILD_DIR=$(CURDIR)/build/tb_eco2_before $(ECO2_BEFORE)/tb/run.sh $(ECO2_TESTS) > build/eco2/bench_before.log 2>&1; \
	cat build/eco2/bench_before.log; \
	$(call eco2_each_failed,build/eco2/bench_before.log)
	@echo "each of $(ECO2_TESTS) fails on release 1.1's RTL"

# The same judgement must fail on the repaired copy, where the tests pass
eco2-bench-before-selftest: eco2-src
	@mkdir -p build/eco2
	@BUILD_DIR=$(CURDIR)/build/tb_eco2 $(ECO2_SRC)/tb/run.sh $(ECO2_TESTS) > build/eco2/bench_after.log 2>&1; \
	cat build/eco2/bench_after.log; \
	if ( $(call eco2_each_failed,build/eco2/bench_after.log) ); then \
		echo "eco2-bench-before's judgement passed the repaired copy"; exit 1; fi
	@echo "eco2-bench-before's judgement fails on the repaired copy"

.PHONY: eco2-src eco2-model eco2-xcheck eco2-bench eco2-layout eco2-bench-before eco2-bench-before-selftest signoff-eco2 \
	eco2-pins eco2-pins-check eco2-pins-check-selftest

# Sign-off's equiv leaves undecided the next states of the SEC-DED registers
# that signoff/vcb_eco1_undecided.txt lists: the layout keeps release 1.0's
# XOR trees there, the resynthesized netlist groups them otherwise, and its
# prover stops at a fixed conflict limit. This own proof (ABC fraiging, then
# a BDD a cone) stands in for those registers only. eco1-equiv-open-selftest
# gives it a layout netlist in which two of them trade D nets, which must fail.
ECO1_EQUIV = VCB_EQUIV_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v VCB_EQUIV_LIST=signoff/vcb_eco1_undecided.txt \
	VCB_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
eco1-equiv-open: eco1
	env $(ECO1_EQUIV) VCB_EQUIV_LAYOUT=$(ECO1_RESULTS)/6_final.v VCB_EQUIV_FOLDER=build/eco1/equiv_open \
		tclsh scripts/eco1_equiv_open.tcl

eco1-equiv-open-selftest: eco1
	@mkdir -p build/eco1
	VCB_EQUIV_LAYOUT=$(ECO1_RESULTS)/6_final.v VCB_SWAP="u_bank0.rdata[0] u_bank0.rdata[1]" \
		VCB_OUTPUT=build/eco1/equiv_swap.v tclsh tests/cases/eco1_equiv_swap.tcl
	@if env $(ECO1_EQUIV) VCB_EQUIV_LAYOUT=build/eco1/equiv_swap.v VCB_EQUIV_FOLDER=build/eco1/equiv_swap \
		tclsh scripts/eco1_equiv_open.tcl > build/eco1/equiv_swap.log 2>&1; then \
		echo "eco1_equiv_open passed two registers with swapped D nets"; exit 1; fi
	@grep "^FAIL  u_bank0.rdata\[0\]: next state not proved equal" build/eco1/equiv_swap.log
	@grep "^FAIL  u_bank0.rdata\[1\]: next state not proved equal" build/eco1/equiv_swap.log

# A round on ECO 1's routed layout, as release 1.0's ECO rounds are: a
# release net that the ECO gave new loads and left short of setup slack
# hands those loads to a buffer of their own. Its input is the ECO stage's
# filled database, kept under the stage's hash.
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1
ECO1_ROUND_HASH := $(call chain_hash,$(ECO1_HASH) $(call content_hash,flow/eco1_round.tcl flow/eco_extract.tcl))
$(STAMPS)/eco1_round.$(ECO1_ROUND_HASH): | $(STAMPS)/eco1.$(ECO1_HASH)
	$(call run_stage,eco1_round,test -f $(ECO1_RESULTS)/6_1_fill.$(ECO1_HASH).odb || \
			cp $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.$(ECO1_HASH).odb; \
		cp $(ECO1_RESULTS)/6_1_fill.$(ECO1_HASH).odb $(ECO1_RESULTS)/eco_input.odb && \
		cp $(ECO1_RESULTS)/eco1.sdc $(ECO1_RESULTS)/eco_input.sdc && \
		$(ORFS) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco1_round_extract run && \
		$(ORFS) FLOW_VARIANT=eco1 VCB_ECO1_COMMON=$(CURDIR)/flow/eco1/common.tcl RUN_SCRIPT=$(CURDIR)/flow/eco1_round.tcl \
			RUN_LOG_NAME_STEM=6_eco1_round run && \
		cp $(ECO1_RESULTS)/eco1.sdc $(ECO1_RESULTS)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=eco1 do-6_report && $(ORFS) FLOW_VARIANT=eco1 do-gds && \
		$(call ECO1_STEP,changes))

eco1: $(STAMPS)/eco1_round.$(ECO1_ROUND_HASH)

# Parasitics of ECO 1's final layout at slow and fast, extracted as release
# 1.0's ECO extracts its own, for the reset timing report
$(ECO1_SPEF): $(STAMPS)/eco1_round.$(ECO1_ROUND_HASH)
	cp $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/6_final.odb $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/eco_input.odb
	cp $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/6_final.sdc $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1/eco_input.sdc
	$(ORFS) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco1_extract run

early: place
	signoff run signoff/vcb.toml --early $(RESULTS)/3_place.odb

# Sign-off of both levels, release 1.0 (vcb) and ECO 2 (vcb_eco2), side by
# side: for each, its layout, then the signoff command in both modes and
# beside it the hand-off views and the project's own checks of its final
# layout, which only read it. Release 1.0's flow runs at low priority beside
# ECO 2's. Every check runs; a target fails if any failed. The release level
# is compared with its recorded figures; SIGNOFF_RECORD=--record renews
# those of ECO 2. At the end ECO 2's abstract must keep release 1.0's pins.
# ECO 1's level (make signoff-eco1) is left out, since ECO 2's layout
# replaces it.
OWN_CHECKS = views clock-schedule-final sram-hold-final reset-timing checks scan-shift xcheck-netlist
SIGNOFF_JOBS = 6
SIGNOFF_RECORD ?=
signoff:
	@mkdir -p build/signoff
	@status=0; \
	{ nice -n 10 $(MAKE) --no-print-directory eco && $(MAKE) --no-print-directory signoff-release; } \
		> build/signoff/release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	wait $$release || status=1; \
	cat build/signoff/release.log; \
	$(MAKE) --no-print-directory lef-pins || status=1; \
	exit $$status

signoff-release: eco
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/vcb.toml -j $(SIGNOFF_JOBS) > build/signoff/vcb.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS) xcheck; do $(MAKE) --no-print-directory VARIANT=eco $$check || status=1; done; \
	wait $$run || status=1; \
	tail -n 3 build/signoff/vcb.log; \
	exit $$status

# ECO 2's level: its own checks run in a make of their own, on its build
# folder and with output folders of their own
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_VARS) VARIANT=eco \
	CHECKS=build/checks_eco2 VIEWS=build/views_eco2 SCAN_SIM=build/scan_sim_eco2 \
	XCHECK_NETLIST_DIR=build/tb/xcheck_netlist_eco2 LAYOUT_IMAGE=doc/layout_eco2.png

eco2-own-%: eco2-src
	$(ECO2_MAKE) $*

signoff-eco2: eco2-layout
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/vcb_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/vcb_eco2.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do $(ECO2_MAKE) $$check || status=1; done; \
	for check in eco2-xcheck eco2-bench-before eco1-queue; do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$run || status=1; \
	tail -n 3 build/signoff/vcb_eco2.log; \
	exit $$status

signoff-eco1: eco1 eco1-frozen-check
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/vcb_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/vcb_eco1.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS) eco1-xcheck eco1-queue eco1-equiv-open; do $(MAKE) --no-print-directory VARIANT=eco1 $$check || status=1; done; \
	wait $$run || status=1; \
	tail -n 3 build/signoff/vcb_eco1.log; \
	exit $$status

# Continuous integration, in two groups side by side. The first runs ECO
# 2's flow through global placement with its floorplan check, the checks'
# own bad inputs, the four-state simulation of the placed netlist and the
# early sign-off run on the globally placed database, and release 1.0's flow
# through the floorplan with the early sign-off run there. The second runs
# the reference model's tests, the four-state simulation and its bad input,
# the rid proof with its bad inputs, lock, design and bench of release 1.0,
# whose RTL and bench are frozen, ECO 1's patch and the frame reader's queue
# proof, and then ECO 2's patched copy, model tests, four-state simulation,
# directed tests on release 1.1's RTL, design, bench, coverage and mutants.
CI_JOBS = 4
ECO2_RESULTS = $(ECO2_FLOW_WORK)/results/ihp-sg13g2/vcb/base
ci:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory ci-flow > build/ci_flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory ci-function || status=1; \
	wait $$flow || status=1; \
	cat build/ci_flow.log; \
	exit $$status

# The four-state simulation of the placed netlist (about four minutes) runs
# beside the floorplan checks and the early sign-off runs; its log follows.
ci-flow:
	$(MAKE) --no-print-directory eco2-src
	$(ECO2_MAKE) place-gp
	$(MAKE) --no-print-directory eco2-pins-check eco2-pins-check-selftest
	@mkdir -p build/tb
	@status=0; \
	echo "VCB_XCHECK_DIR=build/tb/xcheck_netlist_gp_eco2 tb/xcheck_netlist.sh $(ECO2_RESULTS)/3_3_place_gp.odb (log below)"; \
	VCB_XCHECK_DIR=build/tb/xcheck_netlist_gp_eco2 tb/xcheck_netlist.sh $(ECO2_RESULTS)/3_3_place_gp.odb \
		> build/tb/xcheck_netlist_gp_eco2.log 2>&1 & xcheck=$$!; \
	$(ECO2_MAKE) check-floorplan-gp check-floorplan-selftest || status=1; \
	echo "signoff run signoff/vcb_eco2.toml --early $(ECO2_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_eco2"; \
	signoff run signoff/vcb_eco2.toml --early $(ECO2_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_eco2 || status=1; \
	$(MAKE) --no-print-directory floorplan || status=1; \
	echo "signoff run signoff/vcb.toml --early $(RESULTS)/2_floorplan.odb --out build/signoff/ci_early"; \
	signoff run signoff/vcb.toml --early $(RESULTS)/2_floorplan.odb --out build/signoff/ci_early || status=1; \
	wait $$xcheck || status=1; \
	cat build/tb/xcheck_netlist_gp_eco2.log; \
	exit $$status

ci-function:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory xcheck xcheck-selftest rid-reset
	signoff run signoff/vcb.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff/ci_function
	$(MAKE) --no-print-directory eco1-src eco1-queue
	$(MAKE) --no-print-directory eco2-src eco2-model eco2-xcheck eco2-bench-before
	signoff run signoff/vcb_eco2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_eco2

clean-flow:
	rm -rf $(FLOW_WORK)
