clean-2: make signoff of both levels from an empty build
========================================================

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` at commit dc45fb3,
in a fresh clone whose ``build/`` linked to an empty folder, with signoff
1.6d. It started at 01:41 and ran beside CI only (``.ci/run`` at the same
commit, four threads, for its first 17 minutes). It repeats run clean-1,
which the machine's shutdown cut before ``vcb_eco1``'s verdict.

Release 1.0's stages
--------------------

Synthesis took 1 minute, the floorplan 1, placement 16, the clock-tree
stage 9, global routing 7, detailed routing 38, finishing 6 and the
release's ECO 16; the stages ended at 03:15. Their stamps are the ones
that run clean-1 recorded as equal to run release-1's::

    synth.b07cf32ce5a3d0a6      floorplan.17e30f8c55b3b508
    place_gp.8670f5980236af45   place.b2f22b06ba6d0c01
    cts.d24affecce44e64a        grt.865214d5cf6b9217
    route.6a5e37f59a08ac53      finish.5f0cc20da3c38708
    eco.76e17a12bf275bba

The earlier builds were lost with the machine, so the results were not
compared byte for byte this time; ``record`` compares the sign-off figures
with run release-1's (below).

Sign-off of release 1.0
-----------------------

``signoff run signoff/vcb.toml`` ran from 03:15 to 04:09::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  slack        39 of 39 items passed, 298 s
    PASS  rtl          7 of 7 items passed, 1049 s
    PASS  lvs          12 of 12 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 3258 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.243 ns, hold +0.022 ns (shift, fast), 5,214 excepted endpoints,
82.705 mW: run release-1's figures. Every own script of the release layout
passed beside it: the views and their comparison with flat timing (1,026
arcs in each mode and corner, largest difference 1.5 ps slow and 0.9 ps
fast), the clock schedule, SRAM hold, reset timing, the checks (hold-buffer
share, current density, TopMetal2, utilization, clock-pin slew in both
modes), the scan shift through all eight chains (994 to 996 flops each)
and the four-state simulations.

ECO 1's stages
--------------

The resynthesis of the patched RTL took 2 minutes, the ECO stage 29 and
the round with its report and GDS 23; they ended at 04:09. Their stamps
are runs eco1-1's and clean-1's (``eco1.9f8f70f6a9ecfae6``,
``eco1_round.ce7ff4aea51b49f2``). ``eco1-frozen-check`` passed: the
frozen configuration lists the 61 new flops and 517 swept cells of the
ECO's change list.

Sign-off of ECO 1
-----------------

``signoff run signoff/vcb_eco1.toml --record`` ran from 04:09 to 05:00::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        39 of 39 items passed, 332 s
    PASS  frozen       7 of 7 items passed, 712 s
    OPEN  equiv        5 of 6 items passed, 1135 s
    PASS  lvs          12 of 12 items passed, 1293 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  gatesim      24 of 24 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 3042 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vcb_eco1 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The 17 figures it wrote equal the committed ``vcb_eco1`` rows of
``runs/signoff.csv`` (from run eco1-1), so the file is unchanged. Setup
+0.197 ns (func, slow), hold +0.030 ns func and +0.019 ns shift at fast,
IR drop 0.13%, 83.195 mW; frozen figures: 1,062 cells added, 517 removed,
none moved or resized, 3,125 nets rerouted; DRC without violations (the
SRAMs as black boxes, density not checked, as the check notes).

``equiv`` leaves the same 28 registers undecided as under the earlier
signoff version, and no others: its ``points.txt`` names exactly the
registers of ``signoff/vcb_eco1_undecided.txt``. It stays open under its
``tool:`` row. ``make eco1-equiv-open`` proved all 28 on this layout
(28 cones equal by BDD after fraiging).

Every own script of the ECO layout passed beside the run: the views and
their comparison with flat timing (1,026 arcs in each mode and corner,
largest difference 1.6 ps slow and 1.0 ps fast), the clock schedule (the
twelve SRAM clock pins -25 to +82 ps of plan at slow and -57 to +11 ps at
fast), SRAM hold, reset timing, the checks (hold-buffer share, current
density, TopMetal2, utilization, clock-pin slew in both modes), the chain
definition (8,020 scan flops on eight chains of 995 to 1,021 flops) and
the scan shift through every chain, the four-state simulations of the
patched RTL and the ECO netlist, and the queue proof with its bad input
(the proof passes; the bad input fails as it must). ``make lef-pins``
then found the 536 pins of the ECO's abstract equal to release 1.0's.
``make signoff`` exited 0 at 05:00, after 3 hours and 19 minutes.

Cell figures from the sign-off reports: release 1.0 63,006 placed cells
of 1,057,625 um²; ECO 1 63,577 of 1,065,437 um² (the SRAMs' 896,688 um²
not counted in either).

Release run of ECO 1
--------------------

After the ``--record`` run, ``signoff run signoff/vcb_eco1.toml --release
-j 6 --out build/signoff/vcb_eco1_release`` ran on the same build from
05:01 to 05:26, beside CI::

    PASS  lvs          12 of 12 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1363 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL vcb_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

``equiv`` fails there on the same 28 registers, because a release bars
every open item, its ``tool:`` row included. ``record`` finds every figure
within the ones that ``--record`` wrote. Its ``drc`` notes that the kit's
extra rules were not run (590 rules, where the ``--record`` run's
``drc`` ran 862), that the SRAMs are black boxes and that density was not
checked.

Pictures
--------

``make layout-image VARIANT=eco`` and ``make layout-image VARIANT=eco1``
on this build wrote ``doc/layout.png`` and ``doc/layout_eco1.png`` equal,
byte for byte, to the committed pictures of runs release-1 and eco1-1
(the second with the 1,062 cells of the ECO's list highlighted). After
the run, ``make eco1-equiv-open-selftest`` on this build failed both
swapped registers, as it must.

equiv tried again
-----------------

Later, on the same build and with the same signoff 1.6d as installed
afresh on the machine, ``signoff run signoff/vcb_eco1.toml --only equiv
--out build/signoff/vcb_eco1_equiv_retry3`` ran for 15 minutes (895 s in
the check)::

    OPEN  equiv        5 of 6 items passed, 895 s
            error registers: 28 of 8020 registers' next states are undecided: u_bank0.mem_din_q[72], u_bank0.rdata[0], u_bank0.rdata[10], u_bank0.rdata[11], u_bank0.rdata[12] and 23 more

Its ``points.txt`` equals the whole run's line for line, and so
``signoff/vcb_eco1_undecided.txt``: the same 28 registers and no others.
The prover's command line in ``abc.log.cmd`` is unchanged (``&fraig -x -C
50000; &sat -a -z -C 50000``). The ``tool:`` row stays.

Four-state simulation with each reset alone
-------------------------------------------

The four-state testbench gained a second part (each domain reset alone at
100 ns under load, data outputs checked while valid; the verification
page's section on four-state simulation). With it, on this build and three
simulations side by side, ``tb/xcheck_netlist.sh`` passed on the final
layouts of release 1.0 (264 s of simulation) and ECO 1 (270 s) and on the
globally placed database (194 s); ``make xcheck`` and ``make eco1-xcheck``
passed on the RTL, and ``make xcheck-selftest`` failed each of its three bad
inputs as it must, and ``tests/cases/xcheck_netlist_fault.sh`` on ECO 1's
final layout failed on ``dl_valid`` in 41 s. Every run counted the same
activity::

    after rst_ing_n alone: 42, 42, 42 and 42 halfwords taken, 125 downlink words, 0 channel frames, 37 reads, 224 pass-through beats
    after rst_cfg_n alone: 42, 42, 42 and 42 halfwords taken, 125 downlink words, 0 channel frames, 37 reads, 229 pass-through beats
    after rst_dl_n alone: 42, 42, 42 and 42 halfwords taken, 118 downlink words, 1 channel frames, 37 reads, 212 pass-through beats
    after rst_core_n alone: 42, 42, 42 and 42 halfwords taken, 333 downlink words, 0 channel frames, 101 reads, 620 pass-through beats
    1676 halfwords taken under load, 2 channel frames, 2569 pass-through beats, 424 reads
    XCHECK PASS
