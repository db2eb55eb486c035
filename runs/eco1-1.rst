eco1-1: ECO 1, the error log, on release 1.0's final database
=============================================================

``make eco1`` with the ECO scripts of commit 67fb718, in a checkout whose
``build/`` held run release-1's stages (their hashes are unchanged, and run
rebuild-2 rebuilt them from an empty folder byte for byte), on four
threads. Synthesis of the patched RTL took 2 minutes. The stage itself ran
80 minutes: the patch 1, placement 1, clock 1, scan 1, repair 5, routing
38 (global and detailed), antennas and fill 25, the final report 7 and the
GDS and change list 1.

The patch
---------

Against release 1.0's synthesized netlist the resynthesized one has 183 new
endpoints (61 flops and their bits), 15 changed ones (bits 31, 30 and 10 to
0 of ``s_axi_rdata`` and the SLVERR bits of ``s_axi_rresp`` and
``s_axi_bresp``) and none gone. The scrubber's ``bank`` register comes out
of synthesis as ``scrub_bank`` and is matched to the release register by
function. Of the 1,053 gates in the new cones, 133 compute a function that
a release net already carries, so those nets were taken, and 896 gates
were copied::

    ECO 1: 183 new endpoints, 15 changed, 0 gone
    ECO 1: 61 new flops
    ECO 1: 133 of 1053 new gates match a release net in function
    ECO 1: 137 pins reconnected, 896 gates copied, 48 tie cells, 196 release nets taken as they are
    ECO 1: 517 cells swept
    ECO 1: 1031 new cells placed, none of 62499 release cells moved; legalization moved them 5.3 um on average, 76.4 at most
    ECO 1: SRAM clock pins moved by at most 0.000 ns from their release latency

Every new flop went to an existing leaf of ``clk_core`` that had fewer than
eight sinks, within 240 um and 0.075 ns of slew at placement; no leaf buffer
was added. The new flops joined six of the eight chains between two
``clk_core`` flops (chain 2 took 27, chain 4 16, chains 0 and 1 seven
each, chain 3 three and chain 5 one), and the chain definition was written
again.

Repair and routing
------------------

Repair in functional mode added 28 buffers on the new logic and shift mode
needed none. Global routing of the 1,980 touched nets had no overflow::

    ECO 1: 1980 nets routed again, 921 of them had wires; 0 overflowing global-route cells
    ECO 1: at global route, setup 0.243 ns (slow) 2.548 (fast), hold 0.216 (slow) 0.048 (fast)

Detailed routing ended with no violation. One round of antenna repair put
26 diodes on 12 nets, and routing again ended clean. An earlier attempt
repaired antennas in the routing session and crashed in the global
router's antenna repair (signal 11 in ``grt::GlobalRouter::addDirtyNet``),
because that session's router knew only the touched nets, so antennas and
fill now run in a session of their own (``flow/eco1/finish.tcl``). The
flow's final report read setup +0.142 ns and hold +0.023 ns.

Frozen figures::

    cells added                          1085
      flop                                 61
      cone                                896
      tie                                  48
      fanout                               26
      repair_func                          28
      antenna                              26
    cells removed                         517
    release cells moved                     0
    release cells resized                   0
    nets routed again                    1980

Sign-off
--------

``make signoff-eco1`` at commit 67fb718 in the same checkout ran ``signoff
run signoff/vcb_eco1.toml`` beside the own checks of the ECO layout, and a
``--record`` run of the same configuration ran beside it with its own
output folder. The first checks of the plain run::

    PASS  frozen       7 of 7 items passed, 589 s
          note: placement: frozen.except allows 517 changes
          note: clock_tree: frozen.except allows 61 changes
    PASS  electrical   19 of 19 items passed, 416 s
    FAIL  slack        38 of 39 items passed, 446 s
          fail setup/func/slow_1p08V_125C: -0.35902 ns (at least 0), u_rst_core.stage[1]$_DFF_PN0_/Q to
          u_port1.u_core_gate.u_cell/GATE; 1 of 16531 endpoints miss, by 0.359 ns in all

The failing path is a release path. Timed on release-1's layout it has
+0.616 ns. Side by side, every stage but one is the same; the core reset
tree's root net, driven by the nand2_1 ``_101450_``, carries seven more
loads::

    release-1   1  0.020  0.248  0.324  3.637 ^ _101450_/Y (sg13g2_nand2_1)
    eco1-1      8  0.145  0.923  0.954  4.268 ^ _101450_/Y (sg13g2_nand2_1)

