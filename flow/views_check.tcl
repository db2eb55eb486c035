# Hand-off views of one mode read back into OpenSTA

set start [clock milliseconds]
set views $::env(VCB_VIEWS)
set mode $::env(VCB_MODE)

# Netlist and parasitics

set library_files {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES}
define_corners {*}[dict keys $library_files]
dict for {corner variable} $library_files {
    foreach file $::env($variable) {
        read_liberty -corner $corner $file
    }
}
read_verilog $views/vcb.v
link_design vcb
foreach corner [dict keys $library_files] {
    read_spef -corner $corner $views/vcb_$corner.spef
}

# Constraints

read_sdc $views/vcb_$mode.sdc
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 3
foreach corner [dict keys $library_files] {
    puts "\nWorst slack by group at $corner, hold then setup"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}

# Timing models

set ports {}
foreach port [get_ports *] {
    lappend ports "[get_full_name $port] [sta::port_direction $port]"
}
foreach corner {slow fast} {
    set library vcb_${mode}_$corner
    read_liberty -corner $corner $views/$library.lib
    set pins {}
    foreach pin [get_lib_pins $library/vcb/*] {
        if {![$pin is_bus]} {
            lappend pins "[get_name $pin] [sta::liberty_port_direction $pin]"
        }
    }
    if {[lsort $pins] ne [lsort $ports]} {
        error "the pins of $library.lib differ from the netlist's ports"
    }
    set arcs [llength [[get_lib_cells $library/vcb] timing_arc_sets]]
    if {$arcs == 0} {
        error "$library.lib has no timing arcs"
    }
    puts "$library.lib: [llength $pins] pins as in the netlist, $arcs timing arc sets"
}

puts [format "Session took %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
