# ORFS settings of vcb, by stage. The top-level Makefile sets VCB_RTL and
# WORK_HOME and runs ORFS from the repository root.

# Design

export DESIGN_NAME = vcb
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(VCB_RTL)
export SDC_FILE = constraints/vcb_flow.sdc
export VCB_SDC = constraints/vcb_flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# The flow repairs both corners. The SRAMs have no -40 C view, so their
# -55 C view stands in at the fast corner.
export CORNERS = slow fast

# Synthesis

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Floorplan

export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

export VCB_ASPECT = 1.6
export VCB_UTILIZATION = 0.52
# Fixed at RTL freeze from the scan-swapped netlist (die 2,366.88 x 1,489.32 um)
export VCB_CORE_WIDTH = 2346.72
export VCB_CORE_HEIGHT = 1466.64
export VCB_MACRO_CHANNEL = 80
export VCB_MACRO_HALO = 20
export CORE_MARGIN = 10

export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = $(VCB_MACRO_HALO) $(VCB_MACRO_HALO)
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# Placement

export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
export PLACE_DENSITY = 0.60

# Clock tree

# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Register means per clock at slow (ns), leaves kept within the window of
# their clock's median, and the SRAM clocks ahead of the clk_core mean. The
# fast figure is what the first tree gave (run cts-1), fixed as the plan.
export VCB_CLOCK_MEANS = clk_core 2.4 clk_cfg 2.3 clk_ing 2.3 clk_dl 2.3
export VCB_LEAF_WINDOW = 0.2
export VCB_MACRO_EARLY = 1.1
export VCB_MACRO_EARLY_FAST = 0.46

# Global routing

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = flow/supplies.tcl

# Detailed routing

# Fill goes in after detailed routing and its antenna repair, which needs
# free sites for the diodes. Plain fill only, since decap cells can break
# M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
