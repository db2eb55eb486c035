# vcb build: RTL to GDS with OpenROAD-flow-scripts, bench, model and sign-off

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

RTL_FILES ?= rtl/vcb_pkg.sv $(filter-out rtl/vcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) VCB_RTL="$(RTL_FILES)"
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vcb/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/vcb/base
STAMPS = $(FLOW_WORK)/stamps

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place-gp place cts grt route finish bench model early signoff ci \
	timing-place timing-cts timing-final clock-schedule layout-image check-floorplan check-floorplan-gp selftest \
	check-floorplan-selftest clock-schedule-selftest clean-flow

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
PLACE_GP_HASH := $(call chain_hash,$(FLOORPLAN_HASH) $(call content_hash,flow/pins.tcl flow/scan_stitch.tcl flow/supplies.tcl) $(call section_hash,Placement))
PLACE_HASH := $(call chain_hash,$(PLACE_GP_HASH))
CTS_HASH := $(call chain_hash,$(PLACE_HASH) $(call content_hash,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl flow/clock_wires.tcl flow/shift_hold.tcl constraints/vcb_shift.sdc) $(call section_hash,Clock tree))
GRT_HASH := $(call chain_hash,$(CTS_HASH) $(call content_hash,flow/fastroute.tcl flow/supplies.tcl) $(call section_hash,Global routing))
ROUTE_HASH := $(call chain_hash,$(GRT_HASH) $(call section_hash,Detailed routing))
FINISH_HASH := $(call chain_hash,$(ROUTE_HASH) $(call section_hash,Finishing))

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

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place-gp: $(STAMPS)/place_gp.$(PLACE_GP_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
finish: $(STAMPS)/finish.$(FINISH_HASH)

# Reports and checks

timing-place: place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=3_place run

timing-cts: cts
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=4_cts run

timing-final: finish
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl VCB_STAGE=6_final run

# Clock tree figures and the skew schedule of a stage (4_cts by default)
SCHEDULE_STAGE ?= 4_cts
clock-schedule: cts
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_schedule.tcl VCB_STAGE=$(SCHEDULE_STAGE) \
		VCB_CONFIG=flow/config.mk RUN_LOG_NAME_STEM=clock_schedule_$(SCHEDULE_STAGE) run

# The README's picture of the routed design
layout-image: finish
	QT_QPA_PLATFORM=offscreen VCB_ODB=$(RESULTS)/6_final.odb VCB_IMAGE=doc/layout.png \
		openroad -no_init -exit scripts/layout_image.tcl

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

# Bench, model and sign-off

bench:
	tb/run.sh

model:
	$(MAKE) -C model/murphi

early: place
	signoff run signoff/vcb.toml --early $(RESULTS)/3_place.odb

signoff: finish
	signoff run signoff/vcb.toml

# Continuous integration: the reference model's tests, lock, design, bench
# and mutants, then the flow through
# global placement with its floorplan check, the checks' own bad inputs and
# the early sign-off run on the globally placed database
ci:
	python3 -m pytest -q tests
	signoff run signoff/vcb.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/ci_function
	$(MAKE) place-gp
	$(MAKE) check-floorplan-gp check-floorplan-selftest
	signoff run signoff/vcb.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early

clean-flow:
	rm -rf $(FLOW_WORK)
