# Wire parasitics for the flow's estimates, in place of the platform's set.
# Resistances are the platform's. Capacitances per um are fitted to the
# extraction of a routed vcb (run route-2) at typical and scaled by the slow
# and fast extraction corners (1.12 and 0.88); the platform gives Metal5 less
# than half of what the extraction finds, which hid the cost of long
# detours around the SRAMs until after routing. Vias carry the resistance
# that sign-off gives them.

set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.453E-04
    Metal3 1.54329E-03 1.716E-04
    Metal4 6.31424E-04 1.676E-04
    Metal5 6.84051E-04 1.950E-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
