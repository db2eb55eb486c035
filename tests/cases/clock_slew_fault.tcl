# Bad input for the clock-pin slew check, written to VCB_OUTPUT: the routed
# database in VCB_ODB with the clock buffer whose net spans farthest cut down
# to sg13g2_buf_1, and beside it (VCB_OUTPUT with .sdc) the functional
# constraints with a clock-path transition limit of VCB_CLOCK_SLEW ns

# The smaller cell's pins no longer meet the routed wires, so an extraction
# of this database loses the buffer's nets. The check is run on the
# unchanged database's parasitics instead, which hold the same wires.

read_db $::env(VCB_ODB)
set block [ord::get_db_block]

set farthest ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set box [[$output getNet] getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$farthest eq "" || $span > [lindex $farthest 1]} {
        set farthest [list $inst $span]
    }
}
lassign $farthest inst span
set master [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts [format "clock_slew_fault: %s (%s, net of %.1f um half perimeter) now sg13g2_buf_1" [$inst getName] $master \
    [expr {double($span) / [$block getDbUnitsPerMicron]}]]
write_db $::env(VCB_OUTPUT)

set sdc [open [file rootname $::env(VCB_OUTPUT)].sdc w]
puts $sdc "source constraints/vcb_func.sdc"
puts $sdc "set_max_transition -clock_path $::env(VCB_CLOCK_SLEW) \[all_clocks\]"
close $sdc
