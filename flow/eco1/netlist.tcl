# Flat Yosys netlists of release 1.0 and ECO 1, and how their nets compare

namespace eval ::netlist {
    variable numbers
    array set numbers {}
    variable count 0
    variable function
    array set function {}
}

# A Verilog name as OpenROAD spells it. An escaped name keeps its brackets
# as text, a bit of a declared bus does not.
proc ::netlist::db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string trim [string range $name 1 end]]]
    }
    return [string trim $name]
}

# The bits of one connection, most significant first
proc ::netlist::bits {tag text} {
    upvar #0 ::netlist::$tag design
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $text 1 end-1] ,] {
            lappend bits {*}[bits $tag $part]
        }
        return $bits
    }
    if {[regexp {^([^\\\s][^\s\[]*)\[(\d+):(\d+)\]$} $text -> base high low]} {
        set step [expr {$high >= $low ? -1 : 1}]
        set bits {}
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend bits "$base\[$bit\]"
        }
        return $bits
    }
    set name [db_name $text]
    if {[info exists design(range,$name)]} {
        lassign $design(range,$name) high low
        return [bits $tag "$name\[$high:$low\]"]
    }
    return [list $name]
}

proc ::netlist::output_pin {master pin} {
    if {[string match RM_IHPSG13_* $master]} {
        return [string match *_DOUT* $pin]
    }
    expr {$pin in {X Y Q Q_N GCLK L_HI L_LO}}
}

proc ::netlist::kind {master} {
    switch -glob $master {
        RM_IHPSG13_* { return macro }
        sg13g2_df* - sg13g2_sdf* { return flop }
        sg13g2_dlygate* { return buffer }
        sg13g2_dl* { return latch }
        sg13g2_slgcp* - sg13g2_lgcp* { return clock_gate }
        sg13g2_tiehi { return one }
        sg13g2_tielo { return zero }
        sg13g2_buf_* { return buffer }
        default { return gate }
    }
}

# Reads a netlist into the array ::netlist::TAG:
#   cells: instance names; master,INST; pins,INST {pin net ...}
#   driver,NET {INST PIN}; inputs and outputs: port bits
proc ::netlist::read {tag path} {
    upvar #0 ::netlist::$tag design
    array unset design
    set design(cells) {}
    set design(inputs) {}
    set design(outputs) {}
    set file [open $path]
    set inst ""
    while {[gets $file line] >= 0} {
        if {$inst ne ""} {
            append connections " " [string trim $line]
            if {![string match {*);} [string trim $line]]} {
                continue
            }
            set pins {}
            foreach {-> pin text} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
                set bits [bits $tag $text]
                if {[llength $bits] == 1} {
                    lappend pins $pin [lindex $bits 0]
                } else {
                    set bit [llength $bits]
                    foreach net $bits {
                        lappend pins "$pin\[[incr bit -1]\]" $net
                    }
                }
            }
            set design(pins,$inst) $pins
            foreach {pin net} $pins {
                if {[output_pin $design(master,$inst) $pin]} {
                    set design(driver,$net) [list $inst $pin]
                }
            }
            set inst ""
            continue
        }
        if {[regexp {^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+(?: )?)\s*;} $line -> kind high low name]} {
            set name [db_name $name]
            if {$high ne ""} {
                set design(range,$name) [list $high $low]
            }
            if {$kind eq "input"} {
                lappend design(inputs) {*}[bits $tag $name]
            } elseif {$kind eq "output"} {
                lappend design(outputs) {*}[bits $tag $name]
            }
        } elseif {[regexp {^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+(\S+(?: )?)\s*\($} $line -> master name]} {
            set inst [db_name $name]
            set design(master,$inst) $master
            lappend design(cells) $inst
            set connections ""
        }
    }
    close $file
    foreach port $design(inputs) {
        set design(port,$port) 1
    }
    puts "Netlist $tag: [llength $design(cells)] cells, [llength $design(inputs)] input and\
        [llength $design(outputs)] output bits in [file tail $path]"
}

