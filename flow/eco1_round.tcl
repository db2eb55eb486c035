# ECO 1 round on the routed ECO layout. A release net to which the ECO
# joined new loads, and whose worst setup slack at slow falls under the
# margin, hands those loads to a buffer of its own placed beside the
# driver, so that the release paths through it see about their release load
# again. Only the
# new buffers are placed and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
source $::env(VCB_ECO1_COMMON)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef

set margin 0.1
set buffer_cell sg13g2_buf_4

set new {}
foreach {kind name} [added_cells] {
    dict set new $name 1
}

# Release nets with new loads and too little slack
set candidates {}
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $new [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        # Clock pins stay on their leaves, as the ECO's clock step chose
        if {[$iterm isInputSignal] && [dict exists $new [[$iterm getInst] getName]]
            && [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $margin} {
        lappend candidates [list [$net getName] $loads $slack]
        puts [format "ECO 1 round: %-40s %2d new loads, setup slack %.3f ns" [$net getName] [llength $loads] $slack]
    }
}
puts "ECO 1 round: [llength $candidates] release nets under [format %.2f $margin] ns with new loads"
if {[llength $candidates] == 0} {
    puts "ECO 1 round: nothing to change"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Edits

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set added {}
set touched {}
set count 0
foreach candidate $candidates {
    lassign $candidate net_name loads slack
    # The buffer stands beside the driver, so that the release net keeps
    # its short wire and the buffer drives the long one to the new loads
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [location_um [[driver_of [$::block findNet $net_name]] getInst]] x y
    set name eco1_round_$count
    insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    lappend touched $net_name
    incr count
}
foreach inst [$::block getInsts] {
    if {[string match eco1_round_* [$inst getName]]} {
        lappend added [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
}
if {[llength $added] != $count} {
    error "ECO 1 round: $count buffers inserted but [llength $added] found"
}
note_added round $added

# Legalize the new buffers alone
set locked {}
foreach inst [$::block getInsts] {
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

set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO 1 round: $count buffers, [llength $touched] nets routed again"
global_route -end_incremental

# Routing, antennas in rounds, fill
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_round_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas]} {
    error "ECO 1 round: antenna violations remain after $rounds rounds of repair"
}
if {[drt::detailed_route_num_drvs]} {
    error "ECO 1 round: [drt::detailed_route_num_drvs] routing violations remain"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed -verbose]} {
    error "ECO 1 round: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
