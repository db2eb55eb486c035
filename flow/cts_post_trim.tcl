# POST_CTS_TCL of a layout that trims its SRAM clock chains (ECO 2's, by
# CTS_POST_TCL in the Makefile): flow/cts_post.tcl with flow/sram_trim.tcl
# between the tree's finishing and the timing repair, so that the repair
# sees the trimmed tree. Release 1.0's layout keeps flow/cts_post.tcl.

source flow/clock_tree.tcl
source flow/sram_trim.tcl

# Port budgets count from the register mean once the tree is built, so the
# constraints are read again only now, after the last change to the tree.
set ::clock_tree_built 1
source $::env(VCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
global_connect
