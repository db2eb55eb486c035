# Slew at every clock-tree pin of VCB_ODB against the clock-path limits of one mode's SDC (VCB_MODE, VCB_SDC)

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2

proc give_up {message} {
    puts "FAIL  $message"
    puts "clock_pin_slew FAIL"
    exit 1
}

foreach name {VCB_ODB VCB_MODE VCB_SDC PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name not set"
    }
}
foreach file [list $::env(VCB_ODB) $::env(VCB_SDC)] {
    if {![file readable $file]} {
        give_up "$file not readable"
    }
}
set mode $::env(VCB_MODE)
set output [expr {[info exists ::env(VCB_OUTPUT)] ? $::env(VCB_OUTPUT) : "build/checks/clock_pin_slew"}]

# Design at the three corners
#
# The SRAMs have no -40 C view, so their -55 C view stands in at fast, as in
# the flow.

set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corners {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
}

read_db $::env(VCB_ODB)
set corner_names [lmap {corner cells sram_view} $corners {set corner}]
define_corners {*}$corner_names
foreach {corner cells sram_view} $corners {
    foreach file [concat $platform/lib/$cells.lib [lmap sram $srams {string cat $sram_libs/${sram}_$sram_view.lib}]] {
        if {![file readable $file]} {
            give_up "$file not readable"
        }
        read_liberty -corner $corner $file
    }
}

# Clock-path limits of the SDC
#
# Both commands are wrapped while the SDC is read, so that every limit it
# sets is seen, however the SDC builds the call.

set ::transition_calls {}
foreach command {set_max_transition set_clock_transition} {
    rename ::sta::$command ::sta::sdc_$command
    proc ::sta::$command {args} [format {
        lappend ::transition_calls [list %1$s $args]
        uplevel 1 [list ::sta::sdc_%1$s {*}$args]
    } $command]
    catch {rename ::$command {}}
    interp alias {} ::$command {} ::sta::$command
}
set ::clock_tree_built 1
read_sdc $::env(VCB_SDC)
set_propagated_clock [all_clocks]

# Objects of a call as {type object}: Clock, Port or Design
proc call_objects {objects} {
    set found {}
    foreach object [concat {*}$objects] {
        if {$object eq [current_design]} {
            lappend found [list Design $object]
        } elseif {[sta::is_object $object]} {
            set type [sta::object_type $object]
            if {$type eq "Instance" && $object eq [sta::top_instance]} {
                set type Design
            }
            lappend found [list $type $object]
        } elseif {[llength [get_clocks -quiet $object]]} {
            foreach clock [get_clocks $object] {
                lappend found [list Clock $clock]
            }
        } elseif {[llength [get_ports -quiet $object]]} {
            foreach port [get_ports $object] {
                lappend found [list Port $port]
            }
        } else {
            give_up "unreadable object '$object' in a transition limit"
        }
    }
    return $found
}

# Each limit as {value edges scope objects}: scope is "tree" for every pin of
# the clock network and "sinks" for register and SRAM clock pins only
set limits {}
foreach call $::transition_calls {
    lassign $call command arguments
    set flags {}
    set words {}
    foreach word $arguments {
        if {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    set value [lindex $words 0]
    if {![string is double -strict $value]} {
        give_up "unparsed $command: $arguments"
    }
    set edges {}
    if {"-rise" in $flags} {
        lappend edges rise
    }
    if {"-fall" in $flags} {
        lappend edges fall
    }
    if {![llength $edges]} {
        set edges {rise fall}
    }
    set objects [call_objects [lrange $words 1 end]]
    if {$command eq "set_max_transition"} {
        if {"-data_path" in $flags && "-clock_path" ni $flags} {
            continue
        }
        lappend limits [list $value $edges tree $objects]
    } else {
        # The ideal clock's transition is what the constraints promised the
        # registers before the tree was built, so the sinks are held to it.
        # A -min figure alone is no limit.
        if {"-min" in $flags && "-max" ni $flags} {
            continue
        }
        lappend limits [list $value $edges sinks $objects]
    }
}

puts "Clock-pin slew of $::env(VCB_ODB), mode $mode ($::env(VCB_SDC))\n"
foreach call $::transition_calls {
    set words {}
    foreach word [lindex $call 1] {
        set names [lmap element $word {expr {[sta::is_object $element] ? [get_name $element] : $element}}]
        lappend words [expr {[llength $names] > 1 ? "{$names}" : $names}]
    }
    puts "  SDC: [lindex $call 0] [join $words]"
}
if {![llength $limits]} {
    puts "  The SDC sets no clock-path transition: no set_clock_transition, and no"
    puts "  set_max_transition on a clock, a clock port or the design.\n"
    puts "n/a   $mode: clock-pin slew not applicable, the SDC sets no limit (not a pass)"
    puts "clock_pin_slew NOT APPLICABLE"
    exit 0
}

# Parasitics

if {[info exists ::env(VCB_SPEF)]} {
    read_spef $::env(VCB_SPEF)
    set parasitics "SPEF $::env(VCB_SPEF)"
} else {
    file mkdir $output
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    # The extraction reaches the timer only through a SPEF
    set spef $output/$mode.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted once with the platform's rules, the same at every corner"
}
puts "  Parasitics $parasitics\n"

# A clock net that the parasitics miss, whole or in part, would be timed
# with its pin loads alone, so every one counts against the check. A cell
# swapped after routing leaves its nets so, because the extraction no longer
# finds its pins on the wires.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] 1
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] ? [sta::is_clock $pin] : [dict exists $clock_sources $driver]} {
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        # A dummy load's output is listed too, with no net behind it
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $driver
        }
    }
}

