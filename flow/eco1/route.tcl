# ECO 1 routing of the touched nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_shift.odb eco1.sdc
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]
source flow/clock_wires.tcl

# Touched nets: every net on a new cell, and the release nets that lost a pin
set touched {}
foreach {kind name} [added_cells] {
    foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [touched_nets] {
    if {[$::block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}

# Global routing
#
# The touched nets lose their wires and are routed alone, as the earlier
# steps' edits are not in this session for an incremental global route to
# see. The router then sees none of the other wires, so an overflow here
# means new nets crowd each other; the few it reports are left to the
# detailed router, more would stop the run.
source $::env(FASTROUTE_TCL)
set destroyed 0
foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    grt::add_net_to_route $net
}
set congestion $::env(REPORTS_DIR)/6_eco1_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflows 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflows [regexp -all {violation type:} [read $file]]
    close $file
}
puts "ECO 1: [dict size $touched] nets routed again, $destroyed of them had wires; $overflows overflowing global-route cells"
if {$overflows > 20} {
    error "ECO 1: $overflows overflowing global-route cells; see $congestion"
}
set file [open $::env(RESULTS_DIR)/eco1_rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# Timing is judged here on placement estimates for the new nets and the
# release extraction for the others.
suppress_message STA 1651
estimate_parasitics -placement
read_spef -corner slow $::env(VCB_ECO1_SPEF_SLOW)
read_spef -corner fast $::env(VCB_ECO1_SPEF_FAST)
set worst {}
foreach corner {slow fast} {
    foreach delay {max min} {
        set slack ""
        foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        dict set worst "$corner $delay" $slack
    }
}
puts [format "ECO 1: at global route, setup %.3f ns (slow) %.3f (fast), hold %.3f (slow) %.3f (fast)" \
    [dict get $worst "slow max"] [dict get $worst "fast max"] [dict get $worst "slow min"] [dict get $worst "fast min"]]
dict for {key slack} $worst {
    if {$slack < -0.1} {
        error "ECO 1: $key slack [format %.3f $slack] ns at global route, too far from met to route"
    }
}

# Detailed routing
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO 1: $violations routing violations"
if {$violations} {
    error "ECO 1: $violations routing violations remain"
}

write_db $::env(RESULTS_DIR)/6_eco1_route.odb
