# Procedures shared by the ECO 1 steps

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# {kind name ...} of the cells added so far, from the list the steps keep.
# A flop's line carries its clock as a third word.
proc added_cells {{with_clock 0}} {
    set file [open $::env(RESULTS_DIR)/eco1_added.txt]
    set cells {}
    foreach line [split [read $file] "\n"] {
        # Names keep their backslashes, so a line is split, not read as a list
        set words [split [string trim $line] " "]
        if {[llength $words] >= 2} {
            lappend cells [lindex $words 0] [lindex $words 1]
            if {$with_clock} {
                lappend cells [lindex $words 2]
            }
        }
    }
    close $file
    return $cells
}

# A step's lines replace those of the same kind that an earlier run of it
# left, so that a step can be run again from its input database
proc note_lines {path kind lines} {
    set kept {}
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [string trimright [read $file] "\n"] "\n"] {
            if {[lindex [split $line " "] 0] ne $kind} {
                lappend kept $line
            }
        }
        close $file
    }
    set file [open $path w]
    foreach line [concat $kept [lmap line $lines {string cat "$kind " $line}]] {
        puts $file $line
    }
    close $file
}

proc note_added {kind names} {
    note_lines $::env(RESULTS_DIR)/eco1_added.txt $kind $names
}

# Nets whose wires must go before routing, beside those of the new cells
proc note_touched {step names} {
    note_lines $::env(RESULTS_DIR)/eco1_touched.txt $step $names
}

proc touched_nets {} {
    set names {}
    if {[file exists $::env(RESULTS_DIR)/eco1_touched.txt]} {
        set file [open $::env(RESULTS_DIR)/eco1_touched.txt]
        foreach line [split [read $file] "\n"] {
            set words [split [string trim $line] " "]
            if {[llength $words] == 2} {
                lappend names [lindex $words 1]
            }
        }
        close $file
    }
    return $names
}

proc location_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

proc is_plain_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# A net and every net that plain buffers copy it to, from its root down.
# Delay cells are left out, since they carry hold delay for their own loads.
proc buffered_copies {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_plain_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_plain_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

# The copy of a net nearest to a point whose driver has room for one more
# load (Liberty's fanout limit of 8), or "" when none has
proc nearest_copy {net x y {exclude ""} {limit 8}} {
    set best ""
    foreach copy [buffered_copies $net] {
        set loads [sink_count $copy]
        if {$copy eq $exclude} {
            incr loads -1
        }
        if {$loads >= $limit} {
            continue
        }
        set driver [driver_of $copy]
        if {$driver ne ""} {
            lassign [location_um [$driver getInst]] copy_x copy_y
        } else {
            set box [[lindex [[lindex [$copy getBTerms] 0] getBPins] 0] getBBox]
            set copy_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set copy_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
        }
    }
    lindex $best 1
}
