eco2-1: ECO 2's first layout, stopped in detailed routing
=========================================================

``make eco2-layout NUM_CORES=8`` at the first form of ECO 2's RTL patch
(uncommitted), from an empty ``build/flow_eco2``, beside release 1.0's flow
at low priority. It started at 20:20 and was stopped at 21:24 in detailed
routing, because the bench had found a fault in the patch.

The fault
---------

The port FIFO's write side took the core reset through its reset
synchronizer on ``gclk_ing``, the port's gated clock. That gate runs only
while ``ingN_valid`` is high or ``ingN_ready`` is low, so at an idle port the
synchronizer saw no edge, the write side missed the core reset and
``ingN_ready`` stayed high through the reset and the sweep. Three existing
runs failed on it::

    BENCH FAIL reset_ing at 195145.944 ns: ing0_ready high at clk_ing edge 4 of a core reset
    BENCH FAIL log_reset at 412076.781 ns: ing0_ready high at clk_ing edge 4 of a core reset
    BENCH FAIL ecc at 553564.702 ns: ing0_ready high at clk_ing edge 4 of a core reset

With those checks off, a packet came out of the stale FIFO after the
sweep (``PORT_PACKETS`` read 1 where 0 was expected). The fix gives the
FIFO a second write clock, ``wr_reset_clk``, the free-running form of
``wr_clk``, for the write side's reset synchronizer alone. Release 1.1's
asynchronous clear had needed no edge, so the fault came with the repair.

What the run showed
-------------------

Up to global routing the layout matched release 1.0's flow: no global
routing overflow, and setup after global routing's repair at +0.001 ns with
the flow's parasitics (177 endpoints at -0.861 ns before it, the SRAM data
registers ``mem_din_q`` and a port's core clock gate). Placement had
-0.23 ns on an ingress input path through a weak input buffer, which the
later repair removed.

.. list-table::
   :header-rows: 1

   * - Stage
     - eco2-1
   * - placement, setup (ideal clocks)
     - -0.23 ns
   * - global routing, setup after repair
     - +0.001 ns
   * - global routing overflow
     - 0
   * - detailed routing
     - stopped
