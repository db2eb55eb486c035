# ECO 1 repair of the new logic, in one mode (VCB_ECO1_MODE func or shift)

# In shift, one tester clock drives every tree, so only hold is repaired
# there, under the shift constraints.
set mode $::env(VCB_ECO1_MODE)
set input [dict get {func 6_eco1_scan shift 6_eco1_repair} $mode]
set output [dict get {func 6_eco1_repair shift 6_eco1_shift} $mode]
source $::env(SCRIPTS_DIR)/load.tcl
if {$mode eq "func"} {
    load_design $input.odb eco1.sdc
} else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$input.odb
    source $::env(LAYER_PARASITICS_FILE)
    set ::clock_tree_built 1
    source constraints/vcb_shift.sdc
}
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]
source flow/clock_wires.tcl

# Release nets keep their extracted parasitics and the new nets get
# placement estimates. The release extraction names the old pins of every
# net the ECO rewired, which the reader reports once for each.
suppress_message STA 1651
estimate_parasitics -placement
read_spef -corner slow $::env(VCB_ECO1_SPEF_SLOW)
read_spef -corner fast $::env(VCB_ECO1_SPEF_FAST)

set new_cells {}
foreach {kind name} [added_cells] {
    dict set new_cells $name 1
}
set release {}
set touched_nets {}
foreach inst [$::block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] 1
            }
        }
    } elseif {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lappend release [list $inst [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
}
set kept {}
foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
puts "ECO 1: [dict size $new_cells] new cells, [llength $release] release cells, [llength $kept] release nets dont_touch"

proc worst_slack {corner delay} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_summary {label} {
    puts "ECO 1: $label"
    foreach corner {slow fast} {
        puts [format "  %-5s setup %7.3f ns, hold %7.3f ns" $corner [worst_slack $corner max] [worst_slack $corner min]]
    }
}

timing_summary "$mode mode before repair"
set before {}
foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
}

# Release nets that no new cell touches are dont_touch. Release cells are
# not, because the resizer stops at a dont_touch load where it buffers a
# net. Any release cell that it resizes gets its own cell back after each
# command, and buffer removal, pin swaps and cloning are left out.
proc restore_release_cells {} {
    set count 0
    foreach item $::release {
        lassign $item inst location status master
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
    }
    puts "ECO 1: $count release cells given their own cell back"
}

set_dont_use $::env(DONT_USE_CELLS)
set skip {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
if {$mode eq "func"} {
    repair_design
    restore_release_cells
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$skip
    restore_release_cells
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$skip
restore_release_cells

# Repair cells join the new cells; legalized with the release cells locked
set repair_cells {}
foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repair_cells [$inst getName]
    }
}
note_added repair_$mode $repair_cells
foreach item $release {
    set inst [lindex $item 0]
    if {[lindex $item 2] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $release {
    set inst [lindex $item 0]
    if {[lindex $item 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
set moved 0
foreach item $release {
    if {[[lindex $item 0] getLocation] ne [lindex $item 1]} {
        incr moved
    }
}
if {$moved} {
    error "ECO 1: $moved release cells moved in legalization"
}
global_connect
foreach net $kept {
    $net setDoNotTouch 0
}

estimate_parasitics -placement
read_spef -corner slow $::env(VCB_ECO1_SPEF_SLOW)
read_spef -corner fast $::env(VCB_ECO1_SPEF_FAST)
puts "ECO 1: [llength $repair_cells] repair cells"
timing_summary "$mode mode after repair"
report_check_types -max_slew -max_capacitance -violators

# Fanout of every net on a new cell, antenna diodes aside
foreach {kind name} [added_cells] {
    dict set new_cells $name 1
}
set over {}
dict for {name flag} $new_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [sink_count $net] > 8} {
            dict set over [$net getName] [sink_count $net]
        }
    }
}
if {[dict size $over]} {
    error "ECO 1: nets over the fanout limit of 8: $over"
}

write_db $::env(RESULTS_DIR)/$output.odb
