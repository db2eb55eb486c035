# Clock tree figures against the clock plan: insertion delay and spread per
# clock, the clk_cfg match, the SRAM input registers against the clk_core
# mean, and the skew schedule of the SRAM clock pins at slow and fast.
# Run through ORFS's 'run' target (make clock-schedule) with
#   VCB_STAGE       the stage's database and SDC (4_cts or 6_final)
#   VCB_CONFIG      flow/config.mk, for the planned offsets
#   VCB_SPEF_SLOW   optional, with VCB_SPEF_FAST: extracted parasitics
# Without SPEF the routed stages are extracted with the platform's rules and
# the others use placement estimates. It exits 1 when a target is missed or
# a figure can't be read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCB_STAGE).odb $::env(VCB_STAGE).sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VCB_SPEF_SLOW)]} {
    read_spef -corner slow $::env(VCB_SPEF_SLOW)
    read_spef -corner fast $::env(VCB_SPEF_FAST)
    set parasitics "SPEF"
} elseif {[regexp {^(5_2|5_3|5_route|6_)} $::env(VCB_STAGE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # The extraction reaches the timer only through a SPEF
    write_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_rcx.spef
    read_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_rcx.spef
    set parasitics "extracted with the platform's rules"
} else {
    source flow/clock_wires.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
source /opt/signoff/sdc.tcl

proc setting {name} {
    set file [open $::env(VCB_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name *\\??= *(\[^#\]*)" $text -> value]} {
        error "setting $name not found in $::env(VCB_CONFIG)"
    }
    string trim $value
}

set failures 0
proc rule {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Targets
set insertion_limit {clk_core 3.0 clk_cfg 2.7 clk_ing 2.7 clk_dl 2.7}
set spread_limit 0.6
set cfg_match 0.3
set schedule_tolerance 0.150
set early(slow) [setting VCB_MACRO_EARLY]
set early(fast) [setting VCB_MACRO_EARLY_FAST]

puts "Clock schedule of $::env(VCB_STAGE), $parasitics\n"

# Register latencies, midway between early and late as sign-off reads them
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
    foreach clock [dict keys $insertion_limit] {
        if {![dict exists $latencies $clock]} {
            error "no register latencies for $clock"
        }
        set values {}
        dict for {pin corners} [dict get $latencies $clock] {
            lappend values [expr {[dict get $corners $corner] * 1e9}]
        }
        set figure($clock,$corner,count) [llength $values]
        set figure($clock,$corner,min) [tcl::mathfunc::min {*}$values]
        set figure($clock,$corner,max) [tcl::mathfunc::max {*}$values]
        set figure($clock,$corner,mean) [mean_of $values]
    }
}

puts "Register latency (ns)"
puts [format "  %-10s %-5s %6s %8s %8s %8s %8s" clock corner count min mean max spread]
foreach corner {slow fast} {
    foreach clock [dict keys $insertion_limit] {
        puts [format "  %-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $figure($clock,$corner,count) \
            $figure($clock,$corner,min) $figure($clock,$corner,mean) $figure($clock,$corner,max) \
            [expr {$figure($clock,$corner,max) - $figure($clock,$corner,min)}]]
    }
}
puts ""

dict for {clock limit} $insertion_limit {
    rule {$figure($clock,slow,max) <= $limit} [format "%s insertion %.3f ns at slow (limit %.1f)" $clock $figure($clock,slow,max) $limit]
}
foreach corner {slow fast} {
    set spread [expr {$figure(clk_core,$corner,max) - $figure(clk_core,$corner,min)}]
    rule {$spread <= $spread_limit} [format "clk_core registers within %.3f ns at %s (limit %.1f)" $spread $corner $spread_limit]
    set offset [expr {$figure(clk_cfg,$corner,mean) - $figure(clk_core,$corner,mean)}]
    rule {abs($offset) <= $cfg_match} [format "clk_cfg mean %+.3f ns from clk_core's at %s (limit %.1f)" $offset $corner $cfg_match]
}

# Registers that drive SRAM inputs through buffers alone stay at or after
# the clk_core mean, to the picosecond
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set sram_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                dict set sram_drivers [[$driver getInst] getName] 1
                break
            }
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
set early_drivers {}
dict for {pin corners} [dict get $latencies clk_core] {
    if {[dict exists $sram_drivers [[[sta::sta_to_db_pin $pin] getInst] getName]] &&
        [dict get $corners slow] * 1e9 < $figure(clk_core,slow,mean) - 0.001} {
        lappend early_drivers [format "%s %.3f" [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e9}]]
    }
}
rule {[llength $early_drivers] == 0} \
    "[dict size $sram_drivers] registers drive SRAM inputs, [llength $early_drivers] clocked before the clk_core mean [lrange $early_drivers 0 3]"

# Skew schedule
proc pin_latency {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core $corner]} {
        return ""
    }
    expr {[dict get $arrivals clk_core $corner] * 1e9}
}
puts "\nSkew schedule: each SRAM clock pin planned $early(slow) ns (slow) and $early(fast) ns (fast)"
puts "before the clk_core register mean"
puts [format "  %-28s %8s %8s %8s %8s %8s %8s" sink "plan slow" achieved miss "plan fast" achieved miss]
set sinks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        if {[$inst findITerm $name] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        set line [format "  %-28s" [$inst getName]/$name]
        set ok 1
        foreach corner {slow fast} {
            set planned [expr {$figure(clk_core,$corner,mean) - $early($corner)}]
            set achieved [pin_latency $pin $corner]
            if {$achieved eq ""} {
                set ok 0
                append line [format " %8.3f %8s %8s" $planned none ""]
                continue
            }
            set miss [expr {$achieved - $planned}]
            if {abs($miss) > $schedule_tolerance} {
                set ok 0
            }
            append line [format " %8.3f %8.3f %+8.3f" $planned $achieved $miss]
        }
        puts $line
        rule {$ok} "[$inst getName]/$name within [expr {int($schedule_tolerance * 1000)}] ps of plan at slow and fast"
        incr sinks
    }
}
rule {$sinks == 12} "12 scheduled SRAM clock pins ($sinks found)"

puts ""
if {$failures} {
    puts "CLOCK SCHEDULE FAIL ($failures)"
    exit 1
}
puts "CLOCK SCHEDULE PASS"
