# Bad input for scripts/eco1_equiv_open.tcl: a copy of the layout's netlist
# in which two registers trade the nets at their D pins, so that each one's
# next state is the other's. Run by tclsh with VCB_EQUIV_LAYOUT (the
# netlist), VCB_SWAP (two register names) and VCB_OUTPUT (the copy).

lassign $::env(VCB_SWAP) first second
set file [open $::env(VCB_EQUIV_LAYOUT)]
set lines [split [read $file] \n]
close $file

# The line of each register's D connection
proc register_of {line} {
    if {[regexp {^\s*sg13g2_s?df\w+\s+\\(\S+)\s} $line -> name]} {
        regsub {\$_[A-Z0-9_]+$} $name {} name
        return $name
    }
    return ""
}
set current ""
foreach line $lines index [lsearch -all $lines *] {
    set name [register_of $line]
    if {$name ne ""} {
        set current $name
    }
    if {$current in [list $first $second] && [regexp {\.D\(([^()]*)\)} $line -> net]} {
        set at($current) $index
        set net_of($current) $net
        set current ""
    }
    if {[string match {*);} [string trim $line]]} {
        set current ""
    }
}
foreach name [list $first $second] {
    if {![info exists at($name)]} {
        error "eco1_equiv_swap: no D connection of $name in $::env(VCB_EQUIV_LAYOUT)"
    }
}
foreach {name other} [list $first $second $second $first] {
    set line [lindex $lines $at($name)]
    lset lines $at($name) [string map [list ".D($net_of($name))" ".D($net_of($other))"] $line]
}
set file [open $::env(VCB_OUTPUT) w]
puts -nonewline $file [join $lines \n]
close $file
puts "eco1_equiv_swap: $first takes $net_of($second), $second takes $net_of($first)"
