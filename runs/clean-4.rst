clean-4: release 1.0's level from an empty build beside ECO 2's layout
=====================================================================

``make eco NUM_CORES=8`` at low priority (``nice -n 19``) from an empty
``build/``, started at 20:21 with the stage inputs of commit c7f3a21 (no
stage input of release 1.0 changed since), beside runs eco2-1 and eco2-2,
then ``make signoff-release`` from 23:32 at low priority. Every stage stamp
equals runs clean-2's and clean-3's::

    synth.b07cf32ce5a3d0a6      floorplan.17e30f8c55b3b508
    place_gp.8670f5980236af45   place.b2f22b06ba6d0c01
    cts.d24affecce44e64a        grt.865214d5cf6b9217
    route.6a5e37f59a08ac53      finish.5f0cc20da3c38708
    eco.76e17a12bf275bba

``signoff run signoff/vcb.toml`` (signoff 1.6d) ended in SIGNOFF PASS::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 31 passed; not applicable: rebuilt, levels, faults

with setup +0.243 ns, hold +0.022 ns (shift, fast) and 82.705 mW, run
release-1's figures, and every own script of ``make signoff-release``
passed beside it (views, clock schedule, SRAM hold, reset timing, the
checks, scan shift, the four-state simulations of the RTL and the final
netlist). No build of an earlier run was left on the machine, so the
databases were not compared byte for byte.
