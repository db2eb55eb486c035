# Areas and outline of the routed database in VCB_ODB, against the frozen die
# (VCB_DIE_WIDTH and VCB_DIE_HEIGHT in um)

set die_tolerance 0.01

set failures 0
proc rule {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

foreach name {VCB_ODB VCB_DIE_WIDTH VCB_DIE_HEIGHT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name not set"
        puts "utilization FAIL"
        exit 1
    }
}
if {![string is double -strict $::env(VCB_DIE_WIDTH)] || ![string is double -strict $::env(VCB_DIE_HEIGHT)]} {
    puts "FAIL  frozen die '$::env(VCB_DIE_WIDTH)' x '$::env(VCB_DIE_HEIGHT)' is not a pair of numbers"
    puts "utilization FAIL"
    exit 1
}
if {![file readable $::env(VCB_ODB)]} {
    puts "FAIL  routed database $::env(VCB_ODB) not readable"
    puts "utilization FAIL"
    exit 1
}

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
#
# Fill and decap (CORE SPACER), taps and end caps are left out of the cell
# area, as usual. Antenna diodes stay in, since they take sites like logic.
set left_out_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in $left_out_types} {
        incr left_out
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

proc size_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]
}
lassign [size_um [$block getDieArea]] die_width die_height
lassign [size_um [$block getCoreArea]] core_width core_height
set core_area [expr {$core_width * $core_height}]

puts "Areas and outline of $::env(VCB_ODB)\n"
puts [format "  %-34s %12.1f um2 (%d cells)" "standard cells" $cell_area $cells]
puts [format "  %-34s %12.1f um2 (%d SRAMs)" "macros" $macro_area $macros]
puts [format "  %-34s %12.1f um2" "core" $core_area]
puts [format "  %-34s %12.2f %%" "utilization, cells and macros" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  %-34s %9.2f x %.2f um (aspect %.3f)" "die" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  %-34s %9.2f x %.2f um (aspect %.3f)" "core" $core_width $core_height [expr {$core_width / $core_height}]]
puts "\n  Cell area leaves out fill, decap and taps ($left_out cells) and keeps antenna diodes."
puts "  Utilization is reported, not judged. The specification gives 52 % as the"
puts "  starting figure, which the floorplan check holds before placement.\n"

rule {abs($die_width - $::env(VCB_DIE_WIDTH)) <= $die_tolerance} \
    [format "die width %.3f um (frozen %.3f +-%.2f)" $die_width $::env(VCB_DIE_WIDTH) $die_tolerance]
rule {abs($die_height - $::env(VCB_DIE_HEIGHT)) <= $die_tolerance} \
    [format "die height %.3f um (frozen %.3f +-%.2f)" $die_height $::env(VCB_DIE_HEIGHT) $die_tolerance]

if {$failures} {
    puts "utilization FAIL"
    exit 1
}
puts "utilization PASS"
