=======================
vcb integration notes
=======================

``vcb`` is a hard block of the payload data handler, delivered flat as one
level with its GDS, abstract, timing models, netlists, parasitics,
constraints and skew schedule. These notes give what the chip must provide
around it and what it may rely on. Ports, handshakes and registers are
specified in the interface specification.

Figures that come from a layout run are collected in `Figures of the
release run`_ at the end, each with the run that made it. Everything else
here is the plan and holds for every run.

Revisions 1.1 and 1.2
=====================

Revision 1.1 is release 1.0 with the error log of ECO 1. Software sees two
new read-only registers, ``ECC_UNCORRECTABLE_ADDR`` at 0x194 and
``ECC_CORRECTED_ADDR`` at 0x198, which answer OKAY where release 1.0
answered SLVERR, and ``VERSION`` reads 0x5643_0101. Revision 1.2 adds ECO
2's repairs of the downlink after a downlink reset, the flush at the cell
limit, the AXI handshakes and the reset crossings, and ``VERSION`` still
reads 0x5643_0101. For the chip, two things change at the ports. The AXI
slave takes no new request while a response waits, and ``ingN_ready`` and
``dl_valid`` fall two or three edges of their own clock after
``rst_core_n`` is asserted (see `Resets`_). The pin list, layers, shapes and edges,
the outline, the port budgets and the constraints are release 1.0's.
Revision 1.2 is laid out anew from the patched RTL, so its scan chains,
timing models, netlists and parasitics are those of its own layout (``make
eco2-own-views`` writes them to ``build/views_eco2``). Its flow places
every pin at release 1.0's position, and ``make lef-pins`` finds the
abstract's 536 pins equal to release 1.0's (runs eco2-4 and eco2-5), so its abstract
replaces release 1.0's or 1.1's in the chip.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 11 20 27 30

   * - Pin
     - Frequency
     - Source
     - Relation
     - Block latency (plan, slow corner)
   * - ``clk_core``
     - 120 MHz
     - Chip clock divider
     - Main clock
     - Register mean 2.4 ns, at most 3.0 ns. SRAM clock pins 1.1 ns before
       the register mean.
   * - ``clk_cfg``
     - 60 MHz
     - Same divider
     - Synchronous to ``clk_core``, rising edges aligned with every second
       ``clk_core`` edge
     - Register mean within 0.3 ns of the ``clk_core`` mean, at most 2.7 ns
   * - ``clk_ing``
     - 100 MHz
     - Instrument link front ends
     - Asynchronous to the others
     - At most 2.7 ns
   * - ``clk_dl``
     - 50 MHz
     - Downlink modulator
     - Asynchronous to the others
     - At most 2.7 ns

Each clock pin of the block sees the mean latency of its registers, and
every port budget below counts from that mean arrival. The chip's clock tree
should therefore balance each pin as a sink with the register mean as its
insertion delay, not as a leaf. The measured means are in `Figures of the
release run`_ and, for each run, in the skew schedule view.

The twelve SRAM clock pins (``A_CLK`` of the eight single-port macros,
``A_CLK`` and ``B_CLK`` of the two two-port macros) are clocked early on
purpose, 1.1 ns before the ``clk_core`` register mean at the slow corner and
0.46 ns at the fast corner. The early clock meets the SRAM input hold and
gives the read paths the same time. It is internal to the block and needs
nothing from the chip, but the chip should not read the early pins as skew
to be balanced.

``clk_core`` and ``clk_cfg`` are timed against each other inside the block as
ordinary synchronous paths, with both edges coinciding at the pins. The
``clk_cfg`` pin must receive the divided clock itself, not a clock enable,
and the chip's skew between the two pins counts against those paths, so the
chip must time them with the block's timing model or flat.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Signal
     - Functional (``func``)
     - Scan shift (``shift``)
     - Note
   * - Clock pins
     - As above
     - One 25 MHz tester clock on all four
     -
   * - ``scan_en``
     - 0
     - 1
     - Opens every clock gate and selects the scan path
   * - ``test_mode``
     - 0
     - 1
     - Makes the reset pins drive their domains directly, without the
       synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Unused, timed at 2.0 ns against ``clk_core``
     - 8.0 ns in and out of the tester clock
     -

The block has full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by location. Lockup latches sit inside the block
wherever a chain passes between clock trees, so the chip may connect the
chains to its test controller directly. In shift mode the four trees differ
in insertion delay, and the lockup latches also absorb the chip's skew
between the four pins as long as it stays well below half a tester period.
Each chain's order can be read from the hand-off netlist.

Resets
======