# Limit of every clock-network pin, per edge

sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks $pin 1
}
set pin_limits {}
set tree_pins 0
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr tree_pins
    set clocks [get_property $pin clocks]
    foreach limit $limits {
        lassign $limit value edges scope objects
        if {$scope eq "sinks" && ![dict exists $sinks $pin]} {
            continue
        }
        set applies 0
        foreach object $objects {
            lassign $object type handle
            switch $type {
                Design {set applies 1}
                Clock {set applies [expr {$applies || $handle in $clocks}]}
            }
        }
        if {!$applies} {
            continue
        }
        foreach edge $edges {
            if {![dict exists $pin_limits $pin $edge] || $value < [dict get $pin_limits $pin $edge]} {
                dict set pin_limits $pin $edge $value
            }
        }
    }
}

# Clock ports are held by their driver, which sign-off checks, so a limit
# on a port is reported but its slew is not measured here
foreach limit $limits {
    foreach object [lindex $limit 3] {
        if {[lindex $object 0] eq "Port"} {
            puts "      limit [lindex $limit 0] on port [get_name [lindex $object 1]] not measured (the port's driver)"
        }
    }
}

if {![dict size $pin_limits]} {
    puts "n/a   $mode: clock-pin slew not applicable, no limit of the SDC reaches a clock-tree pin (not a pass)"
    puts "clock_pin_slew NOT APPLICABLE"
    exit 0
}

# Slews at each corner

set failures 0
if {[llength $unannotated]} {
    puts "FAIL  $mode: [llength $unannotated] clock nets without parasitics, or with part of them, driven by [lrange $unannotated 0 4]"
    incr failures
} else {
    puts "ok    $mode: every clock net has parasitics"
}
foreach corner $corner_names {
    set scene [sta::find_scene $corner]
    set worst ""
    set over {}
    set unmeasured {}
    dict for {pin edge_limits} $pin_limits {
        set vertex [lindex [$pin vertices] 0]
        dict for {edge value} $edge_limits {
            set slew [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
            if {![string is double -strict $slew]} {
                lappend unmeasured [get_full_name $pin]
                continue
            }
            set slack [expr {$value - $slew}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $pin] $edge $slew $value]
            }
            if {$slack < 0} {
                lappend over [format "%s %s %.3f (limit %.3f)" [get_full_name $pin] $edge $slew $value]
            }
        }
    }
    lassign $worst slack name edge slew value
    set message [format "%s %s: %d of %d clock-network pins limited, worst %s %s %.3f ns (limit %.3f)" \
        $mode $corner [dict size $pin_limits] $tree_pins $name $edge $slew $value]
    if {[llength $over] || [llength $unmeasured]} {
        puts "FAIL  $message, [llength $over] over, [llength $unmeasured] without a slew"
        foreach line [lrange $over 0 9] {
            puts "        $line"
        }
        foreach name [lrange $unmeasured 0 4] {
            puts "        $name has no slew"
        }
        incr failures
    } else {
        puts "ok    $message"
    }
}

puts ""
if {$failures} {
    puts "clock_pin_slew FAIL"
    exit 1
}
puts "clock_pin_slew PASS"
