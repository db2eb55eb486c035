# Netlist and scan chains of a routed vcb database (VCB_ODB) for the scan
# shift simulation, written to VCB_SCAN_DIR

set chains 8
set output [file normalize $::env(VCB_SCAN_DIR)]
read_db $::env(VCB_ODB)
set block [ord::get_db_block]

# Netlist without fill, decap and antenna cells

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output/vcb.v

# Trace

proc verilog_name {object} {
    string map {\\ ""} [$object getName]
}

# The scan element that drives a net through buffers, delay cells and
# inverters: {kind object inverted}, kind one of flop, latch, port or other
proc scan_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list other "undriven net [verilog_name $net]" $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_sdf* $master]} {
            return [list flop $inst [expr {$inverted ^ ($pin eq "Q_N")}]]
        } elseif {[string match {sg13g2_dl[hl]*} $master]} {
            return [list latch $inst [expr {$inverted ^ ($pin eq "Q_N")}]]
        } else {
            return [list other "[verilog_name $inst] ($master)" $inverted]
        }
    }
    return [list other "unconnected pin" $inverted]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops $inst
    }
}

set failures 0
set plusargs {}
set listing [open $output/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        puts "FAIL  chain $chain: no port scan_out\[$chain\]"
        incr failures
        continue
    }

    # Walk back from scan_out to the scan input
    set order {}
    set lockups 0
    set inverted 0
    set seen {}
    lassign [scan_source [$scan_out getNet]] kind object flip
    while {$kind in {flop latch}} {
        if {[dict exists $seen $object]} {
            set kind other
            set object "a loop through [verilog_name $object]"
            break
        }
        dict set seen $object 1
        set inverted [expr {$inverted ^ $flip}]
        set order [linsert $order 0 $object]
        if {$kind eq "flop"} {
            lappend members($object) $chain
            set net [[$object findITerm SCD] getNet]
        } else {
            incr lockups
            set net [[$object findITerm D] getNet]
        }
        lassign [scan_source $net] kind object flip
    }
    set inverted [expr {$inverted ^ $flip}]
    set length [expr {[llength $order] - $lockups}]

    if {$kind ne "port" || $object ne "scan_in\[$chain\]"} {
        if {$kind in {flop latch}} {
            set object [verilog_name $object]
        }
        puts "FAIL  chain $chain: scan_out\[$chain\] traces back through $length flops to $object, not to scan_in\[$chain\]"
        puts $listing "chain $chain: broken, $length flops back from scan_out\[$chain\] to $object"
        incr failures
    } else {
        puts [format "ok    chain %d: %d flops, %d lockup latches%s" $chain $length $lockups \
            [expr {$inverted ? ", inverting" : ""}]]
        lappend plusargs "+length$chain=$length" "+invert$chain=$inverted"
        puts $listing [format "chain %d: %d flops, %d lockup latches, %s, from scan_in\[%d\]" \
            $chain $length $lockups [expr {$inverted ? "inverting" : "not inverting"}] $chain]
    }
    foreach inst $order {
        set kind [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? "flop" : "lockup"}]
        puts $listing "  $kind [verilog_name $inst]"
    }
}
close $listing

# Membership

proc names {instances} {
    set shown [lmap inst [lrange $instances 0 4] {verilog_name $inst}]
    if {[llength $instances] > 5} {
        lappend shown ...
    }
    join $shown ", "
}

set orphans {}
set doubles {}
foreach flop $scan_flops {
    if {![info exists members($flop)]} {
        lappend orphans $flop
    } elseif {[llength $members($flop)] > 1} {
        lappend doubles $flop
    }
}
if {[llength $orphans]} {
    puts "FAIL  [llength $orphans] of [llength $scan_flops] scan flops on no chain: [names $orphans]"
    incr failures
} else {
    puts "ok    every one of [llength $scan_flops] scan flops on a chain"
}
if {[llength $doubles]} {
    puts "FAIL  [llength $doubles] scan flops on two chains or more: [names $doubles]"
    incr failures
} else {
    puts "ok    no scan flop on two chains"
}
if {[llength $plain_flops]} {
    puts "FAIL  [llength $plain_flops] flops without scan: [names $plain_flops]"
    incr failures
} else {
    puts "ok    no flop without scan"
}

set file [open $output/plusargs.txt w]
puts $file [join $plusargs]
close $file

# Flop delays
#
# Every flop gets 0.5 ns from clock to Q. The kit's models have none, and
# with zero delay a flop behind a deeper clock tree branch would take the
# new value of its scan predecessor.

set annotations [open $output/flop_delays.vh w]
foreach flop $scan_flops {
    set master [[$flop getMaster] getName]
    if {![info exists delay_file($master)]} {
        set delay_file($master) $output/delay_$master.sdf
        set file [open $delay_file($master) w]
        puts $file "(DELAYFILE (SDFVERSION \"3.0\") (TIMESCALE 1ns)"
        puts $file "  (CELL (CELLTYPE \"$master\") (INSTANCE)"
        puts $file "    (DELAY (ABSOLUTE"
        foreach pin {Q Q_N} {
            if {[[$flop getMaster] findMTerm $pin] ne "NULL"} {
                puts $file "      (IOPATH (posedge CLK) $pin (0.5) (0.5))"
            }
        }
        puts $file "    ))))"
        close $file
    }
    puts $annotations "\$sdf_annotate(\"$delay_file($master)\", dut.\\[verilog_name $flop] );"
}
close $annotations

if {$failures} {
    puts "SCAN TRACE FAIL"
    exit 1
}
puts "SCAN TRACE PASS"
