============
Verification
============

The top-level bench (``tb/``) is written from this specification and drives
``vcb`` only at its ports. ``tb/run.sh`` (``make bench``) builds it with
Verilator and makes the same twelve runs that ``design.json`` lists for
sign-off, the most that the specification allows. Two of them hold two
tests in turn (``+test=ecc,scrub_hold`` and ``+test=short_flush,last_read``),
so the bench has fourteen tests. Sign-off's ``bench``, ``coverage`` and
``mutants`` checks pass on them (figures under Surviving mutants). This page lists what the bench does not
reach, so that nobody takes a passing run for more than it is.

A run names its tests in ``+test``, separated by commas. Each test starts
from a reset of every domain and keeps its own checks, messages and summary
line, and the run ends with ``BENCH PASS`` once the last test has passed.
Between two tests the bench turns its monitors off for two ``clk_dl``
cycles and sets its own knobs back to their defaults, so the second test
starts as it would at time 0.

The local build also binds ``tb/tb_probes.sv`` into every bank and into the
frame reader. It counts scrub write-backs that meet a waiting port write to
the scrubbed word, and grants of a frame's last read with fewer than two
words reserved. ``scrub_hold`` and ``last_read`` fail when their count is
zero. Nothing else in the bench looks
inside the design. Sign-off builds the bench without the probe, because a
bench there must not reach into the design, and the run then says in its log
that the cases were not counted.

Scrub hold against a port write
===============================

Protocol case PC4 is a port write that waits on a scrub hold whose read
found a single-bit error, so the write-back and the port write go to the
same word. Random traffic reaches it only by chance, and a copy of the RTL
that lets port writes into the hold passes the ``ecc`` test. The
``scrub_hold`` test reaches it on purpose, through the ports alone. It runs
second in the ``ecc`` run.

Port 0 alone sends 64-byte packets, one cell each, so the free list hands
out cells 0 to 255 in turn and then cell 0 again. The scrubber is stopped
over ``CTRL`` before the initialization sweep ends, and the first pass over
the pool leaves a flip (``ERR_INJECT``, one bit) in word 0 of cells 1 to 64,
which the reader corrects on the fly and the scrubber never sees. Then the
scrubber is turned on. Its walk reads word 0 of cell *c* (bank 0, address
2\ *c*) 128\ *c* cycles later, and the second pass writes cells 1 to 64
again, each packet 3/8 of a cycle later against the walk than the one
before, over 24 cycles in all. Rewrites granted before the scrub read leave
nothing to correct. The later ones leave the flip to the scrubber, and the
first of them arrive during the hold and must land after the write-back.

The test checks that every packet arrives intact, the port and channel
counters, ``ECC_CORRECTED`` at exactly 64 after the first pass (scrubber
off), and ``ECC_UNCORRECTABLE`` at 0. ``ECC_CORRECTED`` after the second
pass is the number of rewrites that came after the scrub read. It must be
at least 16 (six cycles of the sweep, more than the hold and the write-back
take) and leave at least four before the read, or the test fails because
the sweep missed the hold.

.. list-table:: Run ``ecc,scrub_hold`` (``tb/run.sh``, local build with the probe)
   :header-rows: 1
   :widths: 40 20 40

   * - Input
     - Result
     - Figures
   * - RTL as it is
     - Pass
     - 37 of 64 rewrites after the scrub read, 13 write-backs met a waiting
       port write
   * - Port writes let into the hold
       (``tests/cases/scrub_hold_open.patch``)
     - Fail
     - ``ecc`` passes, then ``scrub_hold`` fails: packet 825 carries the
       first word of the cell's previous packet, after 284 good packets
   * - Second pass 30 cycles late
       (``tests/cases/scrub_hold_late.patch``)
     - Fail
     - 64 of 64 rewrites after the scrub read

``tests/cases/scrub_hold_fault.sh`` and ``tests/cases/scrub_hold_miss.sh``
apply the two patches to copies in the build folder, make the ``ecc`` run on
them, and pass only when it fails as shown.

The test leans on two facts that the interface specification leaves free:
the free list hands out cells in the order it was loaded and freed, and the
scrubber walks the addresses in order, the banks in turn within each
address. If either changes, the sweep misses and the test fails rather than
passing without a meeting.

Surviving mutants
=================