# A register's name in both netlists: Yosys's name without the suffix that
# tells the flop type, or its output net for a numbered flop. A register
# of the new netlist found to be a renamed release register takes that
# one's name.
proc ::netlist::register_key {tag inst} {
    upvar #0 ::netlist::$tag design
    if {[info exists design(alias,$inst)]} {
        return $design(alias,$inst)
    }
    if {[regexp {^_\d+_$} $inst]} {
        return "q:[dict get $design(pins,$inst) Q]"
    }
    regsub {\$_[A-Z0-9_]+$} $inst {} key
    return $key
}

proc ::netlist::registers {tag} {
    upvar #0 ::netlist::$tag design
    set found {}
    foreach inst $design(cells) {
        if {[kind $design(master,$inst)] in {flop latch}} {
            dict set found [register_key $tag $inst] $inst
        }
    }
    return $found
}

proc ::netlist::signature {tag inst} {
    upvar #0 ::netlist::$tag design
    set top ""
    set bit ""
    set type ""
    regexp {^([^.]*)\.} $inst -> top
    regexp {(\\\[\d+\\\])?\$(_[A-Z0-9_]+)$} $inst -> bit type
    list $top $bit $type [number $tag [dict get $design(pins,$inst) CLK]] \
        [number $tag [dict get $design(pins,$inst) RESET_B]]
}

# Release registers that the new netlist names otherwise, as when a port
# brings a register out under the port's name. A gone register and a new
# one are taken as the same when they are the only pair with the same top
# instance, bit, flop type, clock and reset. Any pairing is sound, because
# every endpoint that reads either register is compared again afterwards;
# a good one only saves a flop.
proc ::netlist::match_renamed {} {
    set old_registers [registers old]
    set new_registers [registers new]
    set candidates {}
    dict for {key inst} $new_registers {
        if {![dict exists $old_registers $key] && ![regexp {^_\d+_$} $inst]} {
            dict lappend candidates [signature new $inst] $inst
        }
    }
    set pairs {}
    dict for {key inst} $old_registers {
        if {[dict exists $new_registers $key] || [regexp {^_\d+_$} $inst]} {
            continue
        }
        set found [expr {[dict exists $candidates [signature old $inst]] ?
            [dict get $candidates [signature old $inst]] : {}}]
        if {[llength $found] == 1} {
            lappend pairs [lindex $found 0] $key
        }
    }
    if {[llength $pairs]} {
        upvar #0 ::netlist::new design
        foreach {inst key} $pairs {
            set design(alias,$inst) $key
            puts "Netlist new: $inst is the release register $key"
        }
        array unset design number,*
    }
    expr {[llength $pairs] / 2}
}

# A gate's function name and the groups of its inputs that may trade places
proc ::netlist::function_of {master} {
    variable function
    if {![info exists function($master)]} {
        regsub {_\d+$} [regsub {^sg13g2_} $master {}] {} base
        switch -regexp $base {
            {^(and|or|nand|nor)[234]$} - {^x(n)?or2$} { set groups {{A B C D}} }
            {^a21o(i)?$} - {^o21ai$} { set groups {{A1 A2}} }
            {^a22oi$} - {^a221oi$} { set groups {{A1 A2} {B1 B2}} }
            default { set groups {} }
        }
        set function($master) [list $base $groups]
    }
    return $function($master)
}

