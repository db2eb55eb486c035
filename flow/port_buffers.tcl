# Port buffers beside their pins, after global placement.
#
# buffer_ports puts one buffer between each data port and its logic (the
# pass-through inputs already have one from synthesis' repair), and global
# placement then pulls that buffer towards the logic that it drives or that
# drives it, up to 750 um from its pin. The port net then carries
# the long wire, which the block's Liberty view can only show as a lumped
# pin capacitance, so its arcs part from flat timing. Each port buffer
# moves here to the point of the core nearest its pin; resizing and
# detailed placement, which follow, legalize it and repair the long net that
# now lies inside the block.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# A cell's origin is its lower left corner: keep the whole cell in the core
set inset [expr {round(3.0 * $dbu)}]

set moved 0
set worst 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "Port buffers: %d moved beside their pins, the farthest by %.0f um" $moved $worst]
if {$moved == 0} {
    error "port_buffers: no port buffer found"
}

# Supply pins of the cells that this step added
global_connect