The default draw, run on the twelve runs above (``signoff run --only
bench,coverage,mutants`` once ``last_read`` had joined them), caught 29 of
30 mutants over all modules and 19 of 20 in control logic, with one more
proved equivalent. ``last_read`` killed the control survivor of earlier
draws (``issue_done`` never set in the frame reader, see below). In the same
run line coverage was 100% and branch coverage 99.35% (460 of 463). The
``--seed 1`` draw was last run before ``scrub_hold`` joined the ``ecc`` run,
and caught 29 of 30 and 18 of 20 then. The survivors, and why no port-level test
reaches them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``u_bank0.rid`` never reset
     - The mutant ties the reset pin of ``rid`` inactive, and ``rid`` then
       copies ``read2_id`` at every ``clk_core`` edge. ``read2_id`` is zero
       while the core reset is asserted. The synchronizer releases that reset
       only at the second ``clk_core`` edge after ``rst_core_n`` rises, so the
       mutant's ``rid`` is already zero when the reset ends.
       ``formal/rid_reset/rid_reset.sby`` proves this by k-induction (``make
       rid-reset``, under a minute). Two banks, one of them mutated, share
       their inputs and a core reset from ``vcb_reset_sync`` with
       ``test_mode`` at 0. The clock and ``rst_core_n`` are free after a
       power-on reset, which includes later resets of any length and pulses
       between two edges. Outside the core reset, ``rid`` and ``rvalid`` are
       equal in the two banks. The macro outputs are free, and both banks
       hold the same read word, because ``rid`` feeds no other logic in the
       bank. With ``test_mode`` free, the check fails on a reset pulse that
       holds no ``clk_core`` edge, which lies outside functional operation.
       Note that removing only the ``rid <= '0`` line would make a different
       mutant, which holds ``rid`` through the reset and fails the proof.
       The proof stops at the bank's ports. Until the first edge inside a
       reset, the mutant still shows its last ``rid``, and the frame reader
       can store that word in its return buffer. That entry is written again
       before it is read.
   * - ``deq_fire`` without its count check
     - It matters only if the reader dequeues an empty channel. The reader
       dequeues exactly the cells of the scheduler's snapshot, and nothing
       else dequeues, so no input reaches it.
   * - ``evt_scrub_pass`` never reset (seed 1)
     - Observable in principle: a core reset in the one cycle in which a walk
       ends. That cycle comes 32,768 cycles after reset and was not
       targeted.
   * - ``read_word`` never reset (seed 1)
     - The first frames after a core reset are idle frames, and an idle frame
       clears ``read_word`` before it is used.
   * - ``!fifo_wr_rst_n`` in a port's clock-gate enable (seed 1)
     - Redundant: ``ing_ready`` is reset by the same signal, and its inverse
       already keeps the gate open.

The reader's last read
----------------------

The frame reader keeps two reads in flight. Once it has issued the last read
of a frame, ``issue_done`` stops it from issuing again in the cycle that read
is granted. Without it the reader issues one read past the frame whenever
fewer than two words are reserved at that grant, and the stray word opens
the next data frame.

The framer takes a word at most every second cycle, so the case needs a bank
to hold the last read back by a cycle just as the word before it is taken.
Right after a downlink reset the output FIFO is empty and the framer waits
for every word. The even and the odd words of a cell then come back as two
interleaved streams, seven cycles apart within each. The framer takes an
even word and the odd word after it two cycles apart and waits five cycles
for the next even word. A scrub read that holds back an odd word moves the
odd stream one cycle later. After three such holds, word 6 of a cell is
taken two cycles after word 5, and a fourth hold on word 7 of the frame's
last cell grants it with one word reserved.

With the scrubber running, its slots never line up this way. A development
bench of the reader, the banks, the scrubber, the framer and the downlink
FIFO saw no such grant in 173,476 last reads, with random downlink resets,
stalls and scrub write-backs. That bench is not kept. The scrubber can be
stopped at the end of any slot and started again (``CTRL.scrub_en``),
however, so the case can be reached, and ``last_read`` does so:

* The scrubber is stopped before the sweep ends, so its next four reads go
  to banks 0 to 3, which hold words 1, 3, 5 and 7 of a cell.
* A 320-byte packet is queued as a 5-cell frame while ``dl_hold`` keeps the
  FIFO full. Two downlink resets make it the next descriptor.
* A third downlink reset is released so that the framer takes the
  descriptor on a core cycle where a scrub read can follow 28 cycles later.
  ``scrub_en`` is written on ``clk_cfg``, so a scrub read can start only on
  every second core cycle.
