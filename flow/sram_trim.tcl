# SRAM clock trim, sourced by flow/cts_post_trim.tcl right after
# flow/clock_tree.tcl, in its scope.
#
# clock_tree.tcl pads each SRAM clock chain with whole sg13g2_buf_4 stages,
# which add about 0.14 ns each at slow in front of the chain's last buffer,
# and corrects for three rounds by one stage at a time. A stage is wider than
# the band of +-0.055 ns that it aims for, so a chain can end its rounds up
# to a stage off its target; routing then adds what the placement estimate
# leaves out, most where a chain crosses a macro and the wire goes round it.
# Here each chain's pad stages are trimmed in steps of a few picoseconds:
# one at a time, a pad takes another buffer or delay cell, or a stage is
# added or removed, whichever brings the pin closest to the target, until
# every pin is within the trim tolerance at slow with placement estimates.
# The measure is clock_tree.tcl's: the rising clk_core latency at the pin,
# midway between early and late, against the clk_core register mean less
# VCB_MACRO_EARLY.

set ::trim_tolerance 0.02
set ::trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# Pad stages of chain INDEX, nearest the last buffer first
proc chain_pads {index} {
    set pads {}
    set net [[chain_input $index] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clock_stage_* [[$driver getInst] getName]]} {
            break
        }
        lappend pads [$driver getInst]
        set net [[input_of [$driver getInst]] getNet]
    }
    return $pads
}

# Miss of chain INDEX's pin, in ns, late positive
proc chain_miss {index target} {
    expr {[pin_latency [lindex $::sram_chain($index) 1] slow] - $target}
}

# A trial is read without a new estimate, which takes seconds: the nets that
# it changes lose their wire parasitics until the next one. The pads sit
# together in front of the last buffer, so the nets between them are short
# and a trial read so is within about 2 ps of the estimate after it. The
# first pad's input is the chain's long wire, whose parasitics a trial must
# keep, so that pad is neither removed nor swapped in these trials; it is
# swapped only when nothing else helps, each trial after a full estimate.
proc trial_pads {index} {
    lrange [chain_pads $index] 0 end-1
}

# Applies CHANGE to chain INDEX and returns the change that undoes it: swap
# POSITION MASTER (a pad, counted from the last buffer), add MASTER (a stage
# in front of the last buffer) or remove (the pad there)
proc apply_change {index change} {
    set input [chain_input $index]
    lassign [location_um [$input getInst]] x y
    switch [lindex $change 0] {
        swap {
            set pad [lindex [chain_pads $index] [lindex $change 1]]
            set master [[$pad getMaster] getName]
            $pad swapMaster [[ord::get_db] findMaster [lindex $change 2]]
            return [list swap [lindex $change 1] $master]
        }
        add {
            clock_stage [$input getNet] [list $input] [lindex $change 1] $x $y
            return [list remove]
        }
        remove {
            set pad [[driver_of [$input getNet]] getInst]
            set master [[$pad getMaster] getName]
            lassign [location_um $pad] pad_x pad_y
            remove_stage [$input getNet]
            return [list add $master $pad_x $pad_y]
        }
    }
}

# The single change to chain INDEX, other than those in TRIED, whose trial
# comes closest to the target, or "" when none beats MISS by a picosecond
proc best_change {index target miss tried} {
    set changes {}
    if {[llength [trial_pads $index]]} {
        lappend changes [list remove]
    }
    foreach candidate {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        lappend changes [list add $candidate]
    }
    set position 0
    foreach pad [trial_pads $index] {
        foreach candidate $::trim_masters {
            if {$candidate ne [[$pad getMaster] getName]} {
                lappend changes [list swap $position $candidate]
            }
        }
        incr position
    }
    set best ""
    set closest [expr {abs($miss) - 0.001}]
    foreach change $changes {
        if {$change in $tried} {
            continue
        }
        set undo [apply_change $index $change]
        set trial [chain_miss $index $target]
        if {[lindex $undo 0] eq "add"} {
            # Put back where it stood
            lassign $undo - master pad_x pad_y
            set input [chain_input $index]
            clock_stage [$input getNet] [list $input] $master $pad_x $pad_y
        } else {
            apply_change $index $undo
        }
        if {abs($trial) < $closest} {
            set closest [expr {abs($trial)}]
            set best $change
        }
    }
    # Failing those, the first pad in another cell, each read after an
    # estimate of its own
    set pads [chain_pads $index]
    if {$best eq "" && [llength $pads]} {
        set position [expr {[llength $pads] - 1}]
        set first [lindex $pads end]
        foreach candidate $::trim_masters {
            if {$candidate eq [[$first getMaster] getName] || [list swap $position $candidate] in $tried} {
                continue
            }
            set undo [apply_change $index [list swap $position $candidate]]
            estimate_parasitics -placement
            set trial [chain_miss $index $target]
            apply_change $index $undo
            if {abs($trial) < $closest} {
                set closest [expr {abs($trial)}]
                set best [list swap $position $candidate]
            }
        }
        estimate_parasitics -placement
    }
    return $best
}

