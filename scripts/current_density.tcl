# Current density in the power grid of the routed database in VCB_ODB, against the technology LEF's DC limits

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set tech_lef [expr {[info exists ::env(VCB_TECH_LEF)] ? $::env(VCB_TECH_LEF) : "$platform/lef/sg13g2_tech.lef"}]
set sdc [expr {[info exists ::env(VCB_SDC)] ? $::env(VCB_SDC) : "constraints/vcb_func.sdc"}]
set output [expr {[info exists ::env(VCB_OUTPUT)] ? $::env(VCB_OUTPUT) : "build/checks/current_density"}]
set supplies {VDD VSS}

proc give_up {message} {
    puts "FAIL  $message"
    puts "ir_current_density FAIL"
    exit 1
}

set failures 0
proc rule {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

if {![info exists ::env(VCB_ODB)] || ![file readable $::env(VCB_ODB)]} {
    give_up "routed database not readable (VCB_ODB)"
}
if {![info exists ::env(PDK_ROOT)]} {
    give_up "PDK_ROOT not set"
}
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach file [list $tech_lef $sdc $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] {
    if {![file readable $file]} {
        give_up "$file not readable"
    }
}
file mkdir $output

# DC limits of the technology LEF
#
# The LEF gives each layer one average figure. Routing layers are in mA per
# um of width, and for the cut layers the kit's process specification
# (Maximum Current Densities, 11 years at 105 C) gives the same figures in mA
# per via, so they are taken per cut here rather than per um2 of cut area as
# LEF would read them.

set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[regexp {^\s*DCCURRENTDENSITY\M} $line]} {
        if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            close $file
            give_up "unparsed line in $tech_lef: [string trim $line]"
        }
        dict set limit $layer $value
    }
}
close $file
if {![info exists limit]} {
    give_up "no DCCURRENTDENSITY in $tech_lef"
}

# Design, typical corner

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VCB_SPEF)]} {
    read_spef $::env(VCB_SPEF)
    set parasitics "SPEF $::env(VCB_SPEF)"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    # The extraction reaches the timer only through a SPEF
    write_spef $output/typical.spef
    read_spef $output/typical.spef
    set parasitics "extracted with the platform's rules"
}

# Activity
#
# Without a VCD every net that no clock drives toggles 0.2 times per clk_core
# cycle. The activity is set on all of them rather than propagated from the
# inputs, because propagation through the SEC-DED and CRC trees of XOR gates
# adds up to tens of transitions per cycle on their outputs, which no net can
# make.
if {[info exists ::env(VCB_VCD)]} {
    if {![info exists ::env(VCB_VCD_SCOPE)] || ![file readable $::env(VCB_VCD)]} {
        give_up "VCD $::env(VCB_VCD) not readable, or VCB_VCD_SCOPE not set"
    }
    read_vcd -scope $::env(VCB_VCD_SCOPE) $::env(VCB_VCD)
    set activity "VCD $::env(VCB_VCD)"
} else {
    set_power_activity -global -activity 0.2
    set activity "vectorless estimate, 0.2 transitions per clk_core cycle on every data net"
}

puts "\nCurrent density of $::env(VCB_ODB)"
puts "Typical corner, parasitics $parasitics, activity: $activity\n"
report_power

# Grid shapes
#
# Each wire and via of a supply net, and the supply pins of the SRAMs, go into
# buckets of 20 um so that a segment of the solver finds its shape quickly.
# A via reaches 1 um beyond its box, because the solver places some via nodes
# just outside it.

set ::bucket_size [expr {20 * $dbu}]
set ::via_reach $dbu

proc add_shape {key left bottom right top {cuts 0}} {
    for {set x [expr {$left / $::bucket_size}]} {$x <= $right / $::bucket_size} {incr x} {
        for {set y [expr {$bottom / $::bucket_size}]} {$y <= $top / $::bucket_size} {incr y} {
            lappend ::shapes($key,$x,$y) [list $left $bottom $right $top $cuts]
        }
    }
}

proc cut_count {via} {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
    set count 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr count
        }
    }
    return $count
}

