# ECO 1 patch of release 1.0's final database from the resynthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb eco1.sdc
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results/cones
file delete $results/eco1_added.txt $results/eco1_touched.txt

# Netlists
netlist::read old $::env(VCB_ECO1_BASE_NETLIST)
netlist::read new $results/1_2_yosys.v

netlist::match_renamed

# Changed endpoints
#
# An endpoint is a register, clock gate or macro input pin, or an output
# port. It changed when it is new, or when its net is not proven equal to
# the release netlist's.

set old_ends [netlist::endpoints old]
set new_ends [netlist::endpoints new]
set added {}
set differ {}
dict for {end net} $new_ends {
    if {![dict exists $old_ends $end]} {
        lappend added $end
    } elseif {[netlist::number old [dict get $old_ends $end]] ne [netlist::number new $net]} {
        lappend differ $end
    }
}
set removed [lmap end [dict keys $old_ends] {expr {[dict exists $new_ends $end] ? [continue] : $end}}]
set liberty [lindex [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_*.lib] 0]
set changed [netlist::functional_changes $differ \
    [lmap end $differ {dict get $old_ends $end}] [lmap end $differ {dict get $new_ends $end}] $results/cones $liberty]
puts "ECO 1: [llength $added] new endpoints, [llength $changed] changed, [llength $removed] gone"
foreach end $changed {
    puts "  changed  $end"
}
foreach end $removed {
    puts "  gone     $end"
}

# Registers by key
foreach tag {old new} {
    foreach inst [set ::netlist::${tag}(cells)] {
        if {[netlist::kind [set ::netlist::${tag}(master,$inst)]] eq "flop"} {
            set register($tag,[netlist::register_key $tag $inst]) $inst
        }
    }
}
foreach end [concat $added $changed] {
    if {[string match */CLK $end] && [info exists register(old,[file dirname $end])]} {
        error "ECO 1: $end takes another clock, which this script does not change"
    }
}

# New flops
#
# Each new register becomes the scan twin of its cell under its own name,
# or with an eco1_ prefix where a numbered name is taken. Clock, scan
# enable and scan data follow in later steps.

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        set name eco1_$name
    }
    odb::dbNet_create $::block $name
}

set new_flops {}
foreach name [lsort [array names register new,*]] {
    set key [string range $name 4 end]
    if {[info exists register(old,$key)]} {
        continue
    }
    set inst $register($name)
    set master [regsub {^sg13g2_} $::netlist::new(master,$inst) sg13g2_s]
    set db_name [expr {[$block findInst $inst] eq "NULL" ? $inst : "eco1_$inst"}]
    set flop [odb::dbInst_create $block [$db findMaster $master] $db_name]
    [$flop findITerm Q] connect [new_net [dict get $::netlist::new(pins,$inst) Q]]
    set db_register($key) $flop
    lappend new_flops $flop
    set clock_of($db_name) [netlist::number new [dict get $::netlist::new(pins,$inst) CLK]]
}
puts "ECO 1: [llength $new_flops] new flops"

# Nets of the database
#
# A net of the resynthesized netlist is realized in the database by its
# structural number: a port, macro output or register output by name, a
# gate whose number the release netlist has by that gate when it is still
# in the database, and any other gate by a copy named eco1_N. Constants get
# a tie cell for each pin.

foreach inst $::netlist::old(cells) {
    if {[netlist::kind $::netlist::old(master,$inst)] ne "gate"} {
        continue
    }
    foreach {pin net} $::netlist::old(pins,$inst) {
        if {[netlist::output_pin $::netlist::old(master,$inst) $pin]} {
            set number [netlist::number old $net]
            if {![info exists old_gate($number)]} {
                set old_gate($number) [list $inst $pin]
            }
        }
    }
}

proc db_register {key} {
    if {![info exists ::db_register($key)]} {
        set ::db_register($key) [$::block findInst $::register(old,$key)]
    }
    return $::db_register($key)
}

# A release gate serves if it is there with the same function
proc release_gate {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    set function [lindex [netlist::function_of [[$inst getMaster] getName]] 0]
    if {$function ne [lindex [netlist::function_of $::netlist::old(master,$name)] 0]} {
        return ""
    }
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : $net}
}

# Functional matches
#
# Where synthesis built a net of a new cone otherwise than the release did,
# a release net of the same function, proven by ABC, serves in its place.
# The candidates are the release gates of the changed endpoints' cones.

set candidates {}
set seen {}
set pending [lmap end [concat $added $changed] {
    expr {[string match */CLK $end] ? [continue] : [dict get $new_ends $end]}}]
for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [netlist::unbuffered new [lindex $pending $index]]
    set number [netlist::number new $net]
    if {![string match n* $number] || [info exists old_gate($number)] || [dict exists $seen $number]} {
        continue
    }
    dict set seen $number 1
    lappend candidates $net
    lassign $::netlist::new(driver,$net) inst pin
    foreach {input source} $::netlist::new(pins,$inst) {
        if {$input ne $pin} {
            lappend pending $source
        }
    }
}
set release_nets {}
foreach inst [lindex [netlist::cone old [lmap end $changed {dict get $old_ends $end}]] 0] {
    if {[netlist::kind $::netlist::old(master,$inst)] eq "gate"} {
        foreach {pin net} $::netlist::old(pins,$inst) {
            if {[netlist::output_pin $::netlist::old(master,$inst) $pin]} {
                lappend release_nets $net
            }
        }
    }
}
foreach {net release_net} [netlist::functional_matches $release_nets $candidates $results/cones $liberty] {
    set functional_match([netlist::number new $net]) $::netlist::old(driver,$release_net)
}
puts "ECO 1: [array size functional_match] of [llength $candidates] new gates match a release net in function"

