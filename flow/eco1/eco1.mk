# ECO 1 (FLOW_VARIANT eco1), made from release 1.0's final database

ECO1 = $(FLOW_WORK)/results/ihp-sg13g2/vcb/eco1

# Only the patches that change rtl/ start a new synthesis
ECO1_RTL_PATCHES := $(shell grep -l '^+++ [^ ]*/rtl/' $(ECO1_PATCHES) /dev/null)
ECO1_SYNTH_HASH := $(call chain_hash,$(call content_hash,$(RTL_FILES) $(ECO1_RTL_PATCHES) constraints/vcb_func.sdc \
	constraints/vcb_flow.sdc) $(call section_hash,Design) $(call section_hash,Synthesis))
ECO1_HASH := $(call chain_hash,$(ECO_HASH) $(ECO1_SYNTH_HASH) $(call content_hash,$(sort $(wildcard flow/eco1/*.tcl)) \
	flow/eco1/eco1.mk flow/clock_wires.tcl flow/layer_rc.tcl flow/fastroute.tcl constraints/vcb_shift.sdc) $(call section_hash,Finishing))

$(STAMPS)/eco1_synth.$(ECO1_SYNTH_HASH): | eco1-src
	$(call run_stage,eco1_synth,$(ORFS) FLOW_VARIANT=eco1 clean_synth && \
		$(ORFS) FLOW_VARIANT=eco1 VCB_RTL="$(ECO1_RTL)" synth)

# One step of the ECO: flow/eco1/STEP.tcl, with a mode for the repair
ECO1_STEP = $(ORFS) FLOW_VARIANT=eco1 \
	VCB_ECO1_BASE_NETLIST=$(RESULTS)/1_2_yosys.v VCB_ECO1_BASE_CHAINS=$(RESULTS)/scan_chains.txt \
	VCB_ECO1_SPEF_SLOW=$(RELEASE_FINAL)/eco_slow.spef VCB_ECO1_SPEF_FAST=$(RELEASE_FINAL)/eco_fast.spef \
	VCB_ECO1_MODE=$(2) RUN_SCRIPT=$(CURDIR)/flow/eco1/$(1).tcl RUN_LOG_NAME_STEM=6_eco1_$(1)$(if $(2),_$(2)) run

$(STAMPS)/eco1.$(ECO1_HASH): | $(STAMPS)/eco.$(ECO_HASH) $(STAMPS)/eco1_synth.$(ECO1_SYNTH_HASH)
	$(call run_stage,eco1,cp $(RELEASE_FINAL)/6_final.odb $(ECO1)/6_eco1_start.odb && \
		cp $(RELEASE_FINAL)/6_final.sdc $(ECO1)/eco1.sdc && \
		$(call ECO1_STEP,patch) && $(call ECO1_STEP,place) && $(call ECO1_STEP,clock) && $(call ECO1_STEP,scan) && \
		$(call ECO1_STEP,repair,func) && $(call ECO1_STEP,repair,shift) && $(call ECO1_STEP,route) && $(call ECO1_STEP,finish) && \
		cp $(ECO1)/eco1.sdc $(ECO1)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=eco1 do-6_report && $(ORFS) FLOW_VARIANT=eco1 do-gds && \
		$(call ECO1_STEP,changes))

eco1-synth: $(STAMPS)/eco1_synth.$(ECO1_SYNTH_HASH)
eco1: $(STAMPS)/eco1.$(ECO1_HASH)
.PHONY: eco1-synth eco1