proc index_grid {net} {
    array unset ::shapes
    set ::straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set cut [[[$via getBottomLayer] getUpperLayer] getName]
                add_shape $cut [expr {[$box xMin] - $::via_reach}] [expr {[$box yMin] - $::via_reach}] \
                    [expr {[$box xMax] + $::via_reach}] [expr {[$box yMax] + $::via_reach}] [cut_count $via]
            } else {
                set layer [[$box getTechLayer] getName]
                add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                if {$layer eq "TopMetal1"} {
                    lappend ::straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach pair [$iterm getGeometries] {
                lassign $pair layer rect
                add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}

# Width across the current of the widest wire that holds both ends of a
# segment. "pin" when an end lies off every grid shape of its layer: the
# solver links each cell's pin node to the rail so, and that link is no wire.
proc wire_width {layer x0 y0 x1 y1} {
    set key $layer,[expr {(($x0 + $x1) / 2) / $::bucket_size}],[expr {(($y0 + $y1) / 2) / $::bucket_size}]
    if {![info exists ::shapes($key)]} {
        return pin
    }
    set best ""
    set on0 0
    set on1 0
    foreach shape $::shapes($key) {
        lassign $shape left bottom right top
        set in0 [expr {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top}]
        set in1 [expr {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top}]
        set on0 [expr {$on0 || $in0}]
        set on1 [expr {$on1 || $in1}]
        if {!($in0 && $in1)} {
            continue
        }
        if {$y0 == $y1 && $x0 != $x1} {
            set width [expr {$top - $bottom}]
        } elseif {$x0 == $x1 && $y0 != $y1} {
            set width [expr {$right - $left}]
        } else {
            set width [expr {min($top - $bottom, $right - $left)}]
        }
        if {$best eq "" || $width > $best} {
            set best $width
        }
    }
    if {!($on0 && $on1)} {
        return pin
    }
    return $best
}

# Cuts of the via nearest to either end of a segment
proc via_cuts {cut x0 y0 x1 y1} {
    set best ""
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set key $cut,[expr {$x / $::bucket_size}],[expr {$y / $::bucket_size}]
        if {![info exists ::shapes($key)]} {
            continue
        }
        foreach shape $::shapes($key) {
            lassign $shape left bottom right top cuts
            set distance [expr {hypot(max(0, $left - $x, $x - $right), max(0, $bottom - $y, $y - $top))}]
            if {$distance == 0 && ($best eq "" || [lindex $best 0] > 0 || $cuts > [lindex $best 1])} {
                set best [list 0 $cuts]
            } elseif {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cuts]
            }
        }
    }
    lindex $best 1
}

proc micron {value} {
    expr {double($value) / $::dbu}
}

# Each supply net