Each of the four resets is active low, asserted asynchronously and released
through a synchronizer inside the block, so the chip may assert and release
it at any time. Each must be held for at least 100 ns while all four clocks
run. The interface specification (section Resets at the ports) gives the
state of every port during reset and the recovery after it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Pin
     - Minimum
     - Clears
     - The chip must
   * - ``rst_core_n``
     - 100 ns
     - Core units, both pass-through slices, the port FIFOs and the output
       FIFO, counters and status. Every buffered packet is lost, and a sweep
       of 512 core cycles (4.27 us) follows. The configuration registers
       are kept. ``ingN_ready`` falls at the second or third rising
       ``clk_ing`` edge after the assertion and ``dl_valid`` at the second or
       third rising ``clk_dl`` edge.
     - Reset the compression engine and the mass-memory controller with it
       (see `Pass-through bus`_)
   * - ``rst_ing_n``
     - 100 ns
     - The four parsers and port FIFOs
     - Reset the instrument front ends with it, so that the first halfword
       of each port after the release is a header
   * - ``rst_dl_n``
     - 100 ns
     - Output FIFO and output registers. The frame being sent and the one
       behind it are lost.
     - Nothing more. The ground sees a gap in the channel's frame count.
   * - ``rst_cfg_n``
     - 100 ns
     - AXI slave, registers, counters and the interrupt
     - Reset the AXI master with it or keep it idle, because a transaction
       in progress is abandoned without a response

Ports and budgets
=================

Every budget counts from the mean clock arrival at the block's registers,
with an ``sg13g2_buf_4`` driving each input, clocks included, and 10 fF on
each output. Every output comes straight from a flop. Inside the block an
input has the period less its input delay and the setup uncertainty, and an
output the period less its output delay and the uncertainty. The chip must
bring each input within the input delay after the clock edge, hold it to at
least that edge, and accept each output within the output delay.

.. list-table::
   :header-rows: 1
   :widths: 9 20 15 12 22 22

   * - Edge
     - Ports
     - Pin range (um), layer
     - Clock
     - Inside the block
     - The chip must meet
   * - North
     - ``ing0_*``, ``ing1_*``, ``clk_ing``, ``rst_ing_n``
     - x 814.56 to 953.44, Metal2
     - clk_ing
     - 10.0 - 4.5 - 0.3 = 5.2 ns in and out
     - 4.5 ns in and out, hold 0 ns
   * - North
     - ``ing2_*``, ``ing3_*``
     - x 1,413.39 to 1,552.00, Metal2
     - clk_ing
     - 5.2 ns in and out
     - 4.5 ns in and out, hold 0 ns
   * - South
     - ``dl_*``, ``clk_dl``, ``rst_dl_n``
     - x 814.56 to 1,552.00, Metal2
     - clk_dl
     - 20.0 - 8.0 - 0.6 = 11.4 ns in and out
     - 8.0 ns in and out, hold 0 ns
   * - South
     - ``s_axi_*``, ``irq``, ``clk_cfg``, ``rst_cfg_n``
     - x 814.56 to 1,552.00, Metal2
     - clk_cfg
     - 16.667 - 7.5 - 0.5 = 8.67 ns in and out
     - 7.5 ns in and out, hold 0 ns
   * - South
     - ``clk_core``
     - x 1,178.44 to 1,188.44, Metal2
     - clk_core
     -
     -
   * - South
     - ``rst_core_n``, ``scan_*``, ``test_mode``
     - x 814.56 to 1,552.00, Metal2
     - clk_core
     - See `Modes`_
     - ``scan_en`` and ``test_mode`` held still within a mode
   * - West
     - ``cmp_*``
     - y 594.66 to 894.66, Metal3
     - clk_core
     - 8.333 - 4.2 - 0.25 = 3.9 ns in, 8.333 - 4.6 - 0.25 = 3.5 ns out
       (``cmp_ready``)
     - 4.2 ns in, 4.6 ns out, hold 0 ns
   * - East
     - ``mmc_*``
     - y 594.66 to 894.66, Metal3
     - clk_core
     - 3.5 ns out, 3.9 ns in (``mmc_ready``)
     - 4.6 ns out, 4.2 ns in, hold 0 ns

Clock and reset pins sit with their groups and have no budget. Each reset
reaches only its own synchronizer, within one period of its clock.

The die is 2,366.88 x 1,489.32 um with its origin at the south-west corner.
The ranges are those that the pin placement was given (the edge between the
two data SRAMs of each row, 20 um clear of each macro, the pass-through at
mid-height). The abstract gives each pin's exact position, and its check
(`Views`_) confirms that every pin lies on its edge and within its range.

The timing models give each pin's own setup, hold and clock-to-output, in
the model's terms: counted from the clock edge at the block's clock pin,
without the chip's drivers, loads and derates. Note that the hold figures
at the inputs are large (up to about 1.5 ns at the slow corner), because the
block's own clock latency of about 2.4 ns lies between its clock pins and
its registers. A chip tree that balances the block's pins to the register
mean, as above, meets them with the 0 ns hold of the budget.

