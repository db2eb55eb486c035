# ECO 1 scan: new flops into the release chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_clock.odb eco1.sdc
source [file join [file dirname [info script]] common.tcl]

# The clock port behind a clock pin, through buffers, delay cells and gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc domain_of {flop} {
    if {![info exists ::domain($flop)]} {
        set ::domain($flop) [clock_port [[$flop findITerm CLK] getNet]]
    }
    return $::domain($flop)
}

# Release chains
set file [open $::env(VCB_ECO1_BASE_CHAINS)]
set chains {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^\s*([0-9]+)\s+([0-9]+)\s+(\S+)\s*$} $line -> chain position name]} {
        error "ECO 1: unreadable line in the release chain definition: $line"
    }
    dict lappend chains $chain [list $position $name]
}
close $file

# Links: neighbours in a chain on the same clock, {chain previous next}
set orders {}
set links {}
dict for {chain entries} $chains {
    set order {}
    foreach entry [lsort -integer -index 0 $entries] {
        set flop [$::block findInst [lindex $entry 1]]
        if {$flop eq "NULL"} {
            error "ECO 1: chain $chain names [lindex $entry 1], which is not in the database"
        }
        lappend order $flop
    }
    dict set orders $chain $order
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set next [lindex $order $index]
        if {[domain_of $previous] eq [domain_of $next]} {
            lappend links [list $chain $previous $next]
        }
    }
}

proc distance {a b} {
    lassign [location_um $a] ax ay
    lassign [location_um $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Insertion
#
# A flop goes between the neighbours where the chain grows least. It takes
# the next flop's scan input, and the next flop takes its output, so any
# delay cells of the old link stay in front of the new flop. Scan enable
# comes from the nearest copy of the next flop's scan enable net.

set new_flops {}
foreach {kind name} [added_cells] {
    if {$kind eq "flop"} {
        lappend new_flops [$::block findInst $name]
    }
}
set placed {}
set rewired {}
foreach flop $new_flops {
    set best ""
    set index 0
    foreach link $links {
        lassign $link chain previous next
        if {[domain_of $previous] eq [domain_of $flop]} {
            set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "ECO 1: no chain link on [domain_of $flop] for [$flop getName]"
    }
    lassign $best cost index
    lassign [lindex $links $index] chain previous next
    set links [lreplace $links $index $index [list $chain $previous $flop] [list $chain $flop $next]]

    set scan_input [$next findITerm SCD]
    set net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SCD] connect $net
    $scan_input connect [[$flop findITerm Q] getNet]
    lassign [location_um $flop] x y
    set enable [nearest_copy [[$next findITerm SCE] getNet] $x $y]
    if {$enable eq ""} {
        error "ECO 1: no copy of scan_en near [$flop getName] has room"
    }
    [$flop findITerm SCE] connect $enable

    set order [dict get $orders $chain]
    set position [lsearch -exact $order $next]
    dict set orders $chain [linsert $order $position $flop]
    dict lappend placed $chain $flop
    lappend rewired [$net getName]
}
note_touched scan $rewired

# Chain definition
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain position flop, scan_in first; written by flow/eco1/scan.tcl"
dict for {chain order} $orders {
    set position 0
    foreach flop $order {
        puts $file "$chain $position [$flop getName]"
        incr position
    }
}
close $file

puts "ECO 1: new flops on the scan chains"
foreach chain [lsort -integer [dict keys $placed]] {
    set flops [dict get $placed $chain]
    puts [format "  chain %s: %d new flops, %d flops in all" $chain [llength $flops] [llength [dict get $orders $chain]]]
}

write_db $::env(RESULTS_DIR)/6_eco1_scan.odb
