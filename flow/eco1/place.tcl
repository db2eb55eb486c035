# ECO 1 placement of the new cells beside their logic

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_patch.odb eco1.sdc
source [file join [file dirname [info script]] common.tcl]

set new_cells {}
foreach {kind name} [added_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO 1: added cell $name is not in the database"
    }
    dict set new_cells $name $inst
}
remove_fillers

# Release cells and where they stand
set release {}
foreach inst [$::block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
        lappend release [list $inst [$inst getLocation] [$inst getPlacementStatus]]
    }
}

# Centroids
#
# A new cell goes to the mean of its drivers and loads: for an input the
# driver of its net, for an output the net's loads. New cells without a
# place yet are left out, and the means are taken again until they settle.

proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set others [list [driver_of $net]]
        } else {
            set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
        }
        foreach other $others {
            if {$other eq ""} {
                foreach bterm [$net getBTerms] {
                    set box [[lindex [$bterm getBPins] 0] getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
                }
                continue
            }
            set name [[$other getInst] getName]
            if {[info exists ::position($name)]} {
                lappend points $::position($name)
            } elseif {![dict exists $::new_cells $name]} {
                lappend points [location_um [$other getInst]]
            }
        }
    }
    return $points
}

proc settle_positions {} {
    for {set pass 0} {$pass < 20} {incr pass} {
        set moved 0.0
        dict for {name inst} $::new_cells {
            set points [pin_points $inst]
            if {![llength $points]} {
                continue
            }
            set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            if {[info exists ::position($name)]} {
                lassign $::position($name) old_x old_y
                set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
            } else {
                set moved 1e9
            }
            set ::position($name) [list $x $y]
        }
        if {$moved < 1.0} {
            break
        }
    }
    puts [format "ECO 1: centroids after %d passes, the last moving a cell by %.1f um at most" [expr {min($pass + 1, 20)}] $moved]
}

settle_positions

# Buffered copies
#
# A new cell's input on a release net moves to the nearest copy of that net
# that a plain buffer drives and that has room for another load.

set moved_pins 0
set full {}
dict for {name inst} $new_cells {
    if {![info exists position($name)]} {
        continue
    }
    lassign $position($name) x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} {
            continue
        }
        set copy [nearest_copy $net $x $y $net]
        if {$copy eq ""} {
            set copy [nearest_copy $net $x $y $net 1000]
            dict lappend full [$copy getName] $iterm
        }
        if {$copy ne $net} {
            $iterm disconnect
            $iterm connect $copy
            incr moved_pins
        }
    }
}
puts "ECO 1: $moved_pins inputs moved to a nearer buffered copy, [dict size $full] nets with no copy that has room"

# Fanout buffers
#
# Where every copy of a net already drives eight loads, a new buffer on
# the nearest copy takes the new inputs and the release load with the most
# setup slack at slow, so the net keeps eight loads. Slack comes from the
# release extraction, with placement estimates for the new nets.

if {[dict size $full]} {
    set_propagated_clock [all_clocks]
    source flow/clock_wires.tcl
    suppress_message STA 1651
    estimate_parasitics -placement
    read_spef -corner slow $::env(VCB_ECO1_SPEF_SLOW)
    sta::worst_slack_cmd max
}
proc pin_slack {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}
}
set fanout_buffers {}
dict for {name pins} $full {
    set net [$::block findNet $name]
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dict exists $new_cells [[$iterm getInst] getName]] ||
            [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set slack [pin_slack $iterm]
        if {$best eq "" || $slack > [lindex $best 0]} {
            set best [list $slack $iterm]
        }
    }
    set loads [concat [list [lindex $best 1]] $pins]
    while {[llength $loads]} {
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] "eco1_fanout_[llength $fanout_buffers]"]
        set output [odb::dbNet_create $::block "eco1_fanout_[llength $fanout_buffers]_net"]
        lappend fanout_buffers [$buffer getName]
        dict set new_cells [$buffer getName] $buffer
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set take [expr {[llength $loads] <= 8 ? [llength $loads] : 7}]
        foreach iterm [lrange $loads 0 [expr {$take - 1}]] {
            $iterm disconnect
            $iterm connect $output
        }
        set loads [lrange $loads $take end]
        set net $output
    }
}
note_added fanout $fanout_buffers
puts "ECO 1: [llength $fanout_buffers] fanout buffers"
settle_positions

# Legalization with the release cells locked
set core [$::block getCoreArea]
dict for {name inst} $new_cells {
    if {![info exists position($name)]} {
        lassign [location_um [lindex $release 0 0]] x y
        set position($name) [list $x $y]
        puts "ECO 1: $name has no placed neighbour"
    }
    lassign $position($name) x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x * $::dbu) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $::dbu) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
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

# No release cell may move
set moved 0
foreach item $release {
    if {[[lindex $item 0] getLocation] ne [lindex $item 1]} {
        incr moved
    }
}
if {$moved} {
    error "ECO 1: $moved release cells moved in legalization"
}
set distances {}
dict for {name inst} $new_cells {
    lassign $position($name) x y
    lassign [location_um $inst] placed_x placed_y
    lappend distances [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
}
puts [format "ECO 1: %d new cells placed, none of %d release cells moved; legalization moved them %.1f um on average, %.1f at most" \
    [dict size $new_cells] [llength $release] [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, [llength $distances])}] \
    [tcl::mathfunc::max 0.0 {*}$distances]]

write_db $::env(RESULTS_DIR)/6_eco1_place.odb
