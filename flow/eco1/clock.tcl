# ECO 1 clock: new flops on existing leaves of their clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_place.odb eco1.sdc
source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source flow/clock_wires.tcl
estimate_parasitics -placement

set slew_limit 0.25
set slew_margin 0.05
set max_sinks 8

# The clock port or clock gate above a clock net, through its buffers
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port:[$bterm getName]"
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return "gate:[$inst getName]"
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_register_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N GATE} &&
        ([string match sg13g2_*df* $master] || [string match sg13g2_dl?r* $master])}
}

# Leaves: clock nets driven by a buffer that clock registers, by source
set leaves {}
foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        incr registers [is_register_clock $iterm]
    }
    if {$registers} {
        dict lappend leaves [clock_source $net] $net
    }
}

# SRAM clock latencies before the change, at slow and fast
proc sram_latencies {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name "[$inst getName]/$pin"
            set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
            foreach corner {slow fast} {
                if {[dict exists $arrivals clk_core $corner]} {
                    dict set found "$name $corner" [expr {[dict get $arrivals clk_core $corner] * 1e9}]
                }
            }
        }
    }
    return $found
}
sta::worst_slack_cmd max
set sram_before [sram_latencies]

# Leaf choice
#
# Each flop takes the nearest leaf of its source with fewer than eight
# sinks. Its clock pin slew at slow, on placement estimates, must stay
# under the limit by a margin for routing; a flop over it takes the next
# leaf in a further round.

proc leaf_distance {net x y} {
    lassign [location_um [[driver_of $net] getInst]] leaf_x leaf_y
    expr {abs($leaf_x - $x) + abs($leaf_y - $y)}
}

proc clock_pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set flops {}
foreach {kind name clock} [added_cells 1] {
    if {$kind eq "flop"} {
        set flop [$::block findInst $name]
        if {![dict exists $leaves $clock]} {
            error "ECO 1: no clock leaf found for $clock ($name)"
        }
        lassign [location_um $flop] x y
        dict set flops $flop [lmap item [lsort -real -index 0 [lmap net [dict get $leaves $clock] \
            {list [leaf_distance $net $x $y] $net}]] {lindex $item 1}]
    }
}

set pending [dict keys $flops]
for {set round 1} {[llength $pending] && $round <= 5} {incr round} {
    foreach flop $pending {
        set clock_pin [$flop findITerm CLK]
        set chosen ""
        while {[llength [dict get $flops $flop]]} {
            set net [lindex [dict get $flops $flop] 0]
            dict set flops $flop [lrange [dict get $flops $flop] 1 end]
            if {[sink_count $net] < $max_sinks} {
                set chosen $net
                break
            }
        }
        if {$chosen eq ""} {
            error "ECO 1: no leaf of [$flop getName]'s clock has room; a new leaf buffer is needed"
        }
        $clock_pin connect $chosen
    }
    estimate_parasitics -placement
    set over {}
    foreach flop $pending {
        if {[clock_pin_slew [$flop findITerm CLK]] > $slew_limit - $slew_margin} {
            [$flop findITerm CLK] disconnect
            lappend over $flop
        }
    }
    set pending $over
}
if {[llength $pending]} {
    error "ECO 1: [llength $pending] new flops find no leaf within slew reach; new leaf buffers are needed"
}

set table {}
dict for {flop rest} $flops {
    set net [[$flop findITerm CLK] getNet]
    lassign [location_um $flop] x y
    lappend table [format "  %-52s %-34s %2d sinks %6.1f um  slew %.3f ns" [$flop getName] [$net getName] \
        [sink_count $net] [leaf_distance $net $x $y] [clock_pin_slew [$flop findITerm CLK]]]
}
puts "ECO 1: clock leaves of the new flops (slow corner, placement estimates)"
puts [join $table "\n"]

# The SRAM clock pins against their release latency
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst 0.0
dict for {key before} $sram_before {
    set after [dict get [sram_latencies] $key]
    set worst [expr {max($worst, abs($after - $before))}]
}
puts [format "ECO 1: SRAM clock pins moved by at most %.3f ns from their release latency" $worst]
if {$worst > 0.02} {
    error "ECO 1: an SRAM clock pin moved by more than 0.02 ns"
}

write_db $::env(RESULTS_DIR)/6_eco1_clock.odb
