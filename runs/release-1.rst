release-1: port buffers beside their pins, from an empty build
==============================================================

``make signoff`` as one command at commit c7f3a21, in a fresh clone whose
``build/`` linked to an empty folder, on eight threads. Synthesis took 2
minutes, placement 16, the clock-tree stage 10, global routing 10,
detailed routing 53 (two passes, the second after one antenna repair),
finishing 6 and the ECO 22 (two rounds). The ``signoff`` command then ran
79 minutes beside the views and the own checks, and ``make signoff`` ended
with exit status 0 after 3 h 18 min.

What changed since rebuild-1
----------------------------

One flow step. After global placement, ``flow/port_buffers.tcl`` moves each
buffer that is a data port's only load or driver to the point of the core
nearest its pin, before resizing and detailed placement. It moved 517
buffers, the farthest by 735 um. In rebuild-1 the placer had pulled port
1's input buffers 480 to 600 um from their pins, and the timing models of
those inputs missed flat timing by up to 34 ps. Global placement itself is
rebuild-1's, since the step runs after it. After detailed placement no port
buffer stood more than 60 um from its pin, where 243 had stood more than
100 um away. Resizing added the same 78 buffers as in rebuild-1, so the
long nets that now lie behind the port buffers needed no repair.

Stages
------

Global route (judged before detailed routing)::

    Total          1805123        603791           33.45%             0 /  0 /  0
    globalroute__timing__setup__ws -0.1207   (one endpoint, u_bank1.mem_din_q[71])
    globalroute__timing__hold__ws   0.0503

The one endpoint below zero is rebuild-1's (the bank write data after the
encoder), 45 ps worse. Detailed routing converged with no violation, found
one antenna net, repaired it and routed again to zero. The flow's final
report read setup +0.515 ns and hold +0.049 ns, with six SRAM data outputs
just over their capacitance limit. ``make eco`` buffered 15 SRAM pins near
their capacitance limit and one near its slew limit in round 1 (16 buffers,
32 nets routed again), and round 2 found nothing.

============================================= ============ ============
figure                                        rebuild-1    release-1
============================================= ============ ============
port buffers more than 100 um from their pin  243          0
timing models against flat timing, largest    33.7 ps      1.5 ps
standard cells / area (um2)                   62,986 /     63,006 /
                                              1,056,230    1,057,625
utilization, cells and macros                 56.74%       56.78%
global-route overflow                         0            0
setup, func, slow (sign-off)                  +0.320 ns    +0.243 ns
hold, func, fast (sign-off)                   +0.058 ns    +0.052 ns
hold, shift, fast (sign-off)                  +0.035 ns    +0.022 ns
clk_core register spread, slow / fast         0.399 /      0.352 /
                                              0.195 ns     0.177 ns
clk_cfg mean against clk_core mean, slow      -0.227 ns    -0.263 ns
SRAM clock pins against plan, slow            -99..+105 ps -45..+73 ps
SRAM clock pins against plan, fast            -62..+15 ps  -57..+4 ps
worst clock-network pin slew, slow / fast     0.198 /      0.179 /
                                              0.144 ns     0.128 ns
core reset recovery, slow (own report)        +5.00 ns     +4.94 ns
SRAM input hold, slow / fast (own report)     +0.181 /     +0.261 /
                                              +0.083 ns    +0.118 ns
hold buffers, share of cell area              0.17%        0.15%
ECO buffers at SRAM pins                      14           16
============================================= ============ ============

Clock figures in the table are the hand-off views' (``make views``, one
corner a session). The own clock schedule, on the flow's extraction, reads
a clk_core spread of 0.349 ns and clk_cfg 0.241 ns under the clk_core mean
at slow.

Setup lost 77 ps at the same endpoint as in rebuild-1 and shift hold lost
13 ps at the same endpoint (the downlink FIFO's read-pointer synchronizer,
``u_dlout.u_fifo.u_rd_gray_sync.meta[4]``, which in shift mode is timed
between two branches of the one tester clock). Both still pass. The clk_cfg
mean moved another 36 ps under the clk_core mean and stays inside the
0.3 ns limit.

Recovery and removal per reset
------------------------------

``make reset-timing`` on the final layout with the last ECO round's
extraction (worst per reset net, ns):

