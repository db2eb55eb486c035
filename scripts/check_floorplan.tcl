# Holds the placed design and the flow's settings to the floorplan and scan
# targets of the specification, and checks that the SRAMs are placed legally
# and every supply pin is connected. Run in openroad with:
#   VCB_CONFIG     flow/config.mk
#   VCB_FLOORPLAN  the scan-swapped floorplan database (2_1_floorplan.odb)
#   VCB_PLACED     the placed database (3_3_place_gp.odb or 3_place.odb)
#   VCB_GLOBAL_PLACEMENT  set when VCB_PLACED is not legalized yet
# It exits 1 when a rule fails or a figure can't be read.

set failures 0
set checked 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc rule {condition message} {
    incr ::checked
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

# Settings

proc setting {name} {
    set file [open $::env(VCB_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name *\\??= *(.*)$" $text -> value]} {
        error "setting $name not found in $::env(VCB_CONFIG)"
    }
    return [string trim $value]
}

set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_target 1.6
set chains_target 8
set chain_spread 0.02
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set position_tolerance 0.5

set halo [setting VCB_MACRO_HALO]
set channel [setting VCB_MACRO_CHANNEL]

puts "Settings"
rule {[setting VCB_UTILIZATION] == $utilization_target / 100} "VCB_UTILIZATION is [setting VCB_UTILIZATION]"
rule {[setting VCB_ASPECT] == $aspect_target} "VCB_ASPECT is [setting VCB_ASPECT]"
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    rule {[setting $name] in $signal_layers} "$name is [setting $name]"
}

# Utilization at the floorplan, with the scan flops in

proc area_of {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(VCB_FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master $dbu]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master $dbu]}]
        if {[string match sg13g2_df* [$master getName]]} {
            incr plain_flops
        }
    }
}
set core [$floorplan getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "\nFloorplan"
puts [format "      cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
rule {$plain_flops == 0} "every flop is a scan flop at the floorplan ($plain_flops are not)"
rule {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "utilization %.2f %% (target %.0f +-%.0f)" $utilization $utilization_target $utilization_tolerance]
rule {abs($core_width / $core_height - $aspect_target) <= 0.01} \
    [format "core aspect %.3f (target %.1f)" [expr {$core_width / $core_height}] $aspect_target]
rule {abs($core_width - [setting VCB_CORE_WIDTH]) < 0.001 && abs($core_height - [setting VCB_CORE_HEIGHT]) < 0.001} \
    [format "core %.2f x %.2f um is the outline fixed at RTL freeze" $core_width $core_height]

# Placed design

read_db $::env(VCB_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc near {a b} {
    expr {abs($a - $b) <= $::position_tolerance}
}

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

puts "\nMacros"
foreach bank {0 1 2 3} {
    set data [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_bank$bank?u_data?u_mem"]
    set code [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist "u_bank$bank?u_code?u_mem"]
    lassign [box_um [$data getBBox]] data_left data_bottom data_right data_top
    lassign [box_um [$code getBBox]] code_left code_bottom code_right code_top
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    set side [expr {$west ? "west" : "east"}]
    if {$west} {
        rule {[near $data_left $core_left] && [near $code_left $core_left]} "bank $bank SRAMs at the west edge"
    } else {
        rule {[near $data_right $core_right] && [near $code_right $core_right]} "bank $bank SRAMs at the east edge"
    }
    if {$north} {
        rule {[near $data_top $core_top]} "bank $bank data SRAM flush with the north edge"
        rule {[$data getOrient] eq "R0" && [$code getOrient] eq "MX"} \
            "bank $bank orientation data [$data getOrient], code [$code getOrient] (R0, MX: pins face each other)"
        rule {[near [expr {$data_bottom - $code_top}] $channel]} \
            [format "bank %d channel %.2f um (%s)" $bank [expr {$data_bottom - $code_top}] $channel]
    } else {
        rule {[near $data_bottom $core_bottom]} "bank $bank data SRAM flush with the south edge"
        rule {[$data getOrient] eq "MX" && [$code getOrient] eq "R0"} \
            "bank $bank orientation data [$data getOrient], code [$code getOrient] (MX, R0: pins face each other)"
        rule {[near [expr {$code_bottom - $data_top}] $channel]} \
            [format "bank %d channel %.2f um (%s)" $bank [expr {$code_bottom - $data_top}] $channel]
    }
    set corner_box($bank) [list $data_left $data_bottom $data_right $data_top]
}
set link [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist "u_qm?u_link?u_mem"]
set free [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist "u_qm?u_free?u_mem"]
lassign [box_um [$link getBBox]] link_left link_bottom link_right link_top
lassign [box_um [$free getBBox]] free_left free_bottom free_right free_top
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
rule {[$link getOrient] eq "R0" && [$free getOrient] eq "R0"} "queue SRAMs R0 (pins face south)"
rule {[near [expr {($free_left + $free_right) / 2}] $middle_x] && [near $link_left $free_left]} \
    "queue SRAMs one above the other at the centre"
rule {[near $free_top $core_top]} "free-list SRAM flush with the north edge"
rule {[near [expr {$free_bottom - $link_top}] $channel]} \
    [format "queue channel %.2f um (%s)" [expr {$free_bottom - $link_top}] $channel]

# Keep-outs: no row and no standard cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set crowded 0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] left bottom right top
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] row_left row_bottom row_right row_top
        if {$row_right > $left - $halo + 0.01 && $row_left < $right + $halo - 0.01 &&
            $row_top > $bottom - $halo + 0.01 && $row_bottom < $top + $halo - 0.01} {
            incr crowded
        }
    }
}
rule {$crowded == 0} "no row within $halo um of a macro ($crowded found)"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] left bottom right top
        if {[$box xMax] > ($left - $halo) * $dbu && [$box xMin] < ($right + $halo) * $dbu &&
            [$box yMax] > ($bottom - $halo) * $dbu && [$box yMin] < ($top + $halo) * $dbu} {
            incr intruders
            break
        }
    }
}
# Global placement leaves cells off the rows, so this waits for legal places
if {[info exists ::env(VCB_GLOBAL_PLACEMENT)]} {
    puts "      standard cells within the halos not judged before detailed placement ($intruders there now)"
} else {
    rule {$intruders == 0} "no standard cell within $halo um of a macro ($intruders found)"
}

