# SRAM placement. Each macro is found by its master and instance name.
#
#   banks 0 and 1 data   NW and NE corners, flush north, R0 (pins south)
#   banks 2 and 3 data   SW and SE corners, flush south, MX (pins north)
#   code macros          at the west or east edge, a channel away from their
#                        data macro and facing it
#   free list and link   stacked at the centre of the north edge, the free
#                        list flush north and the link RAM a channel below
#                        it, both R0 (pins south)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(VCB_MACRO_CHANNEL)
set halo $::env(VCB_MACRO_HALO)

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "Expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Lower-left corner on the Metal2 pitch, since every SRAM pin is on Metal2
proc place_sram {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
    set pitch 0.48
    set x [expr {$core_left + floor(($x - $core_left) / $pitch + 1e-6) * $pitch}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "  %-24s %-34s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

puts "Macro placement"

foreach bank {0 1 2 3} {
    set data [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_bank$bank?u_data?u_mem"]
    set code [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist "u_bank$bank?u_code?u_mem"]
    lassign [size_of $data] data_width data_height
    lassign [size_of $code] code_width code_height
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]

    set data_x [expr {$west ? $core_left : $core_right - $data_width}]
    set code_x [expr {$west ? $core_left : $core_right - $code_width}]
    if {$north} {
        set data_y [expr {$core_top - $data_height}]
        set code_y [expr {$data_y - $channel - $code_height}]
        place_sram $data $data_x $data_y R0
        place_sram $code $code_x $code_y MX
    } else {
        set data_y $core_bottom
        set code_y [expr {$data_y + $data_height + $channel}]
        place_sram $data $data_x $data_y MX
        place_sram $code $code_x $code_y R0
    }
}

# The two queue SRAMs stand at the centre of the north edge, between the
# northern data SRAMs, one above the other with a channel between them.
# Side by side at the centre they walled off the middle of the core: no
# route crosses an SRAM, and nets and clock branches from north to south
# went round their ends (route-2, grt-2).
set link [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist "u_qm?u_link?u_mem"]
set free [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist "u_qm?u_free?u_mem"]
lassign [size_of $link] queue_width queue_height
set middle_x [expr {($core_left + $core_right) / 2}]
set queue_x [expr {$middle_x - $queue_width / 2}]
set free_y [expr {$core_top - $queue_height}]
set link_y [expr {$free_y - $channel - $queue_height}]
place_sram $free $queue_x $free_y R0
place_sram $link $queue_x $link_y R0