The reset pins of seven new flops of the frame reader (asynchronous reset,
as the RTL has it) were joined to the net that the resynthesized netlist
names, which in the layout is the root of the reset tree; the tree's
leaves near them had no room under the fanout limit of eight, and the
repair step leaves release nets alone. The root's delay rose by 0.63 ns and
its slew by 0.68 ns, so every reset-tree path arrives about 0.97 ns later,
and the clock-gate enable of port 1, which the reset gates, misses. The fix
is to give new loads on a release net a buffer of their own wherever the
net's driver is weak or its paths are short of slack, or to hang them on a
new leaf of the tree.

The rest of that run passed as far as it went: ``power``, ``macros``,
``routing``, ``ir``, ``rtl``, ``gatesim`` (24 runs on the resynthesized and
the final netlist), ``lvs`` and ``mutants``. It was stopped in ``equiv`` and
``drc`` once the round below had made a new layout, and the ``--record``
run beside it was stopped too.

The round
---------

``flow/eco1_round.tcl``, a make stage of its own after the ECO stage
(``eco1_round``), reads the ECO's filled database with extracted parasitics
and gives every release net that gained new loads and has less than 0.1 ns
of setup slack a buffer for those loads. Its first run also picked a clock
leaf with one new flop on it (slack 0.091 ns through the leaf); it was
stopped, and clock nets and clock pins are now left out, since the clock
step chose those leaves. The second run, at commit 9de2fed::

    ECO 1 round: _025075_                                  7 new loads, setup slack -0.359 ns
    ECO 1 round: reset_tree_278_net                        4 new loads, setup slack -0.359 ns
    ECO 1 round: u_regs.counter\[225\]                     1 new loads, setup slack 0.091 ns
    ECO 1 round: 3 release nets under 0.10 ns with new loads
    ECO 1 round: 3 buffers, 6 nets routed again

Detailed routing went from 76 violations to none in three passes, and the
flow's final report read setup +0.390 ns (+0.142 before the round) and hold
+0.024 ns. The frozen figures are now 1,088 cells added and 517 removed.

Sign-off of that layout, at commit 9de2fed, passed every check it reached
(``frozen``, ``electrical``, ``crossings``, ``bench``, ``coverage``,
``power``, ``macros``, ``routing``, ``ir`` and the constraint checks) and
left the path open by less::

    OPEN  slack        38 of 39 items passed, 596 s
          fail setup/func/slow_1p08V_125C: -0.10754 ns (at least 0), u_rst_core.stage[1]$_DFF_PN0_/Q to u_port1.u_core_gate.u_cell/GATE

The buffer had been placed among the new loads, so the root driver now
drove the long wire to it (96.7 fF, 0.740 ns, against 20 fF and 0.324 ns in
release-1). From commit 736c3fe the round places its buffer beside the
release driver. That run was cut short when the disk filled up, which also
stopped the scan shift simulation of the ECO layout with ``no space left on
device``; build copies were removed and the round ran again.

Second round (commit 736c3fe)
-----------------------------