# Pins

puts "\nPins"
set north_gap [list [lindex $corner_box(0) 2] [lindex $corner_box(1) 0]]
set south_gap [list [lindex $corner_box(2) 2] [lindex $corner_box(3) 0]]
set die_box [box_um $die]
set sides {
    north {ing* clk_ing rst_ing_n}
    south {dl_* clk_dl rst_dl_n s_axi_* irq clk_cfg rst_cfg_n clk_core rst_core_n scan_* test_mode}
    west {cmp_*}
    east {mmc_*}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {$wanted eq "" || [llength $pins] != 1} {
        lappend misplaced $name
        continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] left bottom right top
    lassign $die_box die_left die_bottom die_right die_top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    switch $wanted {
        north {set ok [expr {[near $top $die_top] && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}]}
        south {set ok [expr {[near $bottom $die_bottom] && $x > [lindex $south_gap 0] && $x < [lindex $south_gap 1]}]}
        west {set ok [expr {[near $left $die_left] && abs($y - $middle_y) < 200}]}
        east {set ok [expr {[near $right $die_right] && abs($y - $middle_y) < 200}]}
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
rule {$signal_pins > 0 && [llength $misplaced] == 0} \
    "$signal_pins signal pins on their edges: north and south in the SRAM gaps, west and east at mid-height ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# Macro legality: inside the die, on the manufacturing grid, no overlap

puts "\nMacro legality"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} {
    error "the technology gives no manufacturing grid"
}
set die_box [box_um $die]
set outside {}
set off_grid {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$macro getName]
    }
    lassign [$macro getLocation] x y
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            lappend off_grid [$macro getName]
            break
        }
    }
}
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $first] getName]+[[lindex $macros $second] getName]"
        }
    }
}
rule {[llength $macros] == 10} "10 SRAMs placed ([llength $macros] found)"
rule {[llength $outside] == 0} "every SRAM inside the die ([llength $outside] outside: $outside)"
rule {[llength $off_grid] == 0} \
    "every SRAM on the [expr {double($grid) / $dbu}] um manufacturing grid ([llength $off_grid] off: $off_grid)"
