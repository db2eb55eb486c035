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

ECO_ROUND3

Sign-off on the final layout
----------------------------

SIGNOFF_FINAL
