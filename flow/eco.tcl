# One ECO round on the routed design. SRAM pins within 3% of a Liberty
# capacitance or slew limit at the slow corner, on extracted parasitics, get
# a buffer: a driver near its capacitance limit hands its loads to a buffer
# beside it, and a load pin near its slew limit gets a buffer of its own
# beside it. Only the new cells are placed, only the touched nets are routed
# again, and the result is the eco variant's 6_1_fill. A round with nothing
# to change copies its input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sg13g2_buf_4

# Limit checks on every net of an SRAM pin. report_check_types -violators
# left out a pin 0.7 fF over its limit that the same command reports for its
# net, so each net is asked on its own. A pin within the margin of its limit
# counts too, since rerouting its neighbours can push it over.
set margin 0.03
proc limit_checks {check} {
    set pins {}
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
        if {![string match *_CLK [get_full_name $pin]]} {
            lappend macro_pins $pin
        }
    }
    foreach net [get_nets -of_objects $macro_pins] {
        sta::redirect_string_begin
        report_check_types $check -net $net -verbose -digits 5
        set text [sta::redirect_string_end]
        set pin ""
        set limit ""
        foreach line [split $text "\n"] {
            if {[regexp {^Pin (\S+) } $line -> pin]} {
                set limit ""
            } elseif {[regexp {^max (?:capacitance|slew)\s+(-?[0-9.]+)$} $line -> limit]} {
            } elseif {[regexp {^(?:capacitance|slew)\s+(-?[0-9.]+)$} $line -> value]} {
                if {$pin eq "" || $limit eq ""} {
                    error "ECO: unparsed report_check_types $check on [get_full_name $net]"
                }
                if {$value > $limit * (1.0 - $::margin) && ![dict exists $pins $pin]} {
                    dict set pins $pin 1
                    puts [format "  %-12s %-40s %8.4f (limit %.4f)" [string range $check 5 end] $pin $value $limit]
                }
            }
        }
    }
    dict keys $pins
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc net_of {pin} {
    [sta::sta_to_db_pin [get_pins $pin]] getNet
}

puts "ECO: SRAM pins within [expr {int($margin * 100)}]% of a Liberty limit at slow or over it"
set capacitance [limit_checks -max_capacitance]
set slew {}
foreach pin [limit_checks -max_slew] {
    if {[get_property [get_pins $pin] direction] eq "output"} {
        lappend capacitance $pin
    } else {
        lappend slew $pin
    }
}
set capacitance [lsort -unique $capacitance]
puts "ECO: [llength $capacitance] pins near their capacitance limit, [llength $slew] near their slew limit"
if {[llength $capacitance] + [llength $slew] == 0} {
    puts "ECO: nothing to change"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Edits

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# insert_buffer appends a number to the names it is given, so the new cells
# are found by comparing with the cells from before
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set touched {}
set count 0
foreach pin $capacitance {
    set net [net_of $pin]
    lassign [pin_location $pin] x y
    set name eco_cap_$count
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    lappend touched [$net getName]
    incr count
}
foreach pin $slew {
    set net [net_of $pin]
    lassign [pin_location $pin] x y
    set name eco_slew_$count
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    lappend touched [$net getName]
    incr count
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
if {[llength $added] != $count} {
    error "ECO: $count buffers inserted but [llength $added] new cells found"
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
    }
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The old wires of every net whose pins changed or moved go
foreach inst $added {
    foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $added] buffers, [llength $touched] nets routed again"
global_route -end_incremental

# Routing, antennas, fill

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas]} {
    error "ECO: antenna violations remain after $rounds rounds of repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
