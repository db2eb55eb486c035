eco-1: buffers at the SRAM pins near their Liberty limits
=========================================================

``make eco`` on route-3's final database. Each round extracts the routed
design in a session of its own (the technology LEF's via resistance, the
platform's rules scaled by 1.12 for slow and 0.88 for fast), lists every
SRAM pin within 3% of its Liberty capacitance or slew limit at slow, gives
it a buffer beside the pin, legalizes the new cells alone, routes the
touched nets again and fills. Rounds repeat until one finds nothing.

Round 1 listed the thirteen pins that sign-off had failed on route-3
(eleven SRAM outputs over 64 fF, two SRAM inputs over 0.595 ns of slew),
placed 13 buffers within 29 um of their pins, and routed 26 nets; the
router went from 152 violations to none in four passes and no antenna
repair was needed.

Rerouting moved neighbouring wires, and sign-off on the result (run
signoff-2) found one new pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    u_bank2.u_code.u_mem/A_DOUT[1] 64.68 fF (at most 64)

Round 1 had judged it with ``report_check_types -violators``, which did not
list this pin although the same command asked for its net reports it 0.7 fF
over. Each SRAM net is now asked on its own, and pins within 3% of their
limit count too. Round 2 then buffered three outputs (bank 1's
A_DOUT[37] at 64.6 fF, bank 2's code A_DOUT[1] at 64.7 fF and bank 0's code
A_DOUT[10] at 63.4 fF) and two inputs at 0.582 and 0.586 ns.

Round 3 found no SRAM pin within 3% of a limit. Each round after the first
costs one extraction (about two minutes) and one pass of the router over the
whole design (about fifteen minutes on six threads).

================================= ========= =========
figure                            route-3   eco-1
================================= ========= =========
SRAM pins over a load limit       11        0
SRAM pins over a slew limit       2         0
buffers added                               18
standard-cell area (um2)          1,056,788 1,057,050
setup slack, func, slow (ns)      +0.274    +0.275
hold slack, fast (ns)             +0.033    +0.033
================================= ========= =========

Note that this layout is not exactly what ``make eco`` now gives from a
clean build. Round 1 ran with the first selection (pins that
``report_check_types -violators`` lists), and rounds 2 and 3 with the
per-net check and its 3% margin, started by hand from round 1's result on
disk as the Makefile's loop does. From a clean build the margin applies in
round 1 already, which may buffer a few more pins there. ``make eco`` has
not been run end to end.

Sign-off on the final layout
----------------------------

``signoff run signoff/vcb.toml --record`` on the final layout (output in
``build/signoff/final``). Every check passed except ``rtl``, whose row in
``signoff/pending`` gives the diagnosis. The run read the earlier pending
list, so its verdict line reads::

    SIGNOFF FAIL vcb (not signed off): 11 passed; failed: gatesim, equiv,
    structure, crossings, placement, macros, grid, routing, antenna, power,
    ir, drc, lvs, corners, parasitics, slack, clocks, electrical, record;
    open: rtl; not applicable: rebuilt, levels, faults

where every check listed as failed failed only on its pending row (``nothing
fails under the pending row``). Those rows are removed. The run took
75 minutes on eight threads, DRC most of it.

================== ========================================================
check              result
================== ========================================================
slack              func setup +0.275 ns at slow, hold +0.033 ns at fast;
                   shift hold +0.033 ns at fast
electrical         pass
clocks, sdc,       pass
constrained,
exceptions
equiv, gatesim     pass
rtl                fail: 1,593 of 7,695 registers unpaired (pending)
frozen             pass: ports, pins, outline, tree and logic as in route-3
                   but for buffers
placement, macros, pass
grid, routing,
antenna, power,
ir, DRC, LVS
coverage, mutants  pass
goals              pass: downlink word rate 1.0 (5,698 of 5,698)
power              81.1 mW in the bench workload, typical corner (estimate)
================== ========================================================

The worst paths of each mode and corner, the clock tables, the SRAM input
hold table and the congestion table are in ``runs/eco-1/``.