set em_header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
foreach supply $supplies {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        give_up "no net $supply"
    }
    set em_file $output/$supply.em.csv
    file delete $em_file
    analyze_power_grid -net $supply -source_type FULL -enable_em -em_outfile $em_file
    if {![file readable $em_file]} {
        give_up "analyze_power_grid wrote no current file for $supply"
    }
    index_grid $net

    # Worst load per layer: {ratio current size x y}, size in um or cuts
    set worst [dict create]
    set segments [dict create]
    set links 0
    set link_current 0.0
    set unmatched {}
    set solver_top 0.0
    set strap_current [dict create]
    set file [open $em_file]
    gets $file line
    if {$line ne $em_header} {
        close $file
        give_up "unexpected header in $em_file: $line"
    }
    while {[gets $file line] >= 0} {
        if {![regexp "^(\\w+),($number),($number),(\\w+),($number),($number),($number)\$" $line -> \
                  layer0 x0 y0 layer1 x1 y1 current]} {
            close $file
            give_up "unparsed line in $em_file: $line"
        }
        set current [expr {abs($current) * 1e3}]
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        if {$layer0 eq $layer1} {
            set layer $layer0
            set width [wire_width $layer $x0 $y0 $x1 $y1]
            if {$width eq "pin"} {
                incr links
                set link_current [expr {max($link_current, $current)}]
                continue
            }
            if {$width eq ""} {
                lappend unmatched $line
                continue
            }
            if {$layer eq "TopMetal1"} {
                set solver_top [expr {max($solver_top, $current)}]
            }
            set size [micron $width]
        } else {
            set lower [$tech findLayer $layer0]
            if {$lower eq "NULL" || [$lower getUpperLayer] eq "NULL"} {
                lappend unmatched $line
                continue
            }
            set layer [[$lower getUpperLayer] getName]
            set size [via_cuts $layer $x0 $y0 $x1 $y1]
            if {$size eq "" || $size == 0} {
                lappend unmatched $line
                continue
            }
            if {$layer1 eq "TopMetal1"} {
                foreach strap $::straps {
                    lassign $strap left bottom right top
                    if {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top} {
                        if {![dict exists $strap_current $strap]} {
                            dict set strap_current $strap 0.0
                        }
                        dict set strap_current $strap [expr {[dict get $strap_current $strap] + $current}]
                        break
                    }
                }
            }
        }
        if {![dict exists $limit $layer]} {
            close $file
            give_up "the technology LEF gives no DC limit for $layer"
        }
        set ratio [expr {$current / $size / [dict get $limit $layer]}]
        dict incr segments $layer
        if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
            dict set worst $layer [list $ratio $current $size [micron $x0] [micron $y0]]
        }
    }
    close $file

    # Routing layers from the top down, each followed by its cut layer below
    puts "\n$supply, from $em_file"
    set order {}
    foreach layer [$tech getLayers] {
        if {[dict exists $segments [$layer getName]]} {
            set order [linsert $order 0 [$layer getName]]
        }
    }
    foreach layer $order {
        lassign [dict get $worst $layer] ratio current size x y
        set figure [dict get $limit $layer]
        if {[[$tech findLayer $layer] getType] eq "CUT"} {
            rule {$ratio <= 1.0} [format "%s %-9s %.4f mA through %d cuts at (%.2f, %.2f): %.4f mA a cut, limit %.2f mA a cut, ratio %.3f (%d vias)" \
                $supply $layer $current $size $x $y [expr {$current / $size}] $figure $ratio [dict get $segments $layer]]
        } elseif {$layer eq "TopMetal1"} {
            puts [format "      %s %-9s the solver gives at most %.2e mA on its segments, since it holds every TopMetal1 node at the supply" \
                $supply $layer $current]
        } else {
            rule {$ratio <= 1.0} [format "%s %-9s %.4f mA in %.2f um at (%.2f, %.2f): %.3f mA/um, limit %.2f mA/um, ratio %.3f (%d segments)" \
                $supply $layer $current $size $x $y [expr {$current / $size}] $figure $ratio [dict get $segments $layer]]
        }
    }

    # TopMetal1 straps, estimated: each strap is taken to be fed from one
    # end only, so that it carries the whole current of its vias
    set worst_strap ""
    dict for {strap current} $strap_current {
        if {$worst_strap eq "" || $current > [lindex $worst_strap 1]} {
            set worst_strap [list $strap $current]
        }
    }
    if {$worst_strap ne ""} {
        lassign $worst_strap strap current
        lassign $strap left bottom right top
        set width [micron [expr {min($right - $left, $top - $bottom)}]]
        set ratio [expr {$current / $width / [dict get $limit TopMetal1]}]
        rule {$ratio <= 1.0} [format "%s TopMetal1 estimate: strap at x %.2f um carries %.3f mA if fed from one end, %.2f um wide: %.3f mA/um, limit %.2f mA/um, ratio %.3f (%d straps)" \
            $supply [micron [expr {($left + $right) / 2}]] $current $width [expr {$current / $width}] \
            [dict get $limit TopMetal1] $ratio [dict size $strap_current]]
    } else {
        rule 0 "$supply TopMetal1: no via current reaches a TopMetal1 strap"
    }
    puts [format "      %s %d links from rails to cell pin nodes, at most %.4f mA, are no grid wires and are not judged" \
        $supply $links $link_current]
    rule {[llength $unmatched] == 0} [format "%s every segment of the solver found on a grid wire or via (%d not%s)" \
        $supply [llength $unmatched] [expr {[llength $unmatched] ? ", first [lindex $unmatched 0]" : ""}]]
}

puts "\n      Every current above rests on the typical corner and on the activity: $activity."
if {$failures} {
    puts "ir_current_density FAIL"
    exit 1
}
puts "ir_current_density PASS"
