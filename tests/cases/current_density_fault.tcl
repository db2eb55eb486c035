# Bad input for the current-density check: the routed database in VCB_ODB with
# every Metal1 supply rail redrawn at Metal1's minimum width, written to
# VCB_OUTPUT

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set width [$metal1 getMinWidth]

set narrowed 0
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} {
                continue
            }
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set bottom [expr {$middle - $width / 2}]
            odb::dbSBox_create $swire $metal1 [$box xMin] $bottom [$box xMax] [expr {$bottom + $width}] FOLLOWPIN
            odb::dbSBox_destroy $box
            incr narrowed
        }
    }
}

puts "current_density_fault: $narrowed rails narrowed to [expr {double($width) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(VCB_OUTPUT)