# The structural number of a net. Equal numbers in either netlist mean the
# same gates, up to names, sizes and buffers, over the same registers,
# ports, macro outputs and constants.
proc ::netlist::number {tag net} {
    upvar #0 ::netlist::$tag design
    variable numbers
    variable count
    if {[info exists design(number,$net)]} {
        return $design(number,$net)
    }
    if {![info exists design(driver,$net)]} {
        if {[info exists design(port,$net)]} {
            return [set design(number,$net) "port:$net"]
        }
        return [set design(number,$net) "open:$tag:$net"]
    }
    lassign $design(driver,$net) inst pin
    set master $design(master,$inst)
    switch [kind $master] {
        macro { set number "macro:$inst/$pin" }
        flop - latch { set number "register:[register_key $tag $inst]/$pin" }
        clock_gate { set number "gate:$inst" }
        one { set number const:1 }
        zero { set number const:0 }
        buffer { set number [number $tag [dict get $design(pins,$inst) A]] }
        default {
            lassign [function_of $master] base groups
            set inputs [dict remove $design(pins,$inst) $pin]
            dict for {input source} $inputs {
                dict set inputs $input [number $tag $source]
            }
            foreach group $groups {
                set present {}
                foreach input $group {
                    if {[dict exists $inputs $input]} {
                        lappend present $input
                    }
                }
                foreach input $present value [lsort [lmap input $present {dict get $inputs $input}]] {
                    dict set inputs $input $value
                }
            }
            set key [list $base $pin {*}[lsort -stride 2 -index 0 $inputs]]
            if {![info exists numbers($key)]} {
                set numbers($key) "n[incr count]"
            }
            set number $numbers($key)
        }
    }
    set design(number,$net) $number
}

# Endpoints and the net each one takes: register, clock gate and macro
# input pins by register key or instance, and output ports
proc ::netlist::endpoints {tag} {
    upvar #0 ::netlist::$tag design
    set ends {}
    foreach inst $design(cells) {
        set master $design(master,$inst)
        set kind [kind $master]
        if {$kind ni {flop latch clock_gate macro}} {
            continue
        }
        set name [expr {$kind in {flop latch} ? [register_key $tag $inst] : $inst}]
        foreach {pin net} $design(pins,$inst) {
            if {![output_pin $master $pin]} {
                dict set ends "$name/$pin" $net
            }
        }
    }
    foreach port $design(outputs) {
        dict set ends "port:$port" $port
    }
    return $ends
}

# The gates behind some nets, up to registers, macros, clock gates, ties and
# ports, and the leaves they stop at (by structural number)
proc ::netlist::cone {tag nets} {
    upvar #0 ::netlist::$tag design
    set gates {}
    set leaves {}
    set seen {}
    set pending $nets
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set kind ""
        if {[info exists design(driver,$net)]} {
            lassign $design(driver,$net) inst pin
            set kind [kind $design(master,$inst)]
        }
        if {$kind in {gate buffer}} {
            dict set gates $inst 1
            foreach {input source} $design(pins,$inst) {
                if {$input ne $pin} {
                    lappend pending $source
                }
            }
        } else {
            dict set leaves [number $tag $net] 1
        }
    }
    list [dict keys $gates] [dict keys $leaves]
}

proc ::netlist::token {tag net leaf_tokens} {
    upvar #0 ::netlist::$tag design
    if {[info exists design(token,$net)]} {
        return $design(token,$net)
    }
    if {[info exists design(driver,$net)] && [kind $design(master,[lindex $design(driver,$net) 0])] in {gate buffer}} {
        return [set design(token,$net) "w[incr design(tokens)]"]
    }
    return [set design(token,$net) [dict get $leaf_tokens [number $tag $net]]]
}

# Writes the cones of some nets as a mapped BLIF, each leaf an input by the
# caller's token and each net an output in the order given
proc ::netlist::write_blif {tag path nets leaf_tokens {prefix e}} {
    upvar #0 ::netlist::$tag design
    array unset design token,*
    set design(tokens) 0
    set file [open $path w]
    puts $file ".model cones"
    puts $file ".inputs [join [dict values $leaf_tokens] " \\\n  "]"
    puts $file ".outputs [join [lmap net $nets {format $prefix%07d [incr index]}] " \\\n  "]"
    foreach inst [lindex [cone $tag $nets] 0] {
        set line ".gate $design(master,$inst)"
        foreach {pin net} $design(pins,$inst) {
            append line " $pin=[token $tag $net $leaf_tokens]"
        }
        puts $file $line
    }
    set index 0
    foreach net $nets {
        puts $file ".gate sg13g2_buf_1 A=[token $tag $net $leaf_tokens] X=[format $prefix%07d [incr index]]"
    }
    puts $file ".end"
    close $file
}

