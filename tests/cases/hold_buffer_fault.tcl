# Bad input for the hold-buffer share: the routed database in VCB_ODB with a
# hold buffer in front of every scan flop's D pin, named as repair_timing
# names them, written to VCB_OUTPUT

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set next 0
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        set next [expr {max($next, $number + 1)}]
    }
}

set added 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name hold[expr {$next + $added}]
    set buffer [odb::dbInst_create $block $delay $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_d]
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    incr added
}

puts "hold_buffer_fault: $added hold buffers added"
write_db $::env(VCB_OUTPUT)