* Four pulses of ``scrub_en`` start one scrub read each, 28, 64, 100 and
  136 cycles after the descriptor is taken. They fall on word 1 of cell 1,
  word 3 of cell 2, word 5 of cell 3 and word 7 of cell 4.
* A 128-byte packet follows on the same channel and must arrive intact.

In the local build a probe counts the grants of a frame's last read with
fewer than two words reserved, and the test fails when it counts none.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Input
     - Result
     - Figures
   * - RTL as it is
     - Pass
     - One last read granted with one word reserved
   * - Reader that ignores ``issue_done``
       (``tests/cases/issue_done_stuck.patch``)
     - Fail
     - The 128-byte packet arrives behind the first word of the 320-byte
       packet: "packet mismatch after 1 good packets"

The test runs second in the ``short_flush`` run, since the specification
allows twelve runs. ``tests/cases/last_read_fault.sh`` applies the patch to
a copy in the build folder, makes that run on both copies, and passes only
when the copy fails as shown. Run on its own, the test gave the same result
for six other bench seeds and for a build without probes.

The test relies on fixed latencies: the framer takes the descriptor four
core cycles after the write side sees the release, a ``CTRL`` write reaches
the scrubber in nine core cycles, and the bank reads in four. It also relies
on the scrubber's walk order. If any of these changes, the scrub reads miss,
and the local build fails on the probe count instead of passing without the
case.

Scan shift simulation
=====================

``make scan-shift`` simulates shift mode on the netlist of the final database
in Icarus, with ``scan_en`` and ``test_mode`` high and one 25 MHz tester clock
on all four clock ports. Every flop gets a clock-to-output delay of 0.5 ns by
SDF. The kit's models have none, and without it a flop behind a deeper branch
of the clock tree would take the new value of the flop before it.

Scan stitching writes the chain definition, ``scan_chains.txt`` in the base
results, with one line per flop: chain, position and instance name, where
position 0 is next to ``scan_in``. The simulation traces each chain back from
its ``scan_out`` through buffers, delay cells, inverters and lockup latches,
and fails when the definition is missing or has a line that cannot be read,
when a defined flop is not a scan flop of the netlist, or when a scan flop is
not defined.

Each chain then shifts in a maximal-length sequence of degree 14, every chain
from its own offset of 2,047 bits. Once the longest chain is full, the
testbench reads the Q of every flop in 14 consecutive cycles. No two 14-bit
windows of the sequence are equal, so every position of every chain holds its
own code, and a flop that is not at its defined position is reported by name
together with the position whose code it holds. The inversions along a chain
come from the trace, and a lockup latch adds no cycle. Shifting goes on for
256 more cycles, and each ``scan_out`` is compared with what entered its
chain. A chain may hold at most 2,047 flops.

On the final layout of run release-1 the simulation shifted 1,252 cycles,
sampled all 7,959 scan flops at their defined positions and passed on all
eight chains in 265 s.

``make scan-shift-selftest`` runs the simulation on these bad inputs, and
each must fail:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Expected failure
   * - Chain 3 runs from its first flop straight to its third
     - the second flop is on no chain
   * - The first flop of chain 2 has ``SCE`` tied low
     - bits wrong at ``scan_out[2]``
   * - The 40th and 41st flops of chain 5 change places, and the chain is
       still whole
     - both flops named, each holding the code of the other's position
   * - The chain definition has one line without its position
     - the definition cannot be read
   * - There is no chain definition
     - the definition is missing

Four-state simulation
=====================

``make xcheck`` runs the RTL in Icarus with four-state logic, in two parts.
The first holds all four resets for 200 ns and releases them together. It
then offers an AXI4-Lite read and a write for 20 clk_cfg cycles, sends eight
pass-through beats, and sends a 12-byte packet on port 0 once the
initialization sweep is over.

The second part loads every interface and then resets each domain alone,
at the specification's minimum length of 100 ns. Each port sends 12-byte
packets with its own APID, 30 ``clk_ing`` cycles apart, so that the flush
timeout closes every packet's cell; the pass-through carries a beat in every
cycle that ``cmp_ready`` allows, and ``mmc_ready`` follows a pseudo-random
sequence; the AXI master reads every address from 0x000 to 0x1FC in turn and
writes ``FRAME_TIMEOUT`` (100 cycles), ``FLUSH_TIMEOUT`` (20) and ``SCID``
again and again, so that short frames leave within microseconds, again after
a configuration reset. The ingress reset comes in the body of port 0's
packet, so that the packer pads cut packets; then the configuration reset;
then the run waits for a whole channel frame on the downlink (its data read
from the banks) before the downlink reset; the
core reset comes last. After each reset the run must see, within 2.5 us
(after the 4.27 us sweep for the core reset), at least six halfwords taken
on every port, downlink words, AXI read responses and pass-through beats.

