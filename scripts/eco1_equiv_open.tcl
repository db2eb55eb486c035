# Next states of the registers that sign-off's equiv leaves undecided on the
# ECO 1 layout, proved against the resynthesized netlist by this project's
# own means: ABC fraigs the miter of both D-pin cones over shared leaves,
# and each output still open is collapsed to a BDD within a node limit
# (the procedures of flow/eco1/netlist.tcl that the ECO's patch step uses).
#
# Run by tclsh with
#   VCB_EQUIV_LAYOUT  the final netlist of the layout
#   VCB_EQUIV_SYNTH   the resynthesized netlist (files.synth of vcb_eco1)
#   VCB_EQUIV_LIST    the registers to prove, one name a line, '#' comments
#   VCB_EQUIV_FOLDER  a work folder, emptied first
#   VCB_LIBERTY       a Liberty file of the standard cells, for the cells'
#                     functions
# It prints PASS or FAIL lines and exits 1 on any failure: a register that
# is not in both netlists, a cone that is not proved equal, an unreadable
# list line or an empty list.

set here [file dirname [file normalize [info script]]]
source [file join $here .. flow eco1 netlist.tcl]

foreach name {VCB_EQUIV_LAYOUT VCB_EQUIV_SYNTH VCB_EQUIV_LIST VCB_EQUIV_FOLDER VCB_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {VCB_EQUIV_LAYOUT VCB_EQUIV_SYNTH VCB_EQUIV_LIST VCB_LIBERTY} {
    if {![file readable $::env($name)]} {
        puts "FAIL  $name: $::env($name) cannot be read"
        exit 1
    }
}

set folder $::env(VCB_EQUIV_FOLDER)
file delete -force $folder
file mkdir $folder

# The list
set registers {}
set file [open $::env(VCB_EQUIV_LIST)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*(\[\d+\])?$} $line]} {
        puts "FAIL  $::env(VCB_EQUIV_LIST):$number: unreadable line '$line'"
        exit 1
    }
    lappend registers $line
}
close $file
if {![llength $registers]} {
    puts "FAIL  $::env(VCB_EQUIV_LIST) lists no register"
    exit 1
}

# The layout is 'old' and the resynthesized netlist 'new' to the procedures.
# OpenROAD writes an instance's first connection on the line of its name,
# where Yosys, whose layout the reader takes, breaks the line: the layout's
# netlist is read from a copy with the line broken there.
set in [open $::env(VCB_EQUIV_LAYOUT)]
set out [open $folder/layout.v w]
set broken 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*(?:sg13g2_|RM_IHPSG13_)\w+\s+\S+(?: )?\s*\()(.+)$} $line -> head rest]} {
        puts $out $head
        puts $out $rest
        incr broken
    } else {
        puts $out $line
    }
}
close $in
close $out
netlist::read old $folder/layout.v
netlist::read new $::env(VCB_EQUIV_SYNTH)

set old_ends [netlist::endpoints old]
set new_ends [netlist::endpoints new]
set failed 0
set names {}
set old_nets {}
set new_nets {}
foreach register $registers {
    # register keys keep an escaped name's brackets as text
    set end "[string map {[ \\[ ] \\]} $register]/D"
    foreach tag {old new} label {layout synthesis} {
        if {![dict exists [set ${tag}_ends] $end]} {
            puts "FAIL  $register: no register of that name in the $label netlist"
            incr failed
        }
    }
    if {[dict exists $old_ends $end] && [dict exists $new_ends $end]} {
        lappend names $register
        lappend old_nets [dict get $old_ends $end]
        lappend new_nets [dict get $new_ends $end]
    }
}

if {[llength $names]} {
    set open [netlist::functional_changes $names $old_nets $new_nets $folder $::env(VCB_LIBERTY)]
    foreach register $names {
        if {$register in $open} {
            puts "FAIL  $register: next state not proved equal to the resynthesized netlist"
            incr failed
        }
    }
    puts "[expr {[llength $names] - [llength $open]}] of [llength $registers] listed registers' next states\
        proved equal to the resynthesized netlist"
}

if {$failed} {
    puts "FAIL  eco1_equiv_open: $failed failures"
    exit 1
}
puts "PASS  eco1_equiv_open: [llength $registers] of [llength $registers] registers proved"
