# Parasitics of the routed design for the ECO, at slow and fast. This runs in
# a session of its own and writes no database, because extraction rewrites
# the wires it measures.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

# Via resistance of the technology LEF, as sign-off extracts with it
set file [open $::env(TECH_LEF)]
set tech_lef [read $file]
close $file
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" &&
        [regexp "\nLAYER $name\\s(.*?)\nEND $name\\s" $tech_lef -> body] &&
        [regexp {\sRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
        $layer setResistance $ohms
    }
}

# The platform's rules are nominal; slow and fast scale the capacitance by
# 1.12 and 0.88, the spread of the kit's rule sets
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