# Outputs of a BLIF that are constant 0, from ABC's writer
proc ::netlist::zero_outputs {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [::read $file]]
    close $file
    set outputs {}
    set constant {}
    set current ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq ".outputs"} {
            lappend outputs {*}[lrange $words 1 end]
        } elseif {$first eq ".names"} {
            set current [expr {[llength $words] == 2 ? [lindex $words 1] : ""}]
            if {$current ne ""} {
                dict set constant $current 0
            }
        } elseif {$first eq "1" && $current ne ""} {
            dict set constant $current 1
        } elseif {[string match .* $first]} {
            set current ""
        }
    }
    lmap output $outputs {expr {[dict exists $constant $output] && [dict get $constant $output] == 0}}
}

# Endpoints whose nets in two netlists are not proven equal. ABC builds the
# miter of both cones over shared leaves and fraigs it, and an output that
# ends as constant 0 is proven. A constant leaf is a free input here, which
# can only keep a proof from closing. The miter orders its outputs by name,
# so the outputs' names sort in the order given.
#
# Fraiging leaves the SEC-DED decoders open, since ABC regroups their XOR
# trees between runs. Each output still open is then collapsed to a BDD on
# its own, within a node limit.
proc ::netlist::functional_changes {names old_nets new_nets folder liberty} {
    set leaf_tokens [leaf_tokens $old_nets $new_nets]
    write_blif old $folder/cones_old.blif $old_nets $leaf_tokens
    write_blif new $folder/cones_new.blif $new_nets $leaf_tokens
    set script [open $folder/cones.abc w]
    puts $script "read_lib -w $liberty"
    foreach tag {old new} {
        puts $script "read $folder/cones_$tag.blif"
        puts $script "strash"
        puts $script "write_aiger -s $folder/cones_$tag.aig"
    }
    puts $script "miter -m $folder/cones_old.aig $folder/cones_new.aig"
    puts $script "fraig -C 10000"
    puts $script "write_aiger -s $folder/cones_miter.aig"
    puts $script "write_blif $folder/cones_miter.blif"
    close $script
    exec yosys-abc -f $folder/cones.abc > $folder/cones_abc.log 2>@1
    set proven [zero_outputs $folder/cones_miter.blif]
    if {[llength $proven] != [llength $names]} {
        error "ECO 1: the miter has [llength $proven] outputs for [llength $names] endpoints; see $folder/cones_abc.log"
    }
    set open {}
    foreach name $names zero $proven {
        if {!$zero} {
            lappend open $name
        }
    }
    set indices [lsearch -all -exact $proven 0]
    puts "Cones: [llength $names] endpoints differ in structure, [llength $indices] left open by fraiging"
    if {![llength $indices]} {
        return {}
    }

    exec yosys-abc -c "read $folder/cones_miter.aig; cone -N [join $indices ,]; strash; write_aiger -s $folder/cones_open.aig" \
        > $folder/cones_open.log 2>@1
    set results [lrepeat [llength $indices] 0]
    set next 0
    while {$next < [llength $indices]} {
        set commands {}
        for {set index $next} {$index < [llength $indices]} {incr index} {
            file delete $folder/cone_$index.blif
            append commands "read $folder/cones_open.aig; cone -O $index; trim; strash; collapse -B 2000000;\
                write_blif $folder/cone_$index.blif; "
        }
        catch {exec yosys-abc -c $commands >> $folder/cones_open.log 2>@1}
        for {set index $next} {$index < [llength $indices]} {incr index} {
            if {![file exists $folder/cone_$index.blif]} {
                break
            }
            lset results $index [lindex [zero_outputs $folder/cone_$index.blif] 0]
        }
        # ABC stops at a cone whose BDD passes the limit; it stays open
        set next [expr {$index + 1}]
    }
    set changed {}
    foreach name $open zero $results {
        if {!$zero} {
            lappend changed $name
        }
    }
    puts "Cones: [expr {[llength $indices] - [llength $changed]}] of them proven equal by BDD"
    return $changed
}

