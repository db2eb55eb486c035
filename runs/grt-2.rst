grt-2: global route with the fitted wire model and the queue corridor
=====================================================================

The flow from the floorplan on, with the fixes of route-2: the fitted layer
capacitances of ``flow/layer_rc.tcl``, a 160 um corridor between the two
queue SRAMs at the centre, no setup repair from ``scan_en`` and
``test_mode``, and SRAM-input registers aimed 30 ps past the clk_core mean.
The run went to global routing and was stopped there, since its timing ruled
out detailed routing.

With the heavier Metal5, setup after the tree read -1.24 ns (TNS -79.5 ns),
and after global routing ``repair_timing`` started from -2.290 ns on 705
endpoints and ended at -0.070 ns. The antenna repair that follows (85
jumpers, 274 diodes) rerouted nets, and the stage's final report read::

    wns max -2.14
    tns max -35.11
    _098841_/Y (sg13g2_o21ai_1)  0.30 pF  slew 4.46 ns  delay 3.27 ns
    ... u_bank0.mem_din_q[73]$_DFF_P_/D   slack -2.14

The o21ai_1 and its only load sit 223 um apart, one above the other at
x = 1,432 um, but on either side of the free-list SRAM (y from 784 to
921 um). The net carries 0.30 pF, the cost of a route round the macro's
end. The corridor helped only the nets that happened to line up with it.
The same wall stretched the clock tree: a clk_core branch
(``clkbuf_4_13_0``) carries 0.28 pF with 0.29 ns of wire delay, and the
latest register (``u_bank2.mem_id_q[2]``) sits at 3.34 ns, past the 3.0 ns
limit.

Fix
---

The two queue SRAMs move to the centre of the north edge, one above the
other with an 80 um channel, between the northern data SRAMs. The instrument
pins of ports 0 and 1 sit west of them and those of ports 2 and 3 east of
them. No macro is left in the middle of the core.

============================ ========= =========
figure                       grt-1     grt-2
============================ ========= =========
setup WNS, flow report (ns)  -0.067    -2.14
setup TNS (ns)               -0.101    -35.11
overflow                     0         0
============================ ========= =========

grt-1 used the platform's wire model, so the two columns are not timed
alike. Nothing after global routing was run on grt-2.
