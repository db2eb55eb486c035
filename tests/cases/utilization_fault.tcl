# Bad input for the outline check: the routed database in VCB_ODB with its
# die grown by one site row height (3.78 um) to the north, written to
# VCB_OUTPUT

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grown}]]
set die [$block getDieArea]
puts [format "utilization_fault: die now %.2f x %.2f um" [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]]
write_db $::env(VCB_OUTPUT)
