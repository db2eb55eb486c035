rebuild-2: release 1.0 again from an empty build
================================================

``make eco`` at commit d83e763, whose stage hashes are those of run
release-1 (commit c7f3a21), in a fresh clone whose ``build/`` linked to an
empty folder, on eight threads at low priority beside other work. Synthesis
took 2 minutes, placement 20, the clock-tree stage 13, global routing 11,
detailed routing 64, finishing 6 and the release's ECO 25. The stage ran
from 12:12 to 14:33.

Every stage stamp equals release-1's, and so do the results: the final
database, its DEF, its netlist, its SDC and the scan chain definition are
byte for byte those of run release-1. The GDS differs in 2,736 bytes, of
which the first 30 lie in the date fields of the library and structure
headers; it was not compared shape by shape.

::

    same eco/6_final.v
    same eco/6_final.def
    same eco/6_final.odb
    DIFF eco/6_final.gds
    same base/scan_chains.txt
    same eco/6_final.sdc

Sign-off of the release level
-----------------------------

``make signoff-release`` at commit 1865018 in the same checkout (the
release's stages up to date, so nothing was rebuilt) ran ``signoff run
signoff/vcb.toml`` without ``--record``, so that its ``record`` check
compared the figures with run release-1's in ``runs/signoff.csv``, and every
own script of the release layout beside it. It started at 15:07, the
signoff run wrote its report at 16:30, and make ended with exit status 0 by
16:39::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal release-1's (setup +0.243 ns, hold +0.022 ns in shift at
fast, 5,214 excepted endpoints, 82.705 mW). ``lock`` was not applicable
because the clone lay outside the project's folder, where the locked copy
is not found; it passes in the project's checkout. Every own script passed:
the clock schedule, SRAM hold, reset timing, hold-buffer share, current
density, TopMetal2, utilization, clock-pin slew in both modes, the scan
shift through all eight chains (7,959 flops), the four-state simulations of
the RTL and the final netlist, and the views with their comparison against
flat timing.
