====================
vcb design review
====================

The plan was reviewed before design work began, by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below came with a failing case and was fixed in the
plan (R1 to R11). A second review, of the decisions that refined the plan
before the RTL, added S1 to S4.

The last column names the testbench runs (``workload``, ``packets``,
``reset_core``, ``reset_ing``, ``reset_dl_cfg``, ``reset_all``, ``ecc``,
``short_flush``, ``classes``, ``full_buffer``, ``axi``, ``backpressure``), the
reference model's tests, the protocol models and the flow's reports that
cover each row. The model's tests run with the model. The state of the
other checks is kept in the run records and the sign-off reports, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A channel sent a short frame while a packet was still arriving: 8
       queued cells of a 1,000-byte packet, then a 512-byte idle packet. The
       ground took 488 idle bytes as packet data and lost the next header.
       A flush inside a paused packet did the same.
     - serious
     - A short frame ends at a cell whose end flag says that a packet ends
       on its last byte. A port flushes a channel only between packets.
     - ``short_flush`` (slow channel sent by timeout, instrument paused
       mid-packet), packet extraction in every run, model test of the short
       frame's last cell
   * - R2
     - A free-list rule made every channel with a cell eligible under pool
       pressure. Strict priority then sent frames of 8, 4, 2 and 1 cells from
       class 0 (39% payload), and the throughput figure still read 1.0,
       since idle-filled frames counted.
     - serious
     - The free-list rule is removed. ``dl_words`` counts only words of data
       frames without idle fill.
     - ``workload`` (``dl_words`` over ``dl_cycles``), ``classes`` (frames
       per channel, payload cells per frame)
   * - R3
     - An 11-byte packet padded to 12 on the 16-bit port put the next header
       one byte late. Halfword start indices and an even first-header
       pointer could not express an odd position.
     - serious
     - Odd packets end with a pad byte that the parser drops, and cells are
       packed by byte. Framing bits hold a 3-bit byte index and the link
       metadata a 6-bit byte offset.
     - ``packets`` (7-, 11- and 13-byte packets back to back on one
       channel), model tests of the port parser and of R3
   * - R4
     - A core reset mid-packet: the instrument, not reset, resumed at
       halfword 41, which the reset packer took as a header (a 14,982-byte
       pseudo-packet), and the port never realigned.
     - serious
     - Header capture and remaining length live on the ``clk_ing`` side,
       which a core reset leaves running. After the sweep the port drops the
       rest of the cut packet, counts it and resumes at the next header.
     - ``reset_core`` (``rst_core_n`` alone at each halfword of a packet,
       header included, all ports streaming: at most one packet per port
       lost, every later one intact)
   * - R5
     - A core reset with ``mmc_ready`` low dropped four pass-through beats
       already taken on ``cmp_``, the last beat of a burst among them.
     - moderate
     - Kept, since a pipeline reset clears it, and specified: both slices
       clear, ``cmp_ready`` and ``mmc_valid`` are low in reset, and the
       neighbours are reset with ``rst_core_n``.
     - ``reset_core`` with four beats held (exactly those lost, none after
       the reset), ``backpressure``
   * - R6
     - A double error was flagged and counted, but the frame left with a
       valid CRC, so the ground accepted the damaged packet.
     - moderate
     - A frame that carries an uncorrectable word gets its CRC inverted and
       is counted in ``BAD_FRAMES``.
     - ``ecc`` (a double error in one word fails only its own frame), model
       test of the parser's CRC check
   * - R7
     - 7,200 scan flops alone need 0.46 mm², so 0.55 mm² of cells in
       2,110 x 1,320 um gave 57% at synthesis and 61% after the scan swap,
       not 52%.
     - moderate
     - The outline is sized from the scan-swapped netlist and fixed at RTL
       freeze, at a core of 2,346.72 x 1,466.64 um for four channels.
     - First synthesis and scan-swap area report, floorplan check in CI
   * - R8
     - Data and mask hold at slow is 1.05 ns, not 0.85. A macro clock 0.9 ns
       early left +0.075 ns for a register at the mean and -0.21 ns for one
       0.3 ns early.
     - moderate
     - Macros are clocked 1.1 ns early, registers that drive macros stay at
       or after the ``clk_core`` mean, and delay cells within 2% of cell
       area take the rest.
     - Hold report to every SRAM input at slow and fast after the first
       clock tree, with launch latencies, and the hold-buffer share script.
       On the final layout (run release-1) the worst is +0.261 ns at slow
       and +0.118 ns at fast, and hold buffers take 0.15% of cell area. The
       skew schedule of the hand-off views (``make views``) lists every
       SRAM clock pin against its plan at slow and fast.
   * - R9
     - ``A_MEN`` and ``A_WEN`` setup is +0.3 to +0.4 ns at slow, so the path
       from grant to enable has 6.5 ns, not 7.8.
     - minor
     - The enables get a budget of their own, with logic and wire under
       5.5 ns.
     - Timing report to the enable pins at slow (``make sram-hold-final``).
       On the final layout of run release-1 the enables arrived by
       4.79 ns with at least 4.1 ns of setup slack. Sign-off's ``slack`` check times them on every run.
   * - R10
     - The ``clk_cfg`` tree must stay under 2.7 ns and still match the
       ``clk_core`` register mean, which capped that mean at 2.35 ns.
     - minor
     - The ``clk_core`` mean is 2.4 ns, with ``clk_cfg`` within 0.3 ns of it.
     - Latency report of each clock at slow after the first clock tree,
       and the skew schedule of the hand-off views. On the final layout
       (run release-1) the ``clk_core`` mean is 2.520 ns and the ``clk_cfg``
       mean 0.263 ns below it.
   * - R11
     - Found while fixing R2. With 16 channels, each holding 15 queued cells
       and one open cell, all 256 cells are held, no channel can reach a full
       frame and no packet boundary need exist, so the buffer stalls.
     - serious
     - ``NUM_VC`` is 4, 8 or 12, a multiple of four for port ownership, so
       that 16 x NUM_VC < 256.
     - Cell-life protocol model at its small size with the same arithmetic,
       ``full_buffer`` at the chosen ``NUM_VC``
   * - S1
     - Ports 0 and 1 stream to channel 0 (class 0) and channel 1 (class 1).
       With the pool shared and no limit, channel 1 takes cells until the
       free list is empty. From then on the two ports share the cells that
       each frame frees, channel 0 reaches a frame only half as often, and
       class 1 sends the rest, so priority is cancelled under saturation.
     - serious
     - A per-channel limit of floor(256/NUM_VC) cells (64 at four channels),
       counting open, queued and unfreed cells, checked by the queue manager
       at each allocation grant.
     - ``classes`` (class shares under saturation, the class-0 channel gets
       nearly every frame with the pool under pressure), ``full_buffer``,
       cell-life protocol model
   * - S2
     - After an ingress reset alone, a front end that was not reset resumed
       in the middle of a packet, and the reset parser took that halfword as
       a header, so the port lost packet alignment.
     - serious
     - The interface specification and the integration notes require the
       front ends to be reset with ``rst_ing_n`` and to restart with a
       header. The packer pads the cut packet to its header's length and
       counts it.
     - ``reset_ing`` (the bench restarts its instruments with a header after
       ``rst_ing_n``, the cut packet is padded and counted), model test of
       the padding
   * - S3
     - An asynchronous reset of ``clk_cfg`` alone cleared configuration
       registers at an arbitrary moment while ``clk_core`` kept capturing
       them, which could violate setup in the core. A core reset did the same
       to counters read by ``clk_cfg``.
     - moderate
     - Registers that cross between ``clk_cfg`` and ``clk_core`` take a fully
       synchronous reset from a two-flop synchronizer of the reset pin,
       beside the reset synchronizer, so a reset of either domain changes
       them only at clock edges.
     - ``reset_dl_cfg``, ``reset_core``, and timing, since every path
       between the two domains is a timed synchronous path
   * - S4
     - A port kept streaming to one of its channels while another held the
       last packet of a quiet instrument. The port-wide flush timer never ran
       out and the port was never between packets, so that packet waited
       without limit.
     - moderate
     - A flush timer and a between-packets condition for each channel,
       specified for 8 and 12 channels. At the chosen ``NUM_VC`` = 4 every
       port owns one channel, so the case cannot arise.
     - Nothing at four channels, where the case cannot arise.
       ``short_flush`` covers the flush of a quiet channel.

