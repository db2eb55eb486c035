eco2-2: ECO 2's layout, stopped in the ECO rounds
=================================================

``make eco2-layout NUM_CORES=8`` with the stage inputs of commit 71d988c
(the RTL patch with the write side's reset synchronizer on ``clk_ing``),
from an empty ``build/flow_eco2``, beside release 1.0's flow at low priority
and later CI and release 1.0's sign-off. It started at 21:25. Synthesis
ended at 21:28, the floorplan at 21:29, global placement at 21:43,
placement at 21:49, the clock-tree stage at 22:04, global routing at 22:19,
detailed routing at 23:08 and finishing at 23:16. The ECO rounds on the
routed design then ran three rounds, and the stage stopped at 00:35 with
``ECO: violations remain after three rounds``, so make wrote no final
layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - placement (ideal clocks)
     - -0.10
     - -0.14
     -
   * - clock tree (before repair)
     - -0.50
     - -1.69
     - SRAM data registers, repaired at global routing
   * - global routing, after repair (flow's parasitics)
     - -0.00
     - -0.00
     - overflow 0, 177 endpoints repaired
   * - detailed routing
     -
     -
     - 0 violations

The clock tree put the ``clk_core`` register mean at 2.344 ns (plan 2.4),
``clk_cfg`` at 2.251, ``clk_ing`` at 2.280 and ``clk_dl`` at 2.266 ns, and
its SRAM rounds ended 0.068 ns from the SRAM clock target. The reset trees
took 348 buffers (the core reset 1,949 loads in four levels). The chains
hold 8,015 scan flops in the chain definition.

The ECO rounds
--------------

Each round buffers SRAM-net pins within 3% of a Liberty limit at slow::

    round 1: 11 pins near their capacitance limit, 4 near their slew limit, 15 buffers, 30 nets routed again
    round 2:  2 pins near their capacitance limit, 2 near their slew limit,  4 buffers,  8 nets routed again
    round 3:  0 pins near their capacitance limit, 1 near their slew limit,  1 buffer,   2 nets routed again
      slew         _091992_/A                                 2.6625 (limit 2.5074)

A fourth round, run by hand on this build to see whether one more would
settle it, found the buffer that round 3 had put beside that load::

      slew         eco_slew_1330200/A                         2.6622 (limit 2.5074)

The net is ``_013023_``. Its driver is an ``sg13g2_a22oi_1`` at (1213,
535) um with five loads between (1034, 512) and (1401, 735) um, so the whole
net is slow. The round gives a load pin near its slew limit a buffer of its
own beside it, and that buffer's input sits on the same slow net, so rounds
cannot converge. The cause is the weak driver of a long net, which the
flow's repair at global routing left within its slew limit on estimated
parasitics and the extracted wires pushed over. The fix is to buffer or
size the driver of such a net (a scripted round on the routed layout, as
ECO 1's ``eco1_round`` is), which was not written in this run.

A sign-off try on a hand-written layout
---------------------------------------

The ECO stage has no stamp, so ``signoff run signoff/vcb_eco2.toml`` and
the own checks of ``make signoff-eco2`` have not run on a layout that make
built. To see the other checks, a final layout was written by hand from the
fourth round's output (``do-6_report`` and ``do-gds``, 57% utilization),
and ``signoff run signoff/vcb_eco2.toml -j 9 --out
build/signoff/vcb_eco2_try`` was run on it from 00:55. Slack, equivalence,
crossings, structure, frozen, clocks, gatesim, power, IR, routing, antenna,
LVS, mutants and coverage passed. Two checks failed::

    FAIL  electrical   17 of 19 items passed, 224 s
            fail slew/func/slow_1p08V_125C: 11 pins over; worst eco_slew_030207/A 2.747 ns (at most 2.507), ANTENNA_5/A 2.747 ns (at most 2.507)
    FAIL  rtl          4 of 6 items passed, 1353 s
            fail registers: 871 of 7979 registers' next states differ from the RTL: u_port0.u_core_ready_sync.meta, ...
            note: 5 registers of the RTL have no partner: u_port3.u_fifo.u_wr_rst.stage[1], u_port1.u_fifo.u_wr_rst.stage[1], ...

The eleven pins sit on two nets, each driven by an ``sg13g2_a22oi_1``
(``_087981_`` at 2.746 ns and ``_088314_`` at 2.510 ns). The ``rtl``
failure is the patch's: the four port FIFOs' write-side synchronizers, now
on the shared ``clk_ing`` with the same inputs, are identical, synthesis
kept one of the four, and the other ports' write sides then differ from the
RTL's. Commit d38c5b9 gives the four write sides one synchronizer in
``vcb``, as their read sides already have, and gives the output FIFO's write
side its own in ``dl_out``. That patch was simulated (all seventeen bench
runs and the four-state simulation pass) and synthesized (one
``u_rst_port_ing`` and one ``u_dlout.u_wr_rst``), but not laid out.