# Trims chain INDEX; a change that the estimate after it does not bear out
# is undone, and the next best is tried
proc trim_chain {index target} {
    estimate_parasitics -placement
    set miss [chain_miss $index $target]
    set changes 0
    set tried {}
    for {set step 0} {$step < 8 && abs($miss) > $::trim_tolerance} {incr step} {
        set change [best_change $index $target $miss $tried]
        lappend tried $change
        if {$change eq ""} {
            break
        }
        set undo [apply_change $index $change]
        estimate_parasitics -placement
        set after [chain_miss $index $target]
        if {abs($after) >= abs($miss) - 0.001} {
            if {[lindex $undo 0] eq "add"} {
                lassign $undo - master pad_x pad_y
                set input [chain_input $index]
                clock_stage [$input getNet] [list $input] $master $pad_x $pad_y
            } else {
                apply_change $index $undo
            }
            estimate_parasitics -placement
            puts [format "Clock tree: trim %s %+.3f ns, %s undone at %+.3f" [lindex $::sram_chain($index) 1] $miss $change $after]
            continue
        }
        set tried {}
        puts [format "Clock tree: trim %s %+.3f -> %+.3f ns, %s" [lindex $::sram_chain($index) 1] $miss $after $change]
        set miss $after
        incr changes
    }
    return $changes
}

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[clock_mean clk_core slow] - $early}]
    set trimmed 0
    for {set index 0} {$index < [llength $sram_pins]} {incr index} {
        incr trimmed [trim_chain $index $target]
    }
    # Legalize the changed cells and measure again
    detailed_placement
    estimate_parasitics -placement
    set target [expr {[clock_mean clk_core slow] - $early}]
    set worst 0.0
    for {set index 0} {$index < [llength $sram_pins]} {incr index} {
        set worst [expr {max($worst, abs([chain_miss $index $target]))}]
    }
    puts [format "Clock tree: trim pass %d, target %.3f ns, %d changes, worst miss %.3f ns after legalizing" \
        $pass $target $trimmed $worst]
    if {$worst <= $::trim_tolerance || !$trimmed} {
        break
    }
}
if {$worst > $::trim_tolerance} {
    utl::warn FLW 941 [format "SRAM clock trim left a pin %.3f ns off its target" $worst]
}

global_connect
set report [open $::env(REPORTS_DIR)/4_sram_trim.rpt w]
set mean_slow [clock_mean clk_core slow]
set mean_fast [clock_mean clk_core fast]
puts $report "SRAM clock pins after the trim, placement parasitics (ns)"
puts $report [format "clk_core register mean %.3f (slow) %.3f (fast), sampled\n" $mean_slow $mean_fast]
puts $report [format "%-28s %8s %8s %8s %8s %8s  %s" sink target slow miss fast "mean-fast" pads]
for {set index 0} {$index < [llength $sram_pins]} {incr index} {
    set name [lindex $::sram_chain($index) 1]
    set slow [pin_latency $name slow]
    set fast [pin_latency $name fast]
    puts $report [format "%-28s %8.3f %8.3f %+8.3f %8.3f %8.3f  %s" $name [expr {$mean_slow - $early}] \
        $slow [expr {$slow - $mean_slow + $early}] $fast [expr {$mean_fast - $fast}] \
        [lmap pad [chain_pads $index] {[$pad getMaster] getName}]]
}
close $report