From the second clock edge in reset of each domain on, none of these outputs
may be unknown, in either part:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Clock
     - Outputs
   * - clk_core
     - ``cmp_ready``, ``mmc_valid``, ``mmc_last``
   * - clk_cfg
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``irq``
   * - clk_ing
     - ``ing0_ready`` to ``ing3_ready``
   * - clk_dl
     - ``dl_valid``, ``dl_sof``

Nor may a data output be unknown while its valid is high: ``mmc_data`` and
``mmc_check`` with ``mmc_valid``, ``s_axi_rdata`` and ``s_axi_rresp`` with
``s_axi_rvalid``, ``s_axi_bresp`` with ``s_axi_bvalid``, and ``dl_data`` with
``dl_valid``. Icarus 13's ``$isunknown`` reported unknown bits in a
concatenation of known signals, so each signal is tested alone.

The first part must also see downlink words, AXI responses and all six
halfwords of the packet taken, so that a block that never starts cannot
pass; the second part's activity checks above do the same for each reset.

``make xcheck-netlist`` runs the same testbench on the gate-level netlist
written from the final database, with the kit's cell and SRAM models. A
register without reset is unknown there until it is loaded, and the gates
carry the unknown on, which the RTL can hide. Every flop gets the same 0.5 ns
clock-to-output delay as in the scan shift simulation, for the same reason.
The script also takes a netlist instead of a database.

On the final layout of run release-1 both runs of the first part alone
passed, the netlist run in 70 s of simulation. With the second part (35.7 us
of simulated time in all), the RTL of release 1.0 and ECO 1's patched copy
passed, and so did the netlists of run clean-2's final layouts of release
1.0 (264 s of simulation) and ECO 1 (270 s) and of its globally placed
database (194 s), with the same activity counts as the RTL; these ran on
that build after the run, three simulations side by side, with the commit
that added the second part (``runs/clean-2.rst``).

Each run has a bad input that it must fail on. ``make xcheck-selftest`` runs
three copies of the RTL and needs each to fail on the output that its fault
reaches: ``irq`` resetting to unknown (a control output, first part); bit 0
of ``VERSION`` reading unknown (a data output); and the packer padding a
packet cut by an ingress reset with unknown bytes instead of zeros, which
only a reset of ``clk_ing`` alone in mid-packet brings out (the
``PORT_TRUNCATED`` counters read unknown, then the ports stop). The first
part alone passed the last two.
``make xcheck-netlist-selftest`` ties the reset of the downlink FIFO's read
pointer (Gray bit 0) high in the final database, which leaves ``dl_valid``
and ``dl_sof`` unknown after reset. A run stops at its 20th unknown output,
since a netlist full of unknowns simulates slowly: with the second part,
the netlist bad input ran for over nine minutes before it was stopped by
hand, and with the stop it fails in 41 s.

Error log of ECO 1
==================

Revision 1.1's bench is release 1.0's with the patch ``eco/eco1/tb.patch``,
built on the patched copy (``make eco1-bench``). Four directed tests join
existing runs, so the bench still has twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test (run)
     - What it shows
   * - ``log_words`` (``ecc``)
     - A single and a double error in every word of one cell, read back to
       back by the frame reader and then found by the scrubber, each logged
       with its bank, address and source. In a cell with five errors the
       first of each kind is logged and the others only counted. A clear
       empties the log.
   * - ``log_meet`` (``axi``)
     - A clearing write in the cycle of an event keeps the event, and a
       reader and a scrubber event of one kind in one cycle log the
       scrubber's. The cycles are arranged from the pins: a downlink reset
       makes the reader read two words again in consecutive cycles at a
       known core cycle, and the counter-clear rule locates them against a
       clear.
   * - ``log_abort`` (``reset_dl_cfg``)
     - A downlink reset with two reads in flight, then an error on the next
       frame, logged at its own word.
   * - ``log_reset`` (``reset_core``)
     - A ``clk_cfg`` reset that ends between two reader events one cycle
       apart drops the first and logs the second. A core reset leaves the
       log invalid, and the first event after the sweep is logged.
   * - ``axi`` (``axi``)
     - ``VERSION`` reads 0x5643_0101, 0x194 and 0x198 answer OKAY, read 0
       after reset and clear on a write, and the other unmapped addresses
       still answer SLVERR.

