# ECO 1 antennas, fill and supplies on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_route.odb eco1.sdc

# Antenna repair runs in a session of its own. In the routing session the
# global router knows only the touched nets, and its repair then crashed on
# a net it did not know.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1]
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas]} {
    error "ECO 1: antenna violations remain after $rounds rounds of repair"
}
set violations [expr {$rounds ? [drt::detailed_route_num_drvs] : 0}]
puts "ECO 1: $rounds rounds of antenna repair, $violations routing violations"
if {$violations} {
    error "ECO 1: $violations routing violations remain"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed -verbose]} {
    error "ECO 1: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco1.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