proc ::netlist::leaf_tokens {old_nets new_nets} {
    set leaf_tokens {}
    foreach {tag nets} [list old $old_nets new $new_nets] {
        foreach leaf [lindex [cone $tag $nets] 1] {
            if {![dict exists $leaf_tokens $leaf]} {
                dict set leaf_tokens $leaf "l[dict size $leaf_tokens]"
            }
        }
    }
    return $leaf_tokens
}

# The net behind a net's buffers
proc ::netlist::unbuffered {tag net} {
    upvar #0 ::netlist::$tag design
    while {[info exists design(driver,$net)]} {
        set inst [lindex $design(driver,$net) 0]
        if {[kind $design(master,$inst)] ne "buffer"} {
            break
        }
        set net [dict get $design(pins,$inst) A]
    }
    return $net
}

# New nets equal in function to release nets, as {new old ...}. ABC fraigs
# both sets together over shared leaves, and two nets that end on the same
# node in the same polarity are equal.
proc ::netlist::functional_matches {old_nets new_nets folder liberty} {
    if {![llength $old_nets] || ![llength $new_nets]} {
        return {}
    }
    set leaf_tokens [leaf_tokens $old_nets $new_nets]
    write_blif old $folder/match_old.blif $old_nets $leaf_tokens e
    write_blif new $folder/match_new.blif $new_nets $leaf_tokens f
    set script [open $folder/match.abc w]
    puts $script "read_lib -w $liberty"
    foreach tag {old new} {
        puts $script "read $folder/match_$tag.blif"
        puts $script "strash"
        puts $script "write_aiger -s $folder/match_$tag.aig"
    }
    puts $script "read $folder/match_old.aig"
    puts $script "append $folder/match_new.aig"
    puts $script "fraig -C 10000"
    puts $script "write_blif $folder/match.blif"
    close $script
    exec yosys-abc -f $folder/match.abc > $folder/match_abc.log 2>@1

    set file [open $folder/match.blif]
    set text [string map [list "\\\n" " "] [::read $file]]
    close $file
    set outputs {}
    set current ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq ".outputs"} {
            lappend outputs {*}[lrange $words 1 end]
        } elseif {$first eq ".names"} {
            set current ""
            if {[llength $words] == 3} {
                set current [lindex $words 2]
                set single($current) [lindex $words 1]
            }
        } elseif {$current ne "" && $words in {{1 1} {0 1}}} {
            set polarity($current) [expr {$words eq {0 1}}]
        } elseif {[string match .* $first]} {
            set current ""
        }
    }
    set node_of {}
    foreach output $outputs {
        set node $output
        set inverted 0
        while {[info exists single($node)] && [info exists polarity($node)]} {
            set inverted [expr {$inverted ^ $polarity($node)}]
            set node $single($node)
        }
        dict set node_of $output [list $node $inverted]
    }
    set old_of {}
    set index 0
    foreach net $old_nets {
        set key [dict get $node_of [format e%07d [incr index]]]
        if {![dict exists $old_of $key]} {
            dict set old_of $key $net
        }
    }
    set matches {}
    set index 0
    foreach net $new_nets {
        set key [dict get $node_of [format f%07d [incr index]]]
        if {[dict exists $old_of $key]} {
            lappend matches $net [dict get $old_of $key]
        }
    }
    return $matches
}