Pass-through bus
================

The bus from the compression engine to the mass-memory controller (128 data
bits, 16 check bits, valid and last, with ready returning) crosses the block
from west to east on two full register slices on ``clk_core``. A beat taken
at edge *k* is offered on ``mmc_*`` after edge *k* + 1 and taken by the
controller at edge *k* + 2 when ``mmc_ready`` is high. The latency is
therefore exactly two ``clk_core`` cycles when the bus is not stalled, as the
neighbours' latency budget requires. The slices hold at most four beats and
never lose, duplicate or reorder one under any pattern of ``mmc_ready``. The
block does not look at the check bits.

A core reset clears both slices. ``cmp_ready`` and ``mmc_valid`` fall with
the assertion itself, and the beats held in the slices (at most four,
possibly the last beat of a burst) are lost. ``cmp_ready`` is high again
within 4 cycles of the release. The compression engine and the mass-memory
controller must therefore be reset with ``rst_core_n``, so that neither is
left waiting for the rest of a burst.

Power
=====

``VDD`` and ``VSS`` are block pins on TopMetal1, 31 straps each, 2.2 um wide
at a pitch of 75.6 um, running north to south from y 11.12 to 1,478.2 um over
the whole block. The chip connects to them from TopMetal2 through TopVia2.
The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, and leaves TopMetal2 empty for the chip. Where the chip routes
TopMetal2 over the block, its lines must keep the kit's spacing rule for
wide lines (TM2.bR).

The specification allows 3% of the supply as static IR drop on each rail.
The block's drop is measured from its TopMetal1 pins at the power of the
sustained workload, and the chip's drop from its pads to those pins adds to
it. The chip's grid may therefore take 3% less the block's own drop on each
rail. The block's drop and its current density against the technology
LEF's DC limits are in `Figures of the release run`_.

Views
=====

``make views`` builds every view from the final layout into one folder
(``build/views`` by default), with a manifest that names the database and
the command behind each file. ``make views-selftest`` shows that each of the
views' checks fails on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Use
   * - ``vcb.gds``
     - Layout for the chip's GDS, SRAM cells included
   * - ``vcb.lef``
     - Abstract for placement and routing. Pins as drawn, Metal1 to
       TopMetal1 obstructed over the whole block, TopMetal2 free. The build
       reads it back against the GDS (size, pin names, layers and shapes,
       the planned pin ranges, obstructions over every drawn shape).
   * - ``vcb_func_slow.lib``, ``vcb_func_fast.lib``, ``vcb_shift_slow.lib``,
       ``vcb_shift_fast.lib``
     - Timing models per mode and corner, each written with only its corner
       loaded. The build compares every arc with flat timing of the final
       layout under the same constraints, within 20 ps or 3%.
   * - ``vcb_timing_compare.txt``
     - That comparison, port by port (setup and hold at every input,
       clock-to-output at every output)
   * - ``vcb.v``, ``vcb_pg.v``
     - Netlist without and with supply pins, for flat timing and
       gate-level simulation
   * - ``vcb_slow.spef``, ``vcb_fast.spef``, ``vcb_typical.spef``
     - Extracted parasitics per corner, for flat timing with ``vcb.v``
   * - ``vcb_func.sdc``, ``vcb_shift.sdc``
     - The block's constraints per mode as timed on the final layout
   * - ``vcb_skew_schedule.txt``, ``vcb_skew_schedule.rst``
     - Planned and achieved latency of every scheduled sink at slow and
       fast, and each clock's register mean, minimum, maximum and spread.
       The ``.rst`` table is the one that the specification shows.

The fast corner is 1.32 V and -40 C. The kit has no -40 C view of the SRAMs,
so their -55 C view stands in at the fast corner, and every fast figure that
passes through an SRAM (the SRAM clock pins' fast latency, hold and
clock-to-output at their pins) rests on -55 C data.

The timing models leave out the chip's side of each port. They contain no
input driver, output load or derate, and the chip's constraints supply all
three. Note that a derate on cell delays scales the models' clock-to-output
arcs but not their setup and hold figures, so the chip must add the block's
own on-chip variation to those (5% of the input path and of the clock
latency behind each figure, early and late as the check needs), or derate
the models' checks.
The setup and hold figures are single values, made at the input slews that
an ``sg13g2_buf_4`` gives at each pin. A much slower chip driver moves them.
Every data pin drives, or is driven by, one buffer placed beside it, so no
long wire lies on a port net, where a model could only carry it as a lumped
pin capacitance. In shift mode the
tester clock enters at all four clock pins, and the model gives each arc to
all four, so the chip's skew between those pins adds to each shift arc.

Figures of the release run
==========================