set copies 0
set ties 0
set reused {}
proc realize {net} {
    set number [netlist::number new $net]
    if {[info exists ::realized($number)]} {
        return $::realized($number)
    }
    switch -glob $number {
        port:* {
            set found [[$::block findBTerm [string range $number 5 end]] getNet]
        }
        macro:* {
            lassign [split [string range $number 6 end] /] inst pin
            set found [[[$::block findInst $inst] findITerm $pin] getNet]
        }
        register:* {
            set key [file dirname [string range $number 9 end]]
            set found [[[db_register $key] findITerm [file tail $number]] getNet]
        }
        n* {
            set found ""
            if {[info exists ::old_gate($number)]} {
                set found [release_gate {*}$::old_gate($number)]
            }
            if {$found eq "" && [info exists ::functional_match($number)]} {
                set found [release_gate {*}$::functional_match($number)]
            }
            if {$found ne ""} {
                dict set ::reused [$found getName] 1
            } else {
                set found [copy_gate $net]
            }
        }
        default {
            error "ECO 1: net $net of the new netlist ($number) has no counterpart"
        }
    }
    set ::realized($number) $found
}

proc connect_pin {iterm net} {
    set number [netlist::number new $net]
    if {[string match const:* $number]} {
        set master [expr {$number eq "const:1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco1_tie_[incr ::ties]"]
        set net [odb::dbNet_create $::block "eco1_tie_${::ties}_net"]
        [$tie findITerm [expr {$number eq "const:1" ? "L_HI" : "L_LO"}]] connect $net
        $iterm connect $net
        return
    }
    $iterm connect [realize $net]
}

proc copy_gate {net} {
    lassign $::netlist::new(driver,$net) inst pin
    while {[netlist::kind $::netlist::new(master,$inst)] eq "buffer"} {
        set net [dict get $::netlist::new(pins,$inst) A]
        lassign $::netlist::new(driver,$net) inst pin
    }
    set master $::netlist::new(master,$inst)
    set gate [odb::dbInst_create $::block [$::db findMaster $master] "eco1_[incr ::copies]"]
    set output [odb::dbNet_create $::block "eco1_${::copies}_net"]
    [$gate findITerm $pin] connect $output
    set ::realized([netlist::number new $net]) $output
    foreach {input source} $::netlist::new(pins,$inst) {
        if {$input ne $pin} {
            connect_pin [$gate findITerm $input] $source
        }
    }
    return $output
}

# Reconnection
#
# Each changed pin leaves its net for the realized one; a changed output
# port's buffer takes the new net at its input.

set released {}
set count 0
foreach end [concat $added $changed] {
    set net [dict get $new_ends $end]
    if {[string match port:* $end]} {
        set bterm [$block findBTerm [string range $end 5 end]]
        set iterm ""
        foreach candidate [[$bterm getNet] getITerms] {
            if {[$candidate isOutputSignal] && [string match sg13g2_buf_* [[[$candidate getInst] getMaster] getName]]} {
                set iterm [[$candidate getInst] findITerm A]
            }
        }
        if {$iterm eq ""} {
            error "ECO 1: output port [$bterm getName] has no port buffer"
        }
    } else {
        set pin [file tail $end]
        set owner [file dirname $end]
        if {[info exists register(new,$owner)]} {
            if {$pin eq "CLK"} {
                continue
            }
            set iterm [[db_register $owner] findITerm $pin]
        } else {
            set iterm [[$block findInst $owner] findITerm $pin]
        }
    }
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        dict set released [$previous getName] 1
        $iterm disconnect
    }
    connect_pin $iterm $net
    incr count
}
puts "ECO 1: $count pins reconnected, $copies gates copied, $ties tie cells,\
    [dict size $reused] release nets taken as they are"

# Sweep
#
# A gate, buffer or tie cell whose outputs reach nothing goes, with the
# antenna diodes on its nets, until none is left. Registers, clock gates
# and macros stay.

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

set swept {}
set pending [dict keys $released]
for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [$block findNet [lindex $pending $index]]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [netlist::kind [[$driver getMaster] getName]] ni {gate buffer one zero}} {
        continue
    }
    if {$driver ne ""} {
        set outputs_loaded 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
                set outputs_loaded 1
            }
        }
        if {$outputs_loaded} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        lappend swept [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
set swept_kinds {}
foreach item $swept {
    dict incr swept_kinds [lindex $item 1]
}
puts "ECO 1: [llength $swept] cells swept: $swept_kinds"

# Supplies of the new cells
global_connect

# Lists for the later steps and for sign-off's except entries. A new flop's
# line also gives its clock: the clock port, or the clock gate it hangs on.
note_added flop [lmap flop $new_flops {string cat [$flop getName] " " $clock_of([$flop getName])}]
set cones {}
set tie_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^eco1_tie_\d+$} [$inst getName]]} {
        lappend tie_cells [$inst getName]
    } elseif {[regexp {^eco1_\d+$} [$inst getName]]} {
        lappend cones [$inst getName]
    }
}
note_added cone $cones
note_added tie $tie_cells
note_touched patch [lmap name [dict keys $released] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
set file [open $results/eco1_swept.txt w]
foreach item $swept {
    puts $file [join $item " "]
}
close $file

write_db $results/6_eco1_patch.odb