ECO 1
=====

The ECO that adds the error log of revision 1.1 was reviewed the same way,
against the requirements, the plan's ECO 1 section and the released design,
before its patch was written. Its findings are E1 to E5. The tests named
below (``log_words``, ``log_meet``, ``log_abort``, ``log_reset``) are
directed tests of the patched bench, which join the runs ``ecc``, ``axi``,
``reset_dl_cfg`` and ``reset_core``, and each fails on a copy of the RTL
patch with its case broken (``make eco1-bench-selftest``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A reader read of cell 37 word 2 (bank 1, address 74) granted in
       cycle 11 returns its event in cycle 16, when the reader's request
       registers hold word 3 or 4, so the log would name the wrong word and
       often the wrong bank. The scrubber holds its address but does not
       bring out its bank.
     - serious
     - The reader queues the bank and address of each granted read, pushed
       at the grant and popped at the return, and an abort leaves the queue
       in step. The scrubber brings out its bank. The log sits on
       ``clk_core`` beside the counters.
     - ``log_words`` (single and double errors in every word of a cell, read
       back to back by the reader and found by the scrubber), ``log_abort``
       (a downlink reset with two reads in flight, then an error on the next
       frame), ``make eco1-queue`` (proof of the queue's bound and of the
       word each event names)
   * - E2
     - ``[frozen]`` keeping ``clock_tree`` and ``placement`` fails on every
       new flop (a new sink) and every swept gate (a removed start cell). A
       rerouted-net goal set to the touched nets fails, because the router
       moves neighbours.
     - moderate
     - Both are kept, with ``except`` entries naming only the new flops and
       the swept gates, with a reason. The rerouted-net goal allows for
       neighbours.
     - ``signoff run signoff/vcb_eco1.toml``, checks ``frozen`` and
       ``goals``, and ``make eco1-frozen-check``
   * - E3
     - Release leaves already drive eight sinks
       (``clkbuf_leaf_667_clk_core_regs``), the Liberty's fanout limit, so a
       ninth sink fails ``electrical``.
     - moderate
     - New flops go only to leaves with fewer than eight sinks within reach
       of the clock-pin slew limit. A new leaf buffer only where none exists,
       listed.
     - Sign-off ``electrical``, and the own clock-pin slew check on the ECO
       layout (``make checks VARIANT=eco1``)
   * - E4
     - A ``clk_core`` flop put between two ``clk_cfg`` flops of a chain at
       fast: capture up to 0.206 ns later than launch, shift hold about
       -0.04 ns.
     - moderate
     - New flops go between two ``clk_core`` flops, and shift hold is
       repaired under the shift constraints.
     - Sign-off slack in ``shift`` at fast, and the scan shift simulation of
       the ECO netlist with the new chain order (``make scan-shift
       VARIANT=eco1``)
   * - E5
     - ``rst_cfg_n`` held for 100 ns while the scrubber finds an error: if a
       reset counted as a clear, the log would stay valid while
       ``ECC_CORRECTED`` reads 0.
     - minor
     - A reset is not a clear. Either reset returns the log to invalid and
       drops events during it, as for the counters.
     - ``log_reset`` (a ``clk_cfg`` reset that ends between two reader
       events one cycle apart, and a core reset with the log valid before
       it), model test of the resets
