# Pins by edge: the instrument ports on the north edge, either side of the
# queue SRAMs, and the downlink, AXI,
# clocks, resets and scan on the south edge, each in the gap between that
# edge's two data SRAMs; the pass-through bus at mid-height on the west
# (compression engine) and east (mass-memory controller) edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo $::env(VCB_MACRO_HALO)

proc pins_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# The x range between the two data SRAMs of one row
proc gap_between {west_pattern east_pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        if {[string match $west_pattern [$inst getName]]} {
            set left [expr {double([[$inst getBBox] xMax]) / $dbu}]
        } elseif {[string match $east_pattern [$inst getName]]} {
            set right [expr {double([[$inst getBBox] xMin]) / $dbu}]
        }
    }
    list $left $right
}

proc edge_range {edge low high} {
    format "%s:%.2f-%.2f" $edge $low $high
}

lassign [gap_between u_bank0?u_data?u_mem u_bank1?u_data?u_mem] north_left north_right
lassign [gap_between u_bank2?u_data?u_mem u_bank3?u_data?u_mem] south_left south_right
set north_west_pins [pins_matching {ing0_* ing1_* clk_ing rst_ing_n}]
set north_east_pins [pins_matching {ing2_* ing3_*}]
set north_pins [concat $north_west_pins $north_east_pins]
set south_pins [pins_matching {dl_* clk_dl rst_dl_n s_axi_* irq clk_cfg rst_cfg_n rst_core_n
    scan_* test_mode}]
set west_pins [pins_matching {cmp_*}]
set east_pins [pins_matching {mmc_*}]

# The pass-through pins take 300 um at mid-height
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set side_span 150.0

# clk_core enters at the centre of the south edge, so that its tree, and the
# trunks to the SRAMs in the far corners, start from the middle
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk_core -region [edge_range bottom [expr {$centre - 5}] [expr {$centre + 5}]]

# The queue SRAMs stand at the centre of the north gap: ports 0 and 1 take
# the gap's west part and ports 2 and 3 its east part
set queue_left $north_right
set queue_right $north_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
        set queue_left [expr {min($queue_left, double([[$inst getBBox] xMin]) / $dbu)}]
        set queue_right [expr {max($queue_right, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set_io_pin_constraint -pin_names $north_west_pins \
    -region [edge_range top [expr {$north_left + $halo}] [expr {$queue_left - $halo}]]
set_io_pin_constraint -pin_names $north_east_pins \
    -region [edge_range top [expr {$queue_right + $halo}] [expr {$north_right - $halo}]]
set_io_pin_constraint -pin_names $south_pins \
    -region [edge_range bottom [expr {$south_left + $halo}] [expr {$south_right - $halo}]]
set_io_pin_constraint -pin_names $west_pins \
    -region [edge_range left [expr {$middle - $side_span}] [expr {$middle + $side_span}]]
set_io_pin_constraint -pin_names $east_pins \
    -region [edge_range right [expr {$middle - $side_span}] [expr {$middle + $side_span}]]

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set placed [expr {[llength $north_pins] + [llength $south_pins] + [llength $west_pins] + [llength $east_pins] + 1}]
if {$placed != $signals} {
    utl::error FLW 930 "Pin sides cover $placed of $signals signal pins"
}
puts "Pins: [llength $north_pins] north, [expr {[llength $south_pins] + 1}] south, [llength $west_pins] west, [llength $east_pins] east"
