route-3: the queue SRAMs at the north edge, routed and signed off
=================================================================

The whole flow from the floorplan on commit d218790's scripts, with the two
queue SRAMs stacked at the centre of the north edge and the outline fixed
at RTL freeze (``make finish``, eight threads). Global routing is recorded
as grt-3 and detailed routing as route-3.

Global routing (grt-3)
----------------------

With no macro in the middle of the core, the design needed far less
repair than grt-2::

    Total          1805123        596100           33.02%             0 /  0 /  0
    [INFO RSZ-0094] Found 35 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    tns max 0.00
    wns max 0.00

Repair started from -0.746 ns on 35 endpoints (grt-2: -2.290 ns on 705).
Antenna repair then put 98 jumpers and 169 diodes on the 224 nets that broke
the rule, and left none.

Detailed routing (route-3)
--------------------------

The router went from 15,607 violations to none in its fourth pass. Post-route
antenna repair needed three rounds (16, 3 and 1 nets), each of which reruns
the router's first passes, so the stage took 64 minutes. The flow's final
report, on the platform's extraction, gave no negative slack and a worst
setup slack of +0.63 ns.

Sign-off (signoff-1)
--------------------

``signoff run signoff/vcb.toml`` on this layout, with the README's pending
rows as they stood before the run:

================== =====================================================
check              result
================== =====================================================
slack              pass: func setup +0.274 ns at slow, hold +0.033 ns at
                   fast; shift hold +0.033 ns at fast
equiv, gatesim     pass
structure,         pass
crossings, sdc,
constrained,
exceptions
placement, macros, pass
grid, routing,
antenna, ir, power
electrical         fail: A_DIN[15] of bank 0 and A_DIN[3] of bank 3 at
                   0.704 and 0.643 ns of slew (limit 0.595); eleven SRAM
                   outputs (A_DOUT, B_DOUT) over their 64 fF load, worst
                   82.8 fF at bank 1's A_DOUT[45]
================== =====================================================

Every check that passed failed only on its pending row, which the run asks
to remove. The worst setup path at slow runs from bank 1's sweep flag to a
bank input register (+0.274 ns).

The flow's repair had met every limit with its own parasitics; the
extraction finds more wire on the SRAM output nets than global routing
promised. The fix is the scripted ECO of run eco-1.

Own checks on this layout
-------------------------

============================= =========================================
check                         result
============================= =========================================
clock schedule (6_final,      clk_core 2.232 to 2.794 ns (mean 2.419,
platform extraction)          spread 0.562), clk_cfg -0.050 ns from it;
                              the twelve SRAM clock pins -0.084 to +0.109
                              ns from plan at slow and -0.063 to +0.043 at
                              fast
SRAM input hold               worst +0.272 ns at slow and +0.113 ns at fast
                              (bank 0 data)
hold-buffer share             0.11% (68 delay cells)
current density (estimate)    worst ratio 0.257 (VSS Metal1)
TopMetal2                     empty
utilization                   56.76%, die as fixed
scan shift simulation         8 chains of 995 or 996 flops pass
============================= =========================================
