# Hold buffers as a share of standard-cell area, on the routed database in VCB_ODB

set limit_pct 8.0

if {![info exists ::env(VCB_ODB)] || ![file readable $::env(VCB_ODB)]} {
    puts "FAIL  routed database not readable (VCB_ODB)"
    puts "hold_buffer_share FAIL"
    exit 1
}
read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell classes left out of the area
#
# Fill and decap (CORE SPACER), taps and end caps carry no logic, and the
# antenna diodes are added for the router, so none of them belongs to the
# area that the hold buffers are measured against.
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# repair_timing names each buffer that it adds for hold holdN, both in the
# flow's own repair and in the scan shift pass (flow/shift_hold.tcl). The
# cells that flow/clock_tree.tcl adds (clock_stage_N, leaf_chain_N_N,
# sram_clock_N_N) are clock cells, so they count in the total only.
set hold_pattern {^hold[0-9]+$}

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set left_out 0
set other_delay {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in $physical_only} {
        incr left_out
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        dict incr by_master [$master getName]
        dict set master_area [$master getName] $area
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        dict incr other_delay [regsub -all {[0-9]+} [$inst getName] N]
    }
}

puts "Hold buffers of $::env(VCB_ODB)\n"
if {$hold_cells} {
    puts [format "  %-24s %6s %12s" cell count "area (um2)"]
    dict for {name count} $by_master {
        puts [format "  %-24s %6d %12.1f" $name $count [expr {$count * [dict get $master_area $name]}]]
    }
}
puts [format "  %-24s %6d %12.1f" "hold buffers" $hold_cells $hold_area]
puts [format "  %-24s %6s %12.1f" "standard cells" "" $cell_area]
puts "\n  Standard-cell area counts every cell but the SRAMs, fill, decap, taps and"
puts "  antenna diodes ($left_out cells left out)."
puts "  Delay cells not named holdN, not counted: [expr {[dict size $other_delay] ? $other_delay : "none"}]\n"

if {$cell_area <= 0} {
    puts "FAIL  no standard cells found"
    puts "hold_buffer_share FAIL"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share < $limit_pct} {
    puts [format "ok    hold buffers %.2f %% of standard-cell area (limit under %.0f %%)" $share $limit_pct]
    puts "hold_buffer_share PASS"
    exit 0
}
puts [format "FAIL  hold buffers %.2f %% of standard-cell area (limit under %.0f %%)" $share $limit_pct]
puts "hold_buffer_share FAIL"
exit 1
