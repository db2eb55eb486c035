clean-3: make signoff of both levels from an empty build, with each reset alone
===============================================================================

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` at commit e17a215,
in a fresh clone whose ``build/`` linked to an empty folder, with signoff
1.6d. Commit e17a215 differs from run clean-2's dc45fb3 in the four-state
testbench (its second part, with each reset alone; the verification page's
section on four-state simulation), its bad inputs, the CI target and
documents; no stage input of either flow changed. It started at 07:09 and
ran beside CI (``.ci/run`` at the same commit, four threads, its first
19 minutes) and ended with exit 0 at 10:32, after 3 hours and 23 minutes.

Stages
------

Synthesis ended at 07:10, the floorplan at 07:11, global placement at
07:23, placement at 07:29, the clock-tree stage at 07:39, global routing
at 07:46, detailed routing at 08:24, finishing at 08:30 and release 1.0's
ECO at 08:46; ECO 1's resynthesis at 08:47, its stage at 09:24 and its
round at 09:40. Every stamp equals run clean-2's (and so run release-1's
and eco1-1's)::

    synth.b07cf32ce5a3d0a6      floorplan.17e30f8c55b3b508
    place_gp.8670f5980236af45   place.b2f22b06ba6d0c01
    cts.d24affecce44e64a        grt.865214d5cf6b9217
    route.6a5e37f59a08ac53      finish.5f0cc20da3c38708
    eco.76e17a12bf275bba        eco1_synth.7bb4705448b6b746
    eco1.9f8f70f6a9ecfae6       eco1_round.ce7ff4aea51b49f2

Compared with clean-2's build, which was still on the machine: the
floorplan, placement, clock-tree, routed and final databases of release
1.0 (``base`` and ``eco``) and ECO 1's final database, DEF and netlist are
equal byte for byte; the three final GDS files differ in their bytes (the
GDS records carry dates) and KLayout's ``LayoutDiff`` found each equal to
clean-2's. Global routing's database differs in one stored count (2,971
against 2,970 at one place) while its route guides, its DEF and every
later database are equal. ECO 1's resynthesized netlist differs only in
the ``src`` attributes, which name the build folder.

Sign-off of release 1.0
-----------------------

``signoff run signoff/vcb.toml`` ended at 09:39::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.243 ns, hold +0.022 ns (shift, fast), 82.705 mW: run release-1's
figures. Every own script of the release layout passed beside it, the
four-state simulation of the final netlist with its second part among them
(290 s of simulation), and the scan shift through all eight chains.

Sign-off of ECO 1
-----------------

``signoff run signoff/vcb_eco1.toml --record``::

    OPEN  equiv        (1,052 s; the same 28 registers undecided)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vcb_eco1 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

Every other check passed (lock, design, bench, coverage, mutants,
gatesim, rtl, frozen, placement, routing, antenna, power, ir, drc, lvs,
slack, clocks, electrical, sdc, goals among them). The figures it wrote
equal the committed ``runs/signoff.csv``, which stayed unchanged: setup
+0.197 ns, hold +0.030 ns func and +0.019 ns shift at fast, 83.195 mW,
1,062 cells added, 517 removed, none moved or resized, 3,125 nets
rerouted. ``equiv``'s ``points.txt`` equals clean-2's: the ``tool:`` row
stays, tried a third time with signoff 1.6d. ``make eco1-equiv-open``
proved the 28 registers again (28 of 28 by BDD after fraiging).

Every own script of the ECO layout passed: the frozen list (61 new flops,
517 swept cells), the views and their comparison with flat timing, the
clock schedule (the twelve SRAM clock pins -25 to +82 ps of plan at slow
and -57 to +11 ps at fast), SRAM hold, reset timing, the checks, the chain
definition and the scan shift (331 s of simulation), the four-state
simulations of the patched RTL and the ECO netlist with the second part
(268 s), the queue proof with its bad input, and ``make lef-pins`` (536 of
536 pins equal).

The hand-off views of both releases equal clean-2's: the LEF, netlists and
Liberty models byte for byte, the SPEF files but for their date line and
the skew schedule and the timing comparison but for the commit and folder
they name (1,026 arcs in each mode and corner, largest difference 1.6 ps
slow and 1.0 ps fast on ECO 1's layout).

Pictures
--------

``make layout-image VARIANT=eco`` and ``make layout-image VARIANT=eco1``
on this build wrote ``doc/layout.png`` and ``doc/layout_eco1.png`` equal,
byte for byte, to the committed pictures (the second with the 1,062 cells
of the ECO's list highlighted).

Release run of ECO 1
--------------------

After the ``--record`` run, ``signoff run signoff/vcb_eco1.toml --release
-j 6 --out build/signoff/vcb_eco1_release`` ran on the same build from
10:38 to 11:02::

    ERROR equiv        5 of 6 items passed, 993 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL vcb_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

As in run clean-2: ``equiv`` fails on the same 28 registers because a
release bars every open item, its ``tool:`` row included; ``record`` finds
every figure within the recorded ones; ``drc`` notes that the kit's extra
rules were not run for a release of over 10,000 cells, that the SRAMs are
black boxes and that density was not checked.
