# The outline is fixed at RTL freeze (VCB_CORE_WIDTH, VCB_CORE_HEIGHT). The
# script still sizes it from the scan-swapped netlist, standard cells after
# the scan swap plus the SRAMs filling VCB_UTILIZATION of a core VCB_ASPECT
# times wider than tall, and stops when the fixed outline no longer gives
# that utilization within one percentage point.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    # ABC's buffers are removed right after the floorplan is made
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    # The floorplan gives every load of a tie cell a tie cell of its own
    if {[string match sg13g2_tie* $name]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        set area [expr {max(1, $loads) * [master_area $master $dbu]}]
        set cell_area [expr {$cell_area + $area}]
        set scan_area [expr {$scan_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    if {[string match sg13g2_df* $name]} {
        set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
        if {$twin eq "NULL"} {
            utl::error FLW 900 "No scan flop for $name"
        }
        set scan_area [expr {$scan_area + [master_area $twin $dbu]}]
        incr flops
    } else {
        set scan_area [expr {$scan_area + [master_area $master $dbu]}]
    }
}

# Core on the row grid, die with a margin for the pins
set site_width 0.48
set row_height 3.78
set core_area [expr {($scan_area + $macro_area) / $::env(VCB_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(VCB_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(VCB_ASPECT) / $site_width) * $site_width}]
set core_height [format %.3f $core_height]
set core_width [format %.3f $core_width]
set margin_x [format %.3f [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]]
set margin_y [format %.3f [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]]

# The fixed outline
set sized_width $core_width
set sized_height $core_height
set core_width [format %.3f $::env(VCB_CORE_WIDTH)]
set core_height [format %.3f $::env(VCB_CORE_HEIGHT)]
set die_width [format %.3f [expr {$core_width + 2 * $margin_x}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin_y}]]
set utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)

puts "Floorplan figures"
puts [format "  flops                      %8d" $flops]
puts [format "  cell area, as synthesized  %12.1f um2" $cell_area]
puts [format "  cell area, scan-swapped    %12.1f um2" $scan_area]
puts [format "  macro area                 %12.1f um2" $macro_area]
puts [format "  core sized from the netlist %8.2f x %.2f um" $sized_width $sized_height]
puts [format "  core, fixed at RTL freeze  %8.2f x %.2f um (%.3f mm2)" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}]]
puts [format "  die                        %8.2f x %.2f um (%.1f um2)" $die_width $die_height \
    [expr {$die_width * $die_height}]]
puts [format "  utilization                %8.1f %%" [expr {100.0 * $utilization}]]

if {abs($utilization - $::env(VCB_UTILIZATION)) > 0.01} {
    utl::error FLW 901 [format "Utilization %.1f%% at the fixed outline is more than one point from %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::env(VCB_UTILIZATION)}]]
}
