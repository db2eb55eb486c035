clean-1: make signoff of both levels from an empty build
========================================================

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` at commit 2989c43, in
a fresh clone whose ``build/`` linked to an empty folder, at low priority
beside other runs. It started at 20:41 and built release 1.0's stages,
then ran ``signoff run signoff/vcb.toml`` with release 1.0's own checks
beside the build of ECO 1, then ``signoff run signoff/vcb_eco1.toml
--record`` with ECO 1's own checks, then ``make lef-pins``. Unlike runs
rebuild-2 and eco1-1, the clone's lock check found the locked files and
compared them (``lock`` passes on both levels).

Release 1.0's stages
--------------------

Synthesis took 2 minutes, the floorplan 1, placement 21, the clock-tree
stage 16, global routing 13, detailed routing 69, finishing 6 and the
release's ECO 24; the stages ended at 23:13. Every stage stamp equals run
release-1's, and so do the results, byte for byte::

    same eco/6_final.v
    same eco/6_final.def
    same eco/6_final.odb
    same eco/6_final.sdc
    same base/scan_chains.txt

ECO 1's stages
--------------

The resynthesis of the patched RTL took 2 minutes, the ECO stage 48 on
eight threads (80 in run eco1-1 on four) and the round 21; they ended at
00:24. Their stamps equal run eco1-1's (``eco1.9f8f70f6a9ecfae6``,
``eco1_round.ce7ff4aea51b49f2``), and the final layout equals the one that
run eco1-1 built on release-1's database with four threads, byte for byte::

    same 6_final.v
    same 6_final.def
    same 6_final.odb
    same 6_final.sdc
    same scan_chains.txt
    same eco1_changes.txt
    same eco1_added.txt

The resynthesized netlist differs only in its ``src`` attributes, which
name the build folder.

Sign-off of release 1.0
-----------------------

``signoff run signoff/vcb.toml`` (without ``--record``, so that ``record``
compares with run release-1's figures) started at 23:13 and ended::

    PASS  drc          3 of 3 items passed, 4717 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 31 passed; not applicable: rebuilt, levels, faults

The figures equal release-1's: setup +0.243 ns, hold +0.022 ns (shift,
fast), 5,214 excepted endpoints, 82.705 mW. Every own script of the release
layout passed beside it: the views with their comparison against flat
timing (1,026 arcs in each mode and corner, largest difference 1.5 ps), the
clock schedule, SRAM hold, reset timing, the checks (hold-buffer
share, current density, TopMetal2, utilization, clock-pin slew in both
modes), the scan shift through all eight chains (7,959 flops) and the
four-state simulations.

ECO 1's sign-off
----------------

``signoff run signoff/vcb_eco1.toml --record`` started at 00:24, with ECO
1's own checks beside it. The machine was shut down at about 01:30, before
the run ended, and its build folder and logs were lost with it. Up to then
the run had printed ``lock``, ``slack``, ``frozen``, ``lvs``, ``gatesim``,
``mutants``, ``rtl``, ``power``, ``ir`` and ``routing`` as passed and
``equiv`` as open (its ``tool:`` row); ``drc``, ``goals``, ``record`` and
the verdict had not printed. The own checks of the ECO layout that had
ended had passed: the frozen-figure check, the clock schedule, reset
timing, the checks, the scan shift, the four-state simulations, the queue
proof with its bad input, ``make eco1-equiv-open`` (28 of 28) and the
views' comparison with flat timing (largest difference 1.6 ps).
``make lef-pins`` had not run.

What this run shows and what it doesn't
---------------------------------------

It shows release 1.0 signed off again from an empty build at commit
2989c43, its stages and results equal to run release-1's, and ECO 1's
stages giving the same final layout as run eco1-1. It does not give a
verdict for level ``vcb_eco1``, nor ``lef-pins``; run clean-2 repeats the
whole command from an empty build.