================================== ===== ========= ========= ========= =========
reset (synchronizer output)        pins  rec slow  rem slow  rec fast  rem fast
================================== ===== ========= ========= ========= =========
u_rst_core                         1,928 +4.943    +1.591    +6.810    +0.608
u_rst_port                         148   +5.491    +1.730    +7.074    +0.622
u_rst_ing (FIFO write sides)       88    +6.904    +1.861    +8.625    +0.657
u_rst_ing (second net)             10    +3.034    +1.942    +6.376    +0.611
u_dlout.u_rd_rst                   57    +17.833   +1.136    +18.757   +0.428
u_rst_cfg                          43    +14.794   +0.992    +15.610   +0.362
u_dlout.u_fifo.u_wr_rst            24    +5.319    +1.398    +7.056    +0.460
u_port0..3.u_fifo.u_wr_rst         20    +7.000    +1.076    +8.725    +0.386
u_rst_dl                           4     +6.005    +1.256    +7.358    +0.421
================================== ===== ========= ========= ========= =========

The worst recovery, +3.03 ns at slow, is a net of ten pins from the
``clk_ing`` reset synchronizer. In shift mode the reset ports reach the pins
through the test-mode bypass and only recovery is timed: +14.23 ns at slow
at the least.

Sign-off
--------

``signoff run signoff/vcb.toml --record`` read the committed pending list
(empty) and ended::

    PASS  slack        39 of 39 items passed, 396 s
    PASS  lvs          12 of 12 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 4745 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vcb: 30 passed; not applicable: rebuilt, levels, faults, record

================== ========================================================
check              result
================== ========================================================
slack              setup +0.243 ns (func, slow, ``u_bank1.mem_din_q[71]``);
                   hold +0.052 ns (func, fast) and +0.022 ns (shift, fast,
                   ``u_dlout.u_fifo.u_rd_gray_sync.meta[4]``)
rtl                pass, 7 of 7 items (302 of 25,976 compare points rest on
                   20,000 random cycles, a note of the check)
equiv, gatesim     pass
electrical, clocks pass (clock-path transition 0.25 ns in both modes)
crossings, sdc,    pass
constrained,
exceptions
frozen             pass: ports, pins, outline, tree and logic as in the
                   routed design but for the ECO's buffers
placement, macros, pass
grid, routing,
antenna
ir                 pass: ``VDD`` 1.53 mV (0.13%), ``VSS`` 1.22 mV (0.10%)
power              82.7 mW in the bench workload, typical corner (estimate)
DRC, LVS           pass (862 rules of the kit's decks, 79 and 29 minutes)
coverage, mutants  pass (survivors as the command notes them: ``rid`` never
                   reset, ``issue_done`` never set, ``deq_fire`` without its
                   count check)
goals              pass: downlink word rate 1.0, die area 3,525,042.8 um2
================== ========================================================

Release run
-----------

``signoff run signoff/vcb.toml --release`` ran first beside the
``--record`` run, on the same final layout, and compared its figures with
rebuild-1's ``runs/signoff.csv``. Every check passed but ``record``::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 5214, recorded as 5236 (within 0.02)
    SIGNOFF FAIL vcb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The count of endpoints under timing exceptions fell by 22 with the new
layout, and the record holds that count to within 2%. That is the order the
release bars expect: ``--record`` first, then ``--release`` against the
figures it wrote. Once the ``--record`` run had written ``runs/signoff.csv``, ``signoff run
signoff/vcb.toml --release`` ran again in the same checkout (commit c7f3a21
with that file) on eight threads, in 27 minutes, and ended::

    PASS  slack        39 of 39 items passed, 288 s
    PASS  lvs          12 of 12 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vcb: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 is declared on this verdict.

In the release run DRC notes that the kit's extra rules were not run, as
the command leaves them out of a release over 10,000 cells; the
``--record`` run ran them.

Own checks
----------

Every own script in ``make signoff`` passed: the views (LEF read back
against the GDS, the skew schedule with all 12 SRAM clock pins within
150 ps of plan, and the timing models against flat timing, 1,026 arcs a
mode and corner, largest difference 1.5 ps at slow and 0.9 ps at fast), the
clock schedule, SRAM input hold, reset timing, hold-buffer share (0.15%),
current density (worst ratio 0.245, ``VDD`` Metal1, estimate on vectorless
activity), TopMetal2 empty, utilization, clock-network pin slew (worst
0.179 ns at slow against 0.25, func and shift), the scan shift simulation
(8 chains, 7,959 flops, each at its defined position) and the four-state
simulation of the RTL and of the final netlist.

The worst paths of each mode and corner, the clock tables, the SRAM input
hold table, recovery and removal per reset, the views' skew schedule and
model comparison, and the congestion table are in ``runs/release-1/``.

After the run, in the same checkout, ``make views-selftest``, ``make
checks-selftest`` and ``make scan-shift-selftest`` passed on this layout:
every views check, every own check of ``make checks`` and the scan shift
simulation failed on each of its bad inputs.
