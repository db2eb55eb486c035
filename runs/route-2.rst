route-2: the first routed layout and GDS
========================================

grt-1's database routed again with fill moved after detailed routing
(``make finish``: detailed route, antenna repair, fill, final report, GDS).
The router reached no violations in four passes as in route-1; the antenna
check then found 26 nets, whose diodes now found free sites, and two more
rounds left none::

    [INFO GRT-0012] Found 26 antenna violations.
    [INFO DRT-0199]   Number of violations = 344.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 128717 filler instances.

Sign-off was then run on the layout for every layout, logic and timing
check that needs no simulation (``signoff run signoff/vcb.toml --only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,structure,crossings``).

==================== ==================================================
check                result
==================== ==================================================
placement, macros    pass
grid, antenna        pass
routing              pass (no marker, open or short)
structure            pass, with the lockup latches, the unread AXI bits
                     and the constant response bits listed
crossings            pass (8 listed schemes)
sdc, constrained,    pass
exceptions
slack                setup -1.354 ns at slow, 384 endpoints;
                     hold -0.071 ns at fast, 5 endpoints
clocks               clock-pin slew 389 ps at typical on 9 pins (150)
electrical           134 pins over the slew limit and 125 over the
                     capacitance limit at slow
==================== ==================================================

What went wrong
---------------

Global routing had promised -0.067 ns. The worst path now is::

    u_port1.u_packer.ch_cell_valid/Q   272.6 fF  slew 1.718  3.952
    _097528_/Y (nand2_2)               240.3 fF  slew 1.192  7.211
    place23896/X (buf_1)               278.5 fF  slew 1.757 10.044
    u_port1.u_fifo.rd_data[16]/D                            11.520   required 10.166

``ch_cell_valid`` drives loads on both sides of the queue SRAMs, which sat
40 um apart in the middle of the core. No north-south wire can cross them,
so the net goes round the link RAM's west end: 1,162 um routed against
411 um of half-perimeter, and global routing had already taken the same
detour. The extra delay came from the capacitance. Fitting the extracted
capacitance of 14,800 routed nets against their length on each layer
gave, in fF/um at typical:

======== ========= =========
layer    platform  extracted
======== ========= =========
Metal2   0.169     0.145
Metal3   0.183     0.172
Metal4   0.166     0.168
Metal5   0.086     0.195
======== ========= =========

The platform's estimate gives Metal5 less than half its capacitance, so
every long net that global routing put on Metal5 looked fast and went
unrepaired. Sign-off also charges 20 ohm a cut on Via1 to Via4, ten times
the platform's figure. Most failing endpoints are the output FIFO's words
(203, from ``u_framer.frame_cells``, placed by the reader 900 um away), the
port packers and the bank sweep flag.

The clock tree suffered the same way. With sign-off's parasitics
(``make clock-schedule`` on its SPEF), a gated branch of port 3 crosses the
queue SRAMs twice (213 um apart, 1,303 um routed), and clk_core spreads
0.725 ns (limit 0.6) with insertion 2.991 ns (limit 3.0). The twelve SRAM
clock pins still came within -0.138 to +0.147 ns of their plan at slow and
-0.088 to +0.084 ns at fast, all inside 150 ps.

Fix
---

* ``flow/layer_rc.tcl`` replaces the platform's wire parasitics with the
  fitted capacitances, scaled by the extraction corners (1.12 slow, 0.88
  fast), and sign-off's via resistance, from the floorplan on.
* The queue SRAMs keep a 160 um corridor between them
  (``VCB_QUEUE_CORRIDOR``), so that north-south nets and clock branches
  through the centre need not go round them.
* The flow's constraints drop the setup paths from scan_en and test_mode,
  which both sign-off modes hold still (the flow had spent buffers on a
  -0.82 ns recovery path through the reset bypass).
* Registers that drive SRAM inputs are aimed 30 ps past the clk_core mean;
  here 119 of 388 ended 1 to 15 ps before it.

Not checked
-----------

Bench, gate-level simulation, equivalence, power, IR drop, DRC and LVS were
not run on this layout.
