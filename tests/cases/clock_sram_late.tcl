# Bad input for the clock schedule check: the clock-tree database with four
# delay cells in front of bank 0's data SRAM clock pin, some 3 ns late.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_bank0?u_data?u_mem [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < 4} {incr stage} {
        set cell [odb::dbInst_create $block $master "selftest_delay_$stage"]
        $cell setLocation $x [expr {$y - 30000}]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block "selftest_delay_${stage}_clk"]
        [$cell findITerm A] connect [$pin getNet]
        $pin disconnect
        [$cell findITerm X] connect $net
        $pin connect $net
    }
}
write_db $::env(RESULTS_DIR)/selftest_clock.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/selftest_clock.sdc
