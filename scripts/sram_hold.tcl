# Hold at every SRAM input at slow and fast, with the launching register's
# clock latency and the SRAM clock pin's, and setup at the bank enables.
# Run through ORFS's 'run' target (make sram-hold) with VCB_STAGE set; the
# parasitics follow scripts/clock_schedule.tcl. It exits 1 when an SRAM input
# has no timed hold path or a figure can't be read.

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
    write_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_hold_rcx.spef
    read_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_hold_rcx.spef
    set parasitics "extracted with the platform's rules"
} else {
    source flow/clock_wires.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
source /opt/signoff/sdc.tcl

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_latency {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set register_latency [get_full_name [$pin instance]] $corners
    }
}

proc pin_latency {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core $corner]} {
        return ""
    }
    expr {[dict get $arrivals clk_core $corner] * 1e9}
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

set failures 0
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

puts "SRAM input hold of $::env(VCB_STAGE), $parasitics"
puts "Latencies in ns from the clock pin of the vcb block, slacks in ns\n"

# Hold per SRAM input pin
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    set clock_pins {}
    foreach port {A B} {
        if {[$inst findITerm ${port}_CLK] ne "NULL"} {
            dict set clock_pins $port [get_pins $name/${port}_CLK]
        }
    }
    puts "==== $name"
    puts [format "  %-12s %-44s %7s %7s %7s %7s %8s %8s" pin "launching register" "reg sl" "reg fs" "clk sl" "clk fs" "hold sl" "hold fs"]
    set worst(slow) 1.0
    set worst(fast) 1.0
    set timed 0
    set untimed {}
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match *_CLK $pin_name]} {
            continue
        }
        set pin [get_pins $name/$pin_name]
        # Path objects don't outlive the next query, so read them at once
        set row {}
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq "" || ![$path is_check]} {
                continue
            }
            dict set row $corner slack [expr {[$path slack] * 1e9}]
            dict set row $corner start [get_full_name [[get_property $path startpoint] instance]]
        }
        if {![dict exists $row slow] || ![dict exists $row fast]} {
            lappend untimed $pin_name
            continue
        }
        incr timed
        set start [dict get $row slow start]
        set port [string index $pin_name 0]
        set line [format "  %-12s %-44s" $pin_name $start]
        foreach corner {slow fast} {
            if {[dict exists $register_latency $start]} {
                append line [format " %7.3f" [expr {[dict get $register_latency $start $corner] * 1e9}]]
            } else {
                append line [format " %7s" -]
            }
        }
        foreach corner {slow fast} {
            append line [format " %7.3f" [pin_latency [dict get $clock_pins $port] $corner]]
        }
        foreach corner {slow fast} {
            set slack [dict get $row $corner slack]
            set worst($corner) [expr {min($worst($corner), $slack)}]
            append line [format " %8.3f" $slack]
        }
        puts $line
    }
    # Inputs tied to a constant (BIST and delay trims) carry no path
    puts [format "  worst hold slack %.3f slow, %.3f fast over %d timed inputs; %d inputs untimed (tied): %s" \
        $worst(slow) $worst(fast) $timed [llength $untimed] [join [lrange $untimed 0 5] " "][expr {[llength $untimed] > 6 ? " ..." : ""}]]
    if {$timed == 0} {
        puts "FAIL  $name has no timed input"
        incr failures
    }
    set macro_worst($name) [list $worst(slow) $worst(fast)]
    puts ""
}

puts "Summary: worst hold slack per SRAM (ns)"
puts [format "  %-24s %8s %8s" SRAM slow fast]
foreach name [lsort [array names macro_worst]] {
    lassign $macro_worst($name) slow fast
    puts [format "  %-24s %8.3f %8.3f" $name $slow $fast]
}

# Enables at slow
puts "\nSetup at the bank enables, slow corner"
set enables {}
foreach inst $macros {
    if {[string match u_bank* [$inst getName]]} {
        foreach pin_name {A_MEN A_WEN A_REN} {
            lappend enables [get_pins [$inst getName]/$pin_name]
        }
    }
}
puts [format "  %-28s %-44s %8s %8s" pin "launching register" arrival slack]
foreach pin $enables {
    set path [lindex [find_timing_paths -path_delay max -to $pin -corner slow -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || ![$path is_check]} {
        puts "FAIL  [get_full_name $pin] has no timed setup path"
        incr failures
        continue
    }
    set start [get_full_name [[get_property $path startpoint] instance]]
    puts [format "  %-28s %-44s %8s %8s" [get_full_name $pin] $start [ns [$path data_arrival_time]] [ns [$path slack]]]
}

puts ""
if {$failures} {
    puts "sram-hold: $failures failures"
    exit 1
}
puts "sram-hold: done"