Run release-1 is the release run (commit c7f3a21, see its run record).
Figures marked as estimates rest on the typical corner only or on
vectorless activity.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Figure
     - Value
     - Run
   * - ``clk_core`` register latency, slow
     - mean 2.520 ns (2.335 to 2.687)
     - release-1
   * - ``clk_core`` register latency, fast
     - mean 1.113 ns (1.020 to 1.197)
     - release-1
   * - ``clk_cfg`` register latency, slow and fast
     - mean 2.257 ns (2.239 to 2.352), 0.991 ns (0.982 to 1.020)
     - release-1
   * - ``clk_ing`` register latency, slow and fast
     - mean 2.305 ns (2.248 to 2.479), 1.012 ns (0.985 to 1.065)
     - release-1
   * - ``clk_dl`` register latency, slow and fast
     - mean 2.294 ns (2.282 to 2.404), 0.985 ns (0.980 to 1.017)
     - release-1
   * - SRAM clock pins, slow (plan 1.420 ns)
     - 1.375 to 1.494 ns, -45 to +73 ps from plan
     - release-1
   * - SRAM clock pins, fast (plan 0.653 ns)
     - 0.596 to 0.657 ns, -57 to +4 ps from plan (SRAMs at -55 C)
     - release-1
   * - Worst clock-network pin slew, slow and fast
     - 0.179 ns and 0.128 ns (limit 0.25 ns)
     - release-1
   * - Setup slack, ``func``, slow
     - +0.243 ns
     - release-1
   * - Hold slack, fast
     - +0.052 ns in ``func``, +0.022 ns in ``shift``
     - release-1
   * - Scan chains
     - 8 chains of 994 to 996 flops, 20 lockup latches, shift simulation
       passes with every flop at its defined position
     - release-1
   * - Static IR drop per rail, from the TopMetal1 pins
     - ``VDD`` 1.53 mV (0.13%), ``VSS`` 1.22 mV (0.10%), sign-off ``ir``
     - release-1
   * - Current density against the technology LEF's DC limits (estimate,
       vectorless activity of 0.2)
     - worst ratio 0.245 (``VDD``, Metal1)
     - release-1
   * - Power in the sustained workload (estimate, typical corner)
     - 82.7 mW
     - release-1
   * - Timing models against flat timing (20 ps or 3%)
     - 1,026 arcs a mode and corner, every one within tolerance. The
       largest difference is 1.5 ps at slow and 0.9 ps at fast.
     - release-1

Figures of revision 1.2
=======================

Run eco2-5 laid out revision 1.2 (stage inputs of commit ea36c17, see its
run record), with every pin at release 1.0's position. Figures marked as estimates rest on the typical
corner only or on vectorless activity.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Figure
     - Value
     - Run
   * - ``clk_core`` register latency, slow and fast
     - mean 2.413 ns (2.216 to 2.675), 1.071 ns (0.966 to 1.215)
     - eco2-5
   * - ``clk_cfg`` register latency, slow and fast
     - mean 2.325 ns (2.303 to 2.457), 1.004 ns (0.994 to 1.057)
     - eco2-5
   * - ``clk_ing`` register latency, slow and fast
     - mean 2.409 ns (2.339 to 2.513), 1.035 ns (1.003 to 1.096)
     - eco2-5
   * - ``clk_dl`` register latency, slow and fast
     - mean 2.326 ns (2.313 to 2.438), 0.998 ns (0.991 to 1.033)
     - eco2-5
   * - SRAM clock pins, slow (plan 1.313 ns) and fast (plan 0.611 ns)
     - -39 to +105 ps and -65 to +6 ps from plan (the skew table of ``make views``; ``make clock-schedule-final`` reads -16 to +112 ps and -66 to +19 ps)
     - eco2-5
   * - Worst clock-network pin slew, slow and fast
     - 0.188 ns and 0.131 ns (limit 0.25 ns)
     - eco2-5
   * - Setup slack, ``func``, slow
     - +0.236 ns
     - eco2-5
   * - Hold slack, fast
     - +0.051 ns in ``func``, +0.009 ns in ``shift``
     - eco2-5
   * - Scan chains
     - 8 chains of 1,001 to 1,002 flops, shift simulation passes with every
       flop at its defined position
     - eco2-5
   * - Static IR drop per rail, from the TopMetal1 pins
     - ``VDD`` 1.28 mV (0.107%), ``VSS`` 1.20 mV (0.10%), sign-off ``ir``
     - eco2-5
   * - Current density against the technology LEF's DC limits (estimate,
       vectorless activity of 0.2)
     - worst ratio 0.263 (``VDD``, Metal1)
     - eco2-5
   * - Power in the sustained workload (estimate, typical corner)
     - 83.0 mW
     - eco2-5
   * - Timing models against flat timing (20 ps or 3%)
     - 1,026 arcs a mode and corner, every one within tolerance. The
       largest difference is 1.5 ps at slow and 0.9 ps at fast.
     - eco2-5
