# ECO 1 figures against release 1.0's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] common.tcl]

set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/6_eco1_start.odb
set start_block [[$start getChip] getBlock]

proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

set before {}
foreach inst [$start_block getInsts] {
    if {![is_fill $inst]} {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
set added {}
set moved 0
set resized 0
foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set added $name [[$inst getMaster] getName]
        continue
    }
    lassign [dict get $before $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    dict unset before $name
}

# Kinds of the added cells: the steps' lists, and antenna diodes from the
# router's repair
set kinds {}
set listed {}
foreach {kind name} [added_cells] {
    if {[dict exists $added $name]} {
        dict incr kinds $kind
        dict set listed $name 1
    }
}
dict for {name master} $added {
    if {![dict exists $listed $name]} {
        dict incr kinds [expr {$master eq "sg13g2_antennanp" ? "antenna" : "other"}]
    }
}

# New flops and swept cells for sign-off's except entries, in its spelling
# without escapes
set file [open $::env(RESULTS_DIR)/eco1_changes.txt w]
puts $file "# ECO 1 changes against release 1.0: new flops (added clock tree sinks) and swept cells"
foreach {kind name} [added_cells] {
    if {$kind eq "flop"} {
        puts $file "flop [string map {\\ {}} $name]"
    }
}
foreach name [lsort [dict keys $before]] {
    puts $file "swept [string map {\\ {}} $name]"
}
close $file

puts "ECO 1 figures against release 1.0"
puts [format "  %-34s %6d" "cells added" [dict size $added]]
foreach kind {flop cone tie fanout repair_func repair_shift antenna other} {
    if {[dict exists $kinds $kind]} {
        puts [format "    %-32s %6d" $kind [dict get $kinds $kind]]
    }
}
puts [format "  %-34s %6d" "cells removed" [dict size $before]]
puts [format "  %-34s %6d" "release cells moved" $moved]
puts [format "  %-34s %6d" "release cells resized" $resized]
if {[file exists $::env(RESULTS_DIR)/eco1_rerouted.txt]} {
    set file [open $::env(RESULTS_DIR)/eco1_rerouted.txt]
    puts [format "  %-34s %6d" "nets routed again" [llength [split [string trim [read $file]] "\n"]]]
    close $file
}
if {$moved || $resized} {
    error "ECO 1: release cells moved or resized"
}