``make eco1-bench-selftest`` applies each of eight bugs to a copy of the
RTL patch and requires the test that covers it to fail: the reader logging
the word being requested, later events overwriting the log, a clear that
drops an event of its cycle, the reader winning a tie, the queue emptied by
an abort, a ``clk_cfg`` reset that leaves the log valid, a log held in reset
one cycle longer than the counters, and ``VERSION`` unchanged. At commit
cb7a497 all eight failed where they should (12 minutes on four threads).

``make eco1-queue`` proves by k-induction, on the frame reader beside a
bank model that returns each read four cycles after its grant, that at most
two reads are in flight and that every event names the word of its own
read. Its bad input, the queue emptied by an abort, fails at step 5.

On the patched copy, ``signoff run --only design,bench,coverage,mutants``
of level ``vcb_eco1`` passed (at commit 8efb562, in CI). The two survivors
of its mutant draw are release 1.0's (``rid`` and ``deq_fire``); none lies
in the new logic.

Sign-off's ``equiv`` compares the final netlist of the ECO layout with the
resynthesized netlist. It leaves the next states of 28 registers undecided
(``u_bank0.rdata`` bits and ``mem_din_q`` bits of banks 0, 2 and 3), at
patience 4 and at 16 alike, since its prover stops at a fixed conflict
limit; signoff 1.6d, in run clean-2 and once more on that run's build
(``--only equiv``) and in run clean-3, left the same 28 and no others. Those
cones are SEC-DED decoders and encoders that the ECO did not
touch: the layout keeps release 1.0's XOR trees and resynthesis grouped
them otherwise. ``make eco1-equiv-open`` stands in for these 28 registers
only, listed in ``signoff/vcb_eco1_undecided.txt`` as that run's
``points.txt`` gave them: it builds the miter of each register's D-pin cone
in the final netlist (``6_final.v``) and in the resynthesized one over
shared registers, ports and SRAM outputs, fraigs it in ABC and collapses
each output still open to a BDD, with the procedures that the ECO's patch
step uses. On the layout of commit 736c3fe it proved 28 of 28 (40 s), and
again on runs clean-2's and clean-3's rebuilds of that layout. Its bad input, ``make
eco1-equiv-open-selftest``, swaps the D nets of ``u_bank0.rdata[0]`` and
``u_bank0.rdata[1]`` in a copy of the netlist, and both fail (on both
builds). It compares functional mode only (the scan flops' D pins), reads
the netlist that the flow writes from the final database rather than the
database itself, and judges no other register, which sign-off's ``equiv``
proves.

Repairs of ECO 2
================

Revision 1.2's bench is revision 1.1's with the patch ``eco/eco2/tb.patch``,
built on the patched copy (``make eco2-bench``). It adds one directed test
for each repair and one in test mode. ``tb/run.sh`` runs each as a run of
its own, so the local bench has seventeen runs. For sign-off,
``eco/eco2/design.json`` adds four of them to existing runs and keeps
twelve, and leaves ``reset_edges`` out, because it needs probes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test (sign-off run)
     - What it shows
   * - ``dl_reset_gapless`` (``reset_dl_cfg``)
     - 560 downlink resets, each after ``dl_ready`` was held low for 1 to
       8 us, asserted at words 218 to 253 of the frame on the downlink (84%
       to 98% out) and 1.3 ns later in the ``clk_dl`` phase each time. From
       the first ``dl_sof`` after every release, ``dl_valid`` must be high in
       every cycle in which ``dl_ready`` is high.
   * - ``flush_cell_wait`` (``short_flush``)
     - A channel at its cell limit with ``dl_ready`` low for 40 us, in three
       cases: 7 bytes waiting for the next cell (``FLUSH_TIMEOUT`` 300), and
       a packet spilling 6 bytes (200) and 7 bytes (400) into it. The data
       zones on the downlink must show the next packet right after those
       bytes in the same cell.
   * - ``axi_response_wait`` (``axi``)
     - 33 trials on ``SCID`` with ``bready`` held 0 to 8 cycles and the read
       offered with the second write or a cycle later. At every ``clk_cfg``
       edge ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` must be
       low from a handshake until its response is taken, and a read taken
       in the edge of the write or later returns the new value.
   * - ``reset_edges`` (local only)
     - Core, ingress and downlink resets of 100 ns, twice each, with every
       port streaming, each at least 1 ns from every clock edge.
       ``ingN_ready`` and the downlink pins, and through probes the port
       FIFOs' outputs and ``ofifo_full``, must change only in the time step
       of a rising edge of their own clock. Every packet must then be
       delivered. The run fails when the probes are not bound.
   * - ``test_mode_ports`` (``reset_ing``)
     - With ``test_mode`` = 1 and ``scan_en`` = 0, every reset pin acts
       directly. After all resets together and after each reset alone, one
       packet on each port must be delivered, pass-through beats must come
       out and the registers must keep or reset their values as the reset
       says. 0.1 ns after ``rst_core_n`` falls, ``ingN_ready``, ``dl_valid``,
       ``cmp_ready`` and ``mmc_valid`` must be low. The mutant draw on the
       repaired copy had left a survivor in the test-mode bypass of
       ``vcb_reset_sync`` (its ``rst_n`` stuck at 0 in port 0's FIFO write
       side), which no run in functional mode can see.

Two existing checks follow the repaired rule: ``ingN_ready`` and
``dl_valid`` may be high up to the third rising edge of their own clock
after ``rst_core_n`` falls, and must be low from the fourth. ``make
eco2-bench-before`` runs the four tests of the repairs on release 1.1's RTL
with the bench patch, and requires each to end in a failed check of its
own, and ``make eco2-bench`` runs all seventeen runs on the repaired copy.
``test_mode_ports`` fails on copies of the repaired RTL with one input of a
test-mode bypass held at 0: port 0's FIFO write side (``ingN_ready did not
rise after reset``), the output FIFO's read or write side (``downlink did
not resume after reset``) and the port FIFOs' read side (``instruments
cannot finish their packets``). Those copies were made by hand and are not
kept in ``tests/cases/``.

Known gaps
==========

- At ``NUM_VC`` = 4 each port owns one channel, so the flush of one channel
  while its port streams to another cannot arise, and no run covers it.
- ``IDLE_FRAMES`` is checked within two frames, and ``VC_FRAMES`` and
  ``PORT_PACKETS`` within ranges around the resets.
- The scan shift simulation checks connectivity, scan enables, inversion,
  lockup latches and the order of every chain, with a fixed clock-to-output
  delay on every flop. It does not check shift timing, which sign-off's
  ``shift`` mode covers.
- The four-state simulations reset each domain alone once, at one moment
  each, under a moderate load (each port at about a sixth of its rate, one
  packet per cell), and see one or two channel frames. An unknown that
  arises only under a full buffer, at another moment of a reset or from
  resets that overlap is not seen. Scan mode is not simulated in four states.
- The error log tests find their cycles from the pins through fixed
  latencies (the counter-clear rule, the downlink reset's re-read, the
  interrupt). Probes in the local build confirmed that three clears met an
  event in their cycle, two reader and scrubber events coincided and two
  aborts met two reads in flight, but the sign-off build has no probe.
- A bug that mishandles both discarded reads of an abort with two in flight
  falls back into step by itself, so ``log_abort`` catches the queue fault
  only in its trials with one read in flight.
- ``dl_reset_gapless`` meets release 1.1's pause only in a narrow band of
  reset moments (about words 228 to 231, while the reader still dequeues the
  next frame), which depends on the output FIFO's depth and the reader's
  refill and discard timing. Its sweep covers all of 84% to 98%, but a change
  that moves such a band elsewhere could pass it.
- ``flush_cell_wait`` assumes that channel 0 belongs to port 0, a cell limit
  of 64 and that 40 us is enough for the port to take its packets.
- ``reset_edges`` places its reset moments from the nominal clock periods
  with a 1 ns margin, and finds the probed signals by their names in
  ``ing_port`` and ``dl_out``. Zero-delay simulation shows when a signal
  changes, not the spread of the path delays behind it, which sign-off's
  crossing and timing checks cover. Sign-off's bench does not run it.
- ``test_mode_ports`` resets only after the traffic has drained, so
  truncation, drops and frame aborts are not exercised in test mode, and the
  recovery after a release is held to the functional-mode limits, since the
  specification gives no test-mode figure. Scan shift is not simulated in it.