rule {[llength $overlaps] == 0} "no two SRAMs overlap ([llength $overlaps]: $overlaps)"

# Supplies: every supply pin of every instance on VDD or VSS

puts "\nSupplies"
set supply_pins 0
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
rule {$supply_pins > 0 && [llength $open_supplies] == 0} \
    "$supply_pins supply pins on VDD or VSS ([llength $open_supplies] not: [lrange $open_supplies 0 4])"

# Layers: signal pins and wires on Metal1 to Metal5, nothing on TopMetal2

puts "\nLayers"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $::signal_layers} {
                incr high_pins
            }
        }
    }
}
rule {$high_pins == 0} "signal pins on Metal1 to Metal5 ($high_pins above)"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni $::signal_layers} {
                incr top_metal2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
rule {$top_metal2 == 0} "no shape on TopMetal2 and no signal wire above Metal5 ($top_metal2 found)"

# Scan chains

puts "\nScan chains"

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The scan input that a net reaches through buffers and inverter pairs
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master]} {
            set loads [concat $loads [scan_loads [[$inst findITerm X] getNet]]]
        } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    return $loads
}

# A flop that takes its D from another domain, a port or a constant (a
# synchronizer's first stage)
proc first_stage {flop} {
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    set source [source_of [[$flop findITerm D] getNet]]
    expr {$source eq "" || $source eq "port" ||
        [string match sg13g2_tie* [[$source getMaster] getName]] ||
        ([string match sg13g2_*df* [[$source getMaster] getName]] &&
         [clock_root [[$source findITerm CLK] getNet]] ne $domain)}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set broken {}
set bad_lockups 0
set bad_ends {}
set foreign_ends {}
set bad_latches 0
for {set chain 0} {$chain < $chains_target} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend broken $chain
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set previous_domain ""
    set previous_flop ""
    set latch_open 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load] || [catch {$load getInst}]} {
            set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            if {$previous_flop ne "" && [first_stage $previous_flop]} {
                incr bad_latches
            }
            set latch_open 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_domain ne "" && ($domain ne $previous_domain) != $latch_open} {
            incr bad_lockups
        }
        set latch_open 0
        set previous_domain $domain
        set previous_flop $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend broken $chain
    }
    if {$previous_flop ne ""} {
        if {[first_stage $previous_flop]} {
            lappend bad_ends $chain
        }
        if {[clock_root [[$previous_flop findITerm CLK] getNet]] ne "clk_core"} {
            lappend foreign_ends $chain
        }
    }
    lappend lengths $length
    incr chained $length
}
puts "      chain lengths: $lengths"
rule {[llength $broken] == 0} "all $chains_target chains run from scan_in to scan_out (broken: $broken)"
rule {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
rule {$shortest > 0 && ($longest - $shortest) <= max(1, $chain_spread * $longest)} \
    "chains of about equal length ($shortest to $longest)"
rule {$bad_lockups == 0} "a lockup latch exactly where a chain changes clock ($bad_lockups wrong)"
rule {[llength $bad_ends] == 0} "no chain ends on a synchronizer's first stage (chains $bad_ends)"
rule {$bad_latches == 0} "no lockup latch follows a synchronizer's first stage ($bad_latches found)"
rule {[llength $foreign_ends] == 0} "every chain ends on a clk_core flop, the clock that times scan_out (chains $foreign_ends)"

puts "\n$checked rules, $failures failed"
if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