The same three nets got their buffers, now beside their drivers. Detailed
routing ended with no violation, and the flow's final report read setup
+0.515 ns and hold +0.024 ns. ``signoff run signoff/vcb_eco1.toml --only
slack,corners,parasitics,electrical,frozen,goals,placement,routing,antenna,clocks,grid,ir``
on it::

    PASS  frozen       7 of 7 items passed, 273 s
    PASS  electrical   19 of 19 items passed, 338 s
    FAIL  slack        39 of 40 items passed, 340 s
          fail pending/*: nothing fails under the pending row vcb_eco1:slack: remove the row

The rest of that run passed too: ``routing``, ``ir`` (0.13%), and seven of
the eight goals, among them the frozen figures (1,062 cells added without
the antenna diodes, 517 removed, none moved or resized, 3,125 nets
rerouted against the goal of 6,500). The eighth, ``dl_word_rate``, had no
bench figures in a run without ``bench``, and ended as an error there;
``bench`` passed on this layout's level in a third ``--only`` run. Nothing
misses any more: the reset path to port 1's clock gate has +0.498
ns (release-1: +0.616), and the only item that failed is the pending row
that no longer had a miss under it, which this commit removes. The worst
slacks of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - eco1-1, second round
   * - setup, func, slow
     - +0.243 ns (``u_bank1.mem_din_q[71]``)
     - +0.197 ns (the same endpoint, from ``u_reader.bank_req[1]``)
   * - hold, func, fast
     - +0.052 ns
     - +0.030 ns (``u_reader.flight_bank[1]``, scan input)
   * - hold, shift, fast
     - +0.022 ns (``u_dlout.u_fifo.u_rd_gray_sync.meta[4]``)
     - +0.019 ns (the same endpoint)
   * - cells added / removed / moved / resized
     - 16 / 0 / 0 / 0
     - 1,088 / 517 / 0 / 0 (ECO's count)

The release paths through ``u_reader.bank_req`` lost 46 ps because the
request register now also feeds the reader's queue. ``gatesim`` (24 runs
on the resynthesized and the final netlist) and ``rtl`` passed on this
layout in a second ``--only`` run, whose ``equiv`` ended undecided::

    ERROR equiv        5 of 6 items passed, 1359 s
          error registers: 28 of 8020 registers' next states are undecided: u_bank0.mem_din_q[72], u_bank0.rdata[0], ...

The 28 registers are bank decoder and encoder outputs whose logic the ECO
did not touch. The layout keeps release 1.0's gates for them, and the
resynthesized netlist, which ``equiv`` compares against, grouped their XOR
trees differently. The ECO's patch step proved every endpoint outside the
15 changed ones equal to the release netlist (159 of them by BDDs), and
sign-off's ``rtl`` check of the final netlist against the patched RTL
passes, but ``equiv`` itself is open in ``signoff/pending``. ``power``
passed on this layout in the third run. ``lvs`` passed on this layout in the third run; its ``drc`` had not
finished at the last commit. Every own script passed on the final layout,
run one by one in the same checkout at commit 736c3fe: the scan shift
simulation through all eight chains (8,020 flops, the 61 new ones in
chains 0 to 5), the checks (hold-buffer share, current density, TopMetal2,
utilization, clock-pin slew in both modes), reset timing, the clock
schedule (every SRAM clock pin within 150 ps of plan), SRAM hold, the
four-state simulations of the patched RTL and of the final netlist, the
queue proof, the hand-off views with their comparison against flat timing,
and ``make lef-pins`` (536 pins equal to release 1.0's). A whole sign-off
run of the final layout, ``--record`` and ``--release`` have not run; they
stand in ``signoff/pending``.

Whole sign-off run of the final layout (commit 2989c43)
-------------------------------------------------------

``signoff run signoff/vcb_eco1.toml --record -j 4`` at commit 2989c43, in
the checkout that holds the final layout of commit 736c3fe (the ECO stages'
hashes are unchanged between the two commits), took 110 minutes and ended::

    OPEN  equiv        5 of 6 items passed, 2930 s
    PASS  drc          3 of 3 items passed, 6597 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vcb_eco1 (not signed off): 28 passed; open: equiv; not applicable: lock, rebuilt, levels, faults, record

Every other check passed: design, size, structure, placement, crossings,
grid, antenna, frozen, parasitics, electrical, slack, corners, bench,
power, routing, constrained, exceptions, clocks, sdc, lvs, rtl, ir,
coverage, macros, gatesim and mutants. ``lock`` had nothing to compare in
that checkout, which lies outside the project's folder; ``signoff lock``
and the lock check of ``make signoff`` compare it. ``equiv`` is open under
its ``tool:`` row (the same 28 registers, also at ``patience`` = 16, whose
run took 19 minutes); ``make eco1-equiv-open`` proves those 28 (28 of 28,
40 s). An ``--only drc`` run before it passed as well (81 minutes), with
the notes that the SRAMs are black boxes and that density was not checked.
The figures of this run are those of the second round above: setup +0.197
ns, hold +0.030 ns func and +0.019 ns shift at fast, 1,062 cells added, 517
removed, none moved or resized, 3,125 nets rerouted, IR drop 0.13%, power
83.2 mW, no DRC violation. Its 17 recorded figures are the ``vcb_eco1``
rows of ``runs/signoff.csv``. ``--release`` runs every check and bars any
open item, so it cannot pass while ``equiv`` is open; it was not run.

