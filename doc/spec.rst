==================================================
Virtual-channel telemetry buffer: specification
==================================================

The virtual-channel telemetry buffer (``vcb``) collects CCSDS space packets
from four instrument ports, keeps them in a shared memory of 256 cells of 64
bytes, and sends them to the downlink modulator as fixed-length AOS transfer
frames of 1,036 bytes. Each packet is assigned to a virtual channel by its
APID, and each channel keeps its cells in a linked queue. A scheduler picks
the channel of every frame by priority class and deficit round robin, and
fills the downlink with idle frames when no channel has a frame ready. A
146-bit bus from the compression engine to the mass-memory controller passes
through the block on two register slices.

The block is implemented flat in IHP SG13G2 as one level, top module ``vcb``.

.. note::

   RTL freeze is declared. The channel count (four), the outline (die
   2,366.88 x 1,489.32 um) and the skew schedule are fixed. A later RTL
   change needs a reason from a report, a review or a failing test.

Since the freeze, registers that synthesis found equal to others were
removed, because sign-off's ``rtl`` check listed each as a register of the
RTL with no partner in the netlist (run eco-1). None changes behaviour at
the ports.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Register with no partner
     - Change
   * - ``u_port1..3.u_fifo.u_rd_rst.stage``, ``u_port1..3.u_ing_up_sync``,
       ``u_port1..3.core_ready``
     - One reset synchronizer (``u_rst_port``), one ingress-up
       synchronizer and one ``port_core_ready`` on ``clk_core`` serve the
       four port FIFOs, which share the clock and both resets.
   * - ``u_port*.u_fifo.rd_gray``, ``wr_gray`` top bits (also
       ``u_dlout.u_fifo``)
     - A Gray code's top bit is the binary count's top bit, so only the
       lower bits are held as Gray.
   * - ``u_bank*.mem_re_q``, ``read1_valid``, ``read2_valid``, ``rvalid``
     - Only the reader and the scrubber read, and their requester numbers
       are the only ones with bit 2 set, so that bit of the tag pipeline
       is the read enable and the read's valid flag.
   * - ``u_reader.bank_addr[8:1]``
     - The bank address is ``{request_cell, request_half}``.
   * - ``u_framer.frame_vc``
     - The frame's count slot gives its channel, or marks an idle frame.
   * - ``u_port*.u_packer.enq_vc``
     - With one channel a port, the channel is the port number.
   * - ``u_port*.u_packer.packet_phase`` (recoded one-hot)
     - Kept as written with ``fsm_encoding = "none"``, as is the frame
       reader's ``fill_state``.
   * - ``u_regs.apid_entry`` (inferred as a memory and widened)
     - Declared as a packed array, so that each entry bit stays a
       register.

Data flow
=========

A packet arrives on its port as 16-bit halfwords on ``clk_ing``. The port's
parser tracks packet boundaries on ``clk_ing`` and writes the halfwords into a
16-entry asynchronous FIFO. On ``clk_core`` the packer looks up the packet's
APID, picks one of the port's own channels, and packs the bytes into that
channel's open cell. Every eight bytes become one 64-bit word, which is
written through the bank crossbar into one of four banks. When the cell's
last word is written, the cell is appended to its channel's queue.

The scheduler watches the queues. When the frame reader asks for the next
frame, the scheduler names a channel and a frame size (16 cells, or fewer for
a short frame), or asks for an idle frame. The frame reader walks the
channel's list, reads the cells' words back through the crossbar, corrects
single-bit errors, and frees each cell after its last word. The framer puts
the header in front, shifts the data zone into 32-bit downlink words,
appends the CRC and writes the words into a 32-entry asynchronous output
FIFO, from which ``clk_dl`` sends one word a cycle.

In the background the scrubber reads every word of every bank and counts
the errors it finds, and the bank writes single-bit corrections back.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 14 56 14

   * - Unit (instance)
     - Clock
     - Function
     - Cells (estimate)
   * - ``ing_port`` (``u_port0`` to ``u_port3``)
     - clk_ing, clk_core
     - Parser, port FIFO, APID lookup, byte packer with one open cell per
       owned channel, flush, bank write requests
     - 4 x 2,200
   * - ``bank`` (``u_bank0`` to ``u_bank3``)
     - clk_core
     - Arbiter for six requesters, SEC-DED encoder, macro input register,
       512x64 and 512x16 macros, read register, decoder, decoded-word
       register, initialization sweep, scrub write-back
     - 4 x 1,700
   * - ``scrubber`` (``u_scrub``)
     - clk_core
     - Walks all 2,048 words, holds each bank for the write-back of a
       correction, counts errors
     - 800
   * - ``queue_mgr`` (``u_qm``)
     - clk_core
     - Free list and link RAM (two 2P 256x16 macros), per-channel head,
       tail, count, head metadata, end position, age timer and occupancy,
       initialization sweep
     - 1,800
   * - ``scheduler`` (``u_sched``)
     - clk_core
     - Eligibility, strict priority between four classes, deficit round
       robin within a class
     - 1,500
   * - ``frame_reader`` (``u_reader``)
     - clk_core
     - Walks one frame's cells, computes the first-header pointer, reads
       and frees the cells
     - 1,500
   * - ``framer`` (``u_framer``)
     - clk_core
     - Header, idle fill, CRC-16, 16-bit realignment, frame counts
     - 1,500
   * - ``dl_out`` (``u_dlout``)
     - clk_core, clk_dl
     - 32-entry output FIFO of 33-bit words, downlink output registers
     - 1,500
   * - ``regs`` (``u_regs``)
     - clk_cfg
     - AXI4-Lite slave, registers, counter read-out, interrupt
     - 3,500
   * - ``pass_slice`` (``u_slice0``, ``u_slice1``)
     - clk_core
     - Full register slice on 145 bits plus valid
     - 2 x 600
   * - common
     -
     - Reset and two-flop synchronizers, clock gates, SRAM, FIFO, SEC-DED
       and CRC modules behind wrappers
     - 100

These are the plan's estimates. Synthesis gave considerably more, as the
note under Parameters says.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``NUM_PORTS``
     - 4
     - Instrument ports
   * - ``NUM_VC``
     - 4
     - Virtual channels (4, 8 or 12)
   * - ``VC_PER_PORT``
     - NUM_VC/4
     - Channels owned by each port (1 at four channels)
   * - ``NUM_BANKS``
     - 4
     - Data banks
   * - ``NUM_CELLS``
     - 256
     - Cells of 64 bytes
   * - ``WORDS_PER_CELL``
     - 8
     - 64-bit words in a cell
   * - ``FRAME_CELLS``
     - 16
     - Cells in a full frame's data zone
   * - ``VC_CELL_LIMIT``
     - floor(256/NUM_VC)
     - Cells that one channel may hold (64 at four channels)
   * - ``IDLE_VCID``
     - 63
     - Channel number of idle frames

.. important::

   ``NUM_VC`` is 4. The first synthesis (OpenROAD-flow-scripts with
   ``ABC_AREA``, counting logic cells without buffers and tie cells) gave
   44,998 cells at four channels, 50,325 at eight and 60,316 at twelve,
   against the plan's estimate of about 29,000 at eight. Four is the value
   nearest the planned 31,000. The design is neither padded nor cut to reach
   a size, so the planned size of about 31,000 cells is corrected to about
   45,000 logic cells.

The channel count moves size most, since every channel adds queue,
scheduler, frame-count and open-cell state. It is a multiple of four so that
every port owns the same number of channels, and it stays below 16 so that
the buffer can't stall (see `Per-channel cell limit`_). Throughput does not
depend on it.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk_core``
     - Chip clock divider, 120 MHz
     - 8.333 ns
     - Packers, crossbar, banks, scrubber, queue manager, scheduler,
       reader, framer, pass-through slices
   * - ``clk_cfg``
     - Same divider, 60 MHz, rising edges aligned with ``clk_core``
     - 16.667 ns
     - AXI4-Lite slave, register file, interrupt
   * - ``clk_ing``
     - Instrument link front ends, asynchronous
     - 10.0 ns
     - Parsers and write sides of the four port FIFOs
   * - ``clk_dl``
     - Downlink modulator, asynchronous
     - 20.0 ns
     - Read side of the output FIFO, downlink output registers

``clk_core`` and ``clk_cfg`` are related. Paths between them are ordinary
timed paths, and both trees are balanced to within 0.3 ns of each other.
``clk_ing`` and ``clk_dl`` are asynchronous to everything else and cross only
through Gray-coded FIFO pointers and two-flop synchronizers.

There are two modes. In ``func`` the four clocks run as above with
``test_mode`` and ``scan_en`` at 0. In ``shift`` one 25 MHz tester clock
drives all four clock ports, and ``test_mode`` and ``scan_en`` are 1.

Data formats
============

Port convention
---------------

A packet occupies whole halfwords on its port, most significant byte first
(the first byte in ``ingN_data[15:8]``). A packet of odd length ends with one
pad byte in the low half of its last halfword, which the parser drops. CCSDS
allows packets from 7 bytes up, so an 11-byte packet takes six halfwords and
the next packet's header starts in the seventh. The parser takes the packet
length from bytes 4 and 5 of the header (total bytes minus 7) and accepts
lengths up to 65,542 bytes. The first halfword after ``rst_ing_n`` is a
header.

Cell packing
------------

Cells are packed by byte, without any alignment of packets. Byte *k* of a
channel's stream goes to position *k* mod 64 of the channel's current cell,
so packets run on from one cell into the next. Word *w* (0 to 7) of a cell
holds bytes 8w to 8w+7, byte 8w in bits 63:56.

Bank word
---------

A bank word has 77 of the 80 bits that its two macros hold.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Content
   * - ``data``
     - 0 to 63
     - Eight bytes of the cell
   * - ``framing[0]``
     - 64
     - ``idle``: at least one byte of the word belongs to an idle packet
   * - ``framing[3:1]``
     - 65 to 67
     - ``start_idx``: byte index (0 to 7) of the first packet start in the
       word, 0 when there is none
   * - ``framing[4]``
     - 68
     - ``start``: a packet starts in the word
   * - ``code``
     - 69 to 76
     - Hsiao SEC-DED check bits over bits 0 to 68

The bit numbers are the ones that ``ERR_INJECT`` uses. The 512x64 macro
holds the data, and the 512x16 macro holds the framing bits, the code and
three spare bits written as zero. The bank RTL states the bit order inside
the 16-bit macro word, which no port can see. A zero 69-bit word has a zero
code, so the initialization sweep writes zeros.

The code is a Hsiao (77,69) code, whose check matrix has only columns of odd
weight. Any such matrix corrects every single flip and flags every
double flip, and the bench checks that behaviour only, so the reference
model builds a matrix of its own and need not match the RTL's.

Cell striping
-------------

Word *w* of cell *c* is stored in bank *w*/2 (integer division) at address
2c + (w mod 2). Every cell has two consecutive words in each bank, so a
cell's eight words can be written or read in four banks at once.

Link entry and cell metadata
----------------------------

The link RAM holds one 16-bit entry per cell, ``link[c] = {meta(next),
next}``, where ``next`` is the cell that follows ``c`` in its queue and
``meta(next)`` is the 8-bit metadata of that following cell.

.. list-table:: Cell metadata
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Content
   * - ``start``
     - 7
     - A packet (idle packets included) starts in the cell
   * - ``first_offset``
     - 6:1
     - Byte offset of the first start, 0 when there is none
   * - ``end``
     - 0
     - A packet (idle packets included) ends exactly on the cell's last byte

A cell's metadata is written together with the pointer that leads to it, so
the queue manager keeps the head cell's metadata in a register of its own.

Transfer frame
--------------

A frame has 1,036 bytes and leaves as 259 downlink words.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bytes
     - Field
     - Content
   * - 0 to 1
     - Identifier
     - Version ``01``, SCID[7:0] from register ``SCID``, VCID[5:0]
   * - 2 to 4
     - Frame count
     - 24-bit count of the channel (or of idle frames), wrapping
   * - 5
     - Signaling field
     - 0x00
   * - 6 to 7
     - Insert zone
     - Register ``INSERT_ZONE``
   * - 8 to 9
     - M_PDU header
     - Five zero bits, then the 11-bit first-header pointer
   * - 10 to 1033
     - Data zone
     - 16 cells in queue order, or a short frame's cells and idle packet
   * - 1034 to 1035
     - Frame error control
     - CRC-16-CCITT over bytes 0 to 1033 (polynomial 0x1021, preset 0xFFFF,
       no reflection, no final inversion), inverted when the frame carries
       an uncorrectable word

Word *n* of the downlink carries bytes 4n to 4n+3 with byte 4n in
``dl_data[31:24]``, and ``dl_sof`` is 1 on word 0 only. The data zone starts
at byte 10, two bytes into word 2, so every 64-bit data word is shifted by 16
bits and spread over three downlink words.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Bytes
   * - 0
     - Identifier, frame count bits 23:8
   * - 1
     - Frame count bits 7:0, signaling field, insert zone
   * - 2
     - M_PDU header, data-zone bytes 0 and 1
   * - 3 to 257
     - Data-zone bytes 4n-10 to 4n-7
   * - 258
     - Data-zone bytes 1022 and 1023, CRC

For example, SCID 0xA7, channel 3 and count 0x123456 give the word 0
``0x69C31234``.

First-header pointer
--------------------

The first-header pointer is the byte offset within the data zone of the
first packet start, idle packets included. It is 0x7FF when no packet starts
in the data zone (a packet longer than one frame), and 0x7FE in idle frames.
The frame reader takes it from the metadata of the frame's cells: the first
cell with ``start`` set gives ``64 x index + first_offset``. In a short frame
whose cells hold no start, the pointer names the idle packet at offset 64k.

Idle packet and idle frame
--------------------------

An idle packet is a space packet with APID 0x7FF. Its header is ``07 FF C0
00`` followed by the length field (total bytes minus 7), and every data byte
is 0x55. Idle packets fill a port's cell on flush and the tail of a short
frame.

An idle frame carries VCID 63, its own 24-bit frame count, first-header
pointer 0x7FE and 1,024 data bytes of 0x55. It is sent whenever the framer
needs a frame and no channel is eligible, so the downlink never waits.

Short frame
-----------

A short frame carries *k* cells (1 <= k < 16), followed by one idle packet
of (16-k) x 64 bytes that starts at data-zone offset 64k. Because its last
cell has the end flag, the idle packet never lands inside a packet. For
example, a channel that receives one 100-byte packet and then stays quiet
holds 64 bytes in its first cell and 36 in its open cell. After the flush
timeout the port closes that cell with a 28-byte idle packet, and after the
frame timeout the channel sends a frame of two cells with first-header
pointer 0, the packet at bytes 0 to 99, the 28-byte idle packet at 100 and an
896-byte idle packet at 128.

Operation
=========

Allocation and enqueue
----------------------

A port opens a cell for a channel when the first byte for it arrives and the
channel has no open cell. The cell is taken from the free list, which is a
FIFO of cell numbers held in a 2P 256x16 macro. The queue manager grants one
allocation a cycle, in round robin among the requesting ports. Each port
keeps one open cell for every channel it owns.

The packer writes a word to the banks as soon as its eight bytes are in. Once
the write of a cell's eighth word has been granted, the port enqueues the
cell on its channel with the cell's metadata. It must not enqueue earlier,
because a write held back by a scrub hold could then be overtaken by the
frame reader's read of the same word. One enqueue is granted a cycle.

On a channel that holds cells, the queue manager writes ``link[tail] =
{meta, cell}`` and moves the tail. An enqueue on an empty channel writes no
link entry. It loads the head, head metadata and tail registers instead, so
the head metadata register always holds the metadata of the head cell.

No channel ever receives cells from two ports, because port *p* owns exactly
the channels *c* with *c* mod 4 = *p*. A port's APID table maps each packet
to one of its local channel indices *i*, and the channel is 4i + p. Packets
therefore never interleave inside a channel. With four channels every port
owns exactly one, so every packet of port *p* goes to channel *p*.

Eligibility
-----------

A channel is eligible for a full frame when it holds at least 16 queued
cells. It is eligible for a short frame when its age timer has reached
``FRAME_TIMEOUT`` and one of its first 16 queued cells has the end flag. The
short frame then carries the cells up to and including the last such cell.
The queue manager keeps this position as ``end_pos`` (0 when there is none)
and lowers it with every dequeue. A channel eligible for both sends a full
frame.

Each channel's age timer counts core cycles. It is held at 0 while the queue
is empty and restarts from 0 at every dequeue. A frame's dequeues come every
second cycle, so in effect the timer starts when the queue becomes non-empty
and again when a frame has been taken. The queue manager updates the timers
of all channels in turn, each one every ``NUM_VC`` cycles, so a channel may
become eligible for a short frame up to 2 x ``NUM_VC`` core cycles (8 at
four channels) after its timer passes ``FRAME_TIMEOUT``, never before.
``FRAME_TIMEOUT`` = 0 turns short frames off.

There is deliberately no rule on the free-list level. Under pool pressure
such a rule would make every channel with a cell eligible, and the downlink
would fill with short frames of the highest class.

Scheduler
---------

The scheduler decides each time the frame reader asks for a frame. It works
on a snapshot of every channel's eligibility and frame size taken at that
request, so the choice does not depend on how many cycles the search takes,
and cells that arrive meanwhile wait for a later frame.

Each channel has a class (0 to 3, 0 highest) and a quantum (1 to 255 cells,
a quantum of 0 is used as 1) from ``VC_CONFIG``. The lowest-numbered class
that has an eligible channel wins. Within it, deficit round robin picks the
channel. Each class has a pointer and each channel a deficit counter in
cells. Pointers and deficits are 0 after a core reset. The scheduler visits
the class's channels in increasing index order from the pointer:

* An eligible channel whose deficit is at least the frame's cell count is
  chosen. Its deficit drops by that count and the pointer stays, so a channel
  with a large quantum sends consecutive frames.
* An eligible channel with a smaller deficit gets its quantum added, and the
  pointer moves on.
* A channel that is not eligible has its deficit cleared, and the pointer
  moves on.

When no channel is eligible, the framer sends an idle frame.

As an example, let channels 1 and 3 be in class 1 with quanta 32 and 16, and
let both always have full frames. The other channels are in class 0 with
nothing queued, so class 1 wins every decision.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Frame
     - Visits
     - Deficit 1
     - Deficit 3
   * - 1
     - 1: credit 32, 3: credit 16, 1: send
     - 16
     - 16
   * - 2
     - 1: send
     - 0
     - 16
   * - 3
     - 1: credit 32, 3: send
     - 32
     - 0
   * - 4
     - 3: credit 16, 1: send
     - 16
     - 16
   * - 5
     - 1: send
     - 0
     - 16
   * - 6
     - 1: credit 32, 3: send
     - 32
     - 0

Channel 1 gets two frames for every one of channel 3, in the ratio of the
quanta. If a class-0 channel becomes eligible, it takes every frame until it
is no longer eligible, and class 1 keeps its pointer and deficits meanwhile.

Per-channel cell limit
----------------------

Every channel counts its occupancy, the cells allocated to it and not yet
freed (open, queued or being read). A port does not open a new cell for a
channel whose occupancy has reached ``VC_CELL_LIMIT`` = floor(256/NUM_VC).
It waits, and its FIFO fills until ``ingN_ready`` falls. At 8 or 12
channels, a port waiting for one channel also holds back its other channels,
since they share its FIFO.

The queue manager checks the limit when it grants an allocation, not the
port. The occupancy is stepped one cycle after a grant, so the check counts
a grant made in the cycle before as well. A port's own view of the count can
be a cycle late, and a check there could let a channel exceed its limit.

The limit keeps the pool shared fairly. Without it, a low-priority channel
that the downlink seldom serves could take every free cell, and a
high-priority port would then wait for cells that only the low-priority
frames release, which cancels the priority under saturation. With the limit,
all channels together can hold at most NUM_VC x floor(256/NUM_VC) <= 256
cells, so a channel below its limit always finds a free cell.

The limit also keeps the buffer from stalling. A channel can only be
blocked short of a frame while it holds at most 15 queued cells and one open
cell, and 16 x NUM_VC is below 256 for 4, 8 and 12 channels, so free cells
remain. A channel at its limit holds at least ``VC_CELL_LIMIT`` - 1 >= 20
cells queued or being read, so it is eligible or has a frame in flight.

Flush
-----

Every open cell has its own idle timer, which counts core cycles since a byte
was last written to it. A channel that waits for the allocation of its next
cell (at its cell limit, for example) has no open cell, so its timer stays at
0 until the cell is granted, whatever bytes wait for it. When the timer
reaches ``FLUSH_TIMEOUT`` and the
channel's stream is between packets (no packet of that channel is partly
written), the port pads the cell with an idle packet to its end and enqueues
it. If fewer than 7 bytes remain, the idle packet runs on to the end of the
next cell, so the flush takes two cells. In that case the padded first cell
is enqueued first, without waiting for the second cell, whose allocation may
have to wait (at the channel's cell limit, for example). The first cell can
then complete a frame, and the frame's cells, once freed, let the second
allocation through. ``FLUSH_TIMEOUT`` = 0 turns flushing off.

At 8 or 12 channels a port owns more than one channel, and it flushes one of
them even while it is receiving a packet for another. The timer and the
between-packets condition are kept per channel for this reason. At four
channels every port owns one channel, so the case does not arise.

With the reset values (4,096 and 65,536 core cycles), the last packet of a
quiet channel leaves the block no later than about 580 us after it arrived,
plus the wait for its turn in the scheduler.

Frame reader and framer
-----------------------

The frame reader asks the scheduler for a frame, then dequeues the frame's
cells from the queue manager, one every second core cycle, so 16 cells take
32 cycles. It asks for the next frame only after the queue manager has
answered the last dequeue of the frame before, because the scheduler reads
the channels' counts, and a count that still includes a cell in flight would
let it schedule that cell a second time. The reader computes the
first-header pointer from the cells' metadata and passes the frame
descriptor (channel, pointer, cell count, or idle) to the framer. It then
reads each cell's eight words through the crossbar, marks words that the
decoder found uncorrectable, and frees the cell once its last word has been
read.

The reader keeps two frames, so the next frame's cells are ready before the
current frame has left. It asks for the next frame as soon as one of its
slots is free, which is once the framer has taken that slot's frame and the
frame's last read has been granted (an idle frame has none). The framer
takes a frame start only while it is idle, after it has written the last
word of the frame before, so a start never overtakes the words of an
earlier frame. It takes the start of a frame with cells only once the reader
holds the frame's first data word, so that words 0 to 2 go out in
consecutive cycles even when the output FIFO is empty, as it is after a
downlink reset.

The framer writes the header, the data zone shifted by 16 bits, the idle
packet of a short frame, and the CRC into the output FIFO as 33-bit entries
(``sof`` and the word). It takes ``SCID`` and ``INSERT_ZONE`` when it starts a
frame, and keeps the 24-bit frame counts of every channel and of idle
frames. The CRC is inverted when any word of the frame was uncorrectable, so
the ground discards exactly that frame, and the frame is counted in
``BAD_FRAMES``. The framer's clock is gated off while it has no frame to
build.

Link loop
---------

The link loop is the reason for the rate of one dequeue every second cycle.
A dequeue hands out the head cell and reads its link entry, which gives the
next head two cycles later. When the same channel dequeues again in that
cycle, its cell comes from the link RAM's read register, through the pointer
bypass and the channel select, to the link RAM's read address, and this path
stays within one cycle. The 2P macro gives undefined data when one address
is read and written in the same cycle, so the queue manager compares the
addresses and takes the written entry instead of the macro's output.

A dequeue is the last of its queue when the count is 1 and no enqueue on
that channel comes in the same cycle. The last dequeue leaves the head
registers alone, since the link entry that it reads is stale, and an enqueue
on the empty channel may already have loaded a new head. When an enqueue
does come in the same cycle, the dequeue is not the last, and the head
follows the new link entry through the bypass.

Bank arbitration and scrub hold
-------------------------------

Each bank grants one access a cycle among six requesters: the four ports,
the frame reader and the scrubber. The scrubber wins when its slot is due,
the frame reader comes next, and the ports share what is left in round
robin. Only a scrub write-back, described below, goes before them all. A
port's request stays up until it is granted, so a delayed write is
never lost.

The granted access goes through a short pipeline. In the grant cycle the
bank selects the request, encodes a write, applies any error injection and
loads the result into the macro input register (address, data, code word
and the three enables), which is placed at the macros. The macros take the
access from that register in the next cycle with no logic between, so the
wire from the requesters, the arbiter and the encoder are all timed against
an ordinary register and not against the early macro clock. Accesses reach
the macros in grant order, so a read always sees every write granted before
it. For a read granted in cycle G:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - G
     - Arbitration, write mux, encoder, into the macro input register
   * - G+1
     - Macro access
   * - G+2
     - Read register, loaded straight from the macro outputs
   * - G+3
     - Decoder, into the decoded-word register
   * - G+4
     - Read data, corrected and flagged, leave the bank

The scrubber has one slot in every 64 cycles on each bank, in which it reads
the next word of its walk. When that word comes back with a single-bit
error in G+4, the bank writes the corrected word from its decoded-word
register back in the same cycle, ahead of every request. The scrubber holds
the bank against port writes from G+1 to G+3, so with its read and a
write-back the bank is closed to port writes from G to G+4, five core cycles
at most. A port write waits out the whole hold, the write-back cycle
included, so it can't fall between the scrub's read and its write-back and
be overwritten. Reads of the frame reader may still be granted during the
hold, since they change nothing. A walk covers all 2,048 words in 32,768
core cycles (273 us) and is counted in ``SCRUB_PASSES``. ``CTRL.scrub_en`` =
0 stops the scrubber at the end of its current slot, and ``scrub_en`` = 1
resumes the walk where it stopped.

Error injection and SEC-DED
---------------------------

A write of ``ERR_INJECT`` with ``arm`` set asks for a flip of ``bit_a`` (and
of ``bit_b`` when ``double`` is set) in the 77-bit code word of the next
word that the selected port writes. The bank applies the flip to the encoded
word of that write, and the arm then clears itself. A bit index above 76
flips nothing, and ``bit_a`` = ``bit_b`` flips one bit.

Every read is decoded. A single-bit error is corrected on the fly and counted
in ``ECC_CORRECTED``, and a double error is flagged and counted in
``ECC_UNCORRECTABLE``. Reads by the scrubber count too, so one injected
error is counted once or twice, depending on whether the scrubber reaches the
word before it is rewritten. With ``scrub_en`` = 0 every injected error is
counted exactly once, when the frame reader reads it.

Resets
======

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_cfg_n``,
``rst_ing_n``, ``rst_dl_n``). Each pin reaches only the synchronizers of its
domain. The reset synchronizer asserts the domain's reset asynchronously and
releases it after two rising edges of the domain's clock. ``test_mode``
bypasses the synchronizers, so that the tester drives the resets directly.
Where a reset must be seen in another domain (to clear the far side of an
asynchronous FIFO), the synchronized reset enters that side's reset
synchronizer as data. The receiving clock therefore both asserts and
releases it, two edges after the reset's own domain, and no register or pin
of a running domain changes between its clock edges because of another
domain's reset.

No port accepts a transfer while the logic behind it is in reset.
``ingN_ready`` is low while ``rst_ing_n`` or ``rst_core_n`` is active and
during the initialization sweep, ``dl_valid`` is low while ``rst_dl_n`` or
``rst_core_n`` is active, the AXI ready signals are low while ``rst_cfg_n``
is active, and ``cmp_ready`` and ``mmc_valid`` are low while ``rst_core_n``
is active. Each of them falls with the assertion of its own domain's reset,
with no clock edge needed. The core reset reaches ``ingN_ready`` and
``dl_valid`` through the far side's synchronizer, so ``ingN_ready`` falls at
the second or third rising edge of ``clk_ing`` after ``rst_core_n`` is
asserted, and ``dl_valid`` at the second or third rising edge of ``clk_dl``,
each together with the FIFO side behind it. A halfword taken before then
goes into the port FIFO and is cleared with it, and the parser tracks the
packet boundaries through it, so the packet cut is the one in progress when
``ingN_ready`` falls. The interface specification gives each reset's
outcome at the ports and the time to recover.

What each reset does alone
--------------------------

**Core reset.** All buffered cells are discarded, and the core then runs an
initialization sweep. It writes zeros, a valid code word, to all 512 words of
every bank and loads the free list with cells 0 to 255, which takes 512 core
cycles (4.27 us). ``ingN_ready`` stays low until the sweep ends. Frame counts
restart at 0, and both pass-through slices are cleared, so any beats held
there are lost. The ``clk_cfg`` registers are kept, and the counters are
cleared. The port FIFOs and the output FIFO are cleared as a whole.

Packet boundaries are tracked on the ``clk_ing`` side of each port, which a
core reset does not touch. The instrument, which is not reset, resumes its
packet when ``ingN_ready`` rises. The parser drops the rest of that packet,
marks the next header, and carries on from there. ``PORT_DROPPED`` counts the
loss when the packer takes the marked header from the port FIFO, so a drop
whose marked header is cleared from the FIFO by a second core reset is not
counted. At most one packet per port is cut, and every packet whose header is
accepted after the sweep is delivered.

**Ingress reset.** ``rst_ing_n`` resets the parsers and the write sides of
all four port FIFOs, and the FIFOs are cleared as a whole. Their read sides
follow at the second or third rising edge of ``clk_core``, so the packers may
take up to two more halfwords of the cut packet from the FIFOs first. A packer that was
inside a packet pads it with 0x00 bytes to the length in its header and
counts it in ``PORT_TRUNCATED``, so the channel's stream stays parseable. If
the cut came inside the header, the missing header bytes are zeros too, which
makes a 7-byte packet with length field 0. Halfwords still in the FIFO are
lost with it (at most 17 per port). The instrument front ends are reset with
``rst_ing_n``, and after it the first halfword of every port is a header.

**Downlink reset.** ``rst_dl_n`` clears the output FIFO and the output
registers. The framer drops the frame it is building at once and signals the
frame reader (``fr_abort``). The reader discards the words it has in flight
for the framer and frees the remaining cells of that frame without reading
them. If it had already read the whole frame, it starts the next frame again
from its first word. At most two frames are lost, the one
being sent and the one behind it, and their frame counts are not used again,
so the ground sees a gap in the channel's frame count. The first word after
the reset is word 0 of a new frame, within 64 ``clk_dl`` cycles of the
release. The rest of the core keeps running, and the ports fill the buffer
meanwhile.

**Configuration reset.** ``rst_cfg_n`` returns every register to its reset
value, counters included, and clears a pending error injection. The core
keeps running and sees the new settings at a clock edge. Frames started after
that carry the reset values of ``SCID`` and ``INSERT_ZONE``, and packets whose
header arrives after it go to local channel 0 of their port, channel *p*,
since the APID tables are cleared.

Synchronous assertion between clk_core and clk_cfg
--------------------------------------------------

``clk_core`` and ``clk_cfg`` are related, and the paths between them are timed
as ordinary paths, so a register of one domain that drives logic in the other
must change only at a clock edge. An asynchronous reset breaks that. For
example, a configuration reset would clear ``FRAME_TIMEOUT`` at an arbitrary
moment, while the core keeps running and compares it, and the capture in
``clk_core`` could violate setup. A core reset would likewise clear counters
and status while ``clk_cfg`` reads them. The timing tools check the reset's
recovery at the register that is cleared, but not the paths that leave it.

The registers whose outputs cross between these two domains (the
configuration registers read by the core, and the counters and status read
by ``clk_cfg``) therefore take a reset that is asserted and released
synchronously. It is the reset pin taken through a two-flop synchronizer
of its own, beside the domain's reset synchronizer, so it applies from the
second rising edge after the pin falls until the second edge after it
rises. Everything else uses the asynchronous assertion and
synchronous release. Crossings through ``clk_ing`` and ``clk_dl`` need no
such copy, because every signal that crosses there, a reset included, goes
through a synchronizer or a Gray-coded pointer. A reset reaches the far side
of a FIFO only as the data input of that side's reset synchronizer.

Minimum reset length
--------------------

Entering reset needs no clock edge, because assertion is asynchronous. Some
things are done at clock edges while the reset is held, though. The
synchronous-assertion stage takes its value at an edge of its own clock, a
receiving domain's reset synchronizer takes the reset in at two of its own
edges, and units that act on a reset (the packer's truncation, the framer's abort) see
its synchronized level. We ask that each reset cover two rising edges of
every clock that must observe it, after one more period for the edge that
the asynchronous pin may miss. That is three periods of the slowest such
clock.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Reset
     - Must clear
     - Slowest clock
     - Need
   * - ``rst_core_n``
     - Core units, pass-through slices, initialization sweep start, both
       sides of the port FIFOs and the output FIFO, counters and status
     - clk_dl (20 ns)
     - 60 ns
   * - ``rst_ing_n``
     - Parsers, port FIFOs on both sides, packers' truncation
     - clk_ing (10 ns)
     - 30 ns
   * - ``rst_dl_n``
     - Output registers, output FIFO on both sides, framer abort
     - clk_dl (20 ns)
     - 60 ns
   * - ``rst_cfg_n``
     - AXI slave, registers, interrupt, configuration seen by the core
     - clk_cfg (16.667 ns)
     - 50 ns

The minimum length of every reset is 100 ns (5 ``clk_dl`` cycles, 12
``clk_core`` cycles), asserted while all four clocks run. This covers each
need with at least 40 ns to spare, and one figure lets the chip drive all
four pins from one reset generator. The testbench applies each reset at
exactly this length. The recovery that follows the release (the sweep, the
synchronizers) is not part of the minimum length.

Reset distribution
------------------

Each synchronized reset leaves its synchronizer through the test-mode
bypass and drives every asynchronous reset pin (``RESET_B``) of its domain.
The core reset alone drives about 1,940 pins. The flow gives each net with
32 or more reset pins a balanced buffer tree in the clock-tree stage, just
before the clock tree is built. Its leaves are ``sg13g2_buf_4`` beside up to
eight pins (Liberty's fanout limit), the next level ``sg13g2_buf_8`` and the
levels above ``sg13g2_buf_16``, the last of them beside the bypass gate.
The loads are cut into location clusters of equal count, so every pin sits
at the same depth. The core reset gets four levels.

Without the tree, placement's repair left chains of up to nine
``sg13g2_buf_1`` and ``sg13g2_buf_2`` on the core reset, with 0.88 ns of
slew and 277 fF on one ``sg13g2_buf_2``, and the worst recovery slack was
+1.76 ns at slow on the eco-1 layout. With the tree it is +4.94 ns on the
final layout of run release-1, and it was +1.62 ns without the tree on an
earlier placement of the same design.
``scripts/reset_timing.tcl`` reports the worst recovery and removal slack
per reset:

.. list-table:: Run release-1, final layout with extracted parasitics
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Reset (synchronizer)
     - Pins
     - Recovery, slow (ns)
     - Removal, slow
     - Recovery, fast
     - Removal, fast
   * - ``u_rst_core``
     - 1,928
     - +4.94
     - +1.59
     - +6.81
     - +0.61
   * - ``u_rst_port``
     - 148
     - +5.49
     - +1.73
     - +7.07
     - +0.62
   * - ``u_rst_ing``
     - 88
     - +6.90
     - +1.86
     - +8.63
     - +0.66

In shift, ``test_mode`` passes the reset ports straight to the pins. The
SDC bounds each port to half a tester period and drops its hold check, so
only recovery is timed there.

Throughput
==========

The downlink takes one 32-bit word every ``clk_dl`` cycle, 200 MB/s. A frame
of 259 words lasts 259 x 20 ns = 5.18 us, which is 621.6 core cycles. Its
data zone is 1,024 of its 1,036 bytes, so the packet payload leaves at up to
197.7 MB/s. The requirement is that every ``clk_dl`` cycle with ``dl_ready``
high carries a word of a data frame without idle fill while all four ports
stream and the scrubber runs. The testbench's workload run prints
``dl_words`` and ``dl_cycles`` over its window, and their ratio must reach
1.0.

Each port can deliver one halfword every 10 ns, 200 MB/s, so four ports bring
up to 800 MB/s, four times the downlink. In core cycles that is 6.67 bytes,
or 0.83 words, a cycle. The buffer therefore fills and ``ingN_ready`` throttles
the ports, and the downlink is the bottleneck, as intended. One port alone
writes a word about every 4.8 core cycles.

The downlink reads 1,024 bytes every 621.6 cycles, 0.21 words a cycle. The
four banks offer four accesses a cycle. The scrubber takes at most five
cycles in every 64 on each bank (7.8%), which leaves 3.69 words a cycle, and
ports and reader together ask for 1.04, 28% of that. Since every cell is
striped over all four banks, each bank sees a quarter of the load.

A port's write waits at most about ten cycles: five for a scrub hold, two for
the reader and three for the other ports. At full rate the port brings 17
bytes in that time, and its FIFO holds 32, so bank contention alone never
lowers ``ingN_ready``.

The link loop allows one dequeue every second cycle, so the frame reader
walks 16 cells in 32 cycles, about 5% of a frame's 621.6 cycles. It reads 128
words per frame, 32 from each bank. The 32-entry output FIFO covers 640 ns of
downlink, which is 77 core cycles to bridge the reader's start of the next
frame.

Floorplan and clocking
======================

Outline
-------

The core is a 1.6:1 rectangle, long west to east, sized so that the standard
cells after the scan swap plus the macros fill 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells after scan swap (estimate)
     - 0.700 mm²
   * - 4 x 512x64 (784.48 x 191.34 um)
     - 0.600 mm²
   * - 4 x 512x16 (236.8 x 191.34 um)
     - 0.181 mm²
   * - 2 x 2P 256x16 (419.95 x 136.97 um)
     - 0.115 mm²
   * - Macros together
     - 0.897 mm² (896,688 um²)
   * - Cells and macros
     - 1.597 mm²
   * - Core at 52%
     - 3.071 mm²

A width of sqrt(1.6 x 3.071 mm²) gives a core near 2,215 x 1,385 um
(2,216.5 x 1,385.3 um before rounding). The cell area above is the plan's
estimate. Scan flops alone are about 7,200 x 64 um², 0.46 mm², which is why
the outline is sized after the swap.

At RTL freeze the outline was computed from the scan-swapped netlist at four
channels and fixed:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Flops
     - 7,966
   * - Standard cells after scan swap
     - 891,881 um²
   * - Macros
     - 896,688 um²
   * - Core (rows of 3.78 um, sites of 0.48 um)
     - 2,346.72 x 1,466.64 um (3.442 mm²)
   * - Die (10 um margin, rounded to the grid)
     - 2,366.88 x 1,489.32 um (3,525,042.8 um²)
   * - Utilization
     - 52.0%

The floorplan script still sizes the outline from the netlist on every run,
prints both, and stops when the fixed outline is more than one point away
from 52%.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - Instance
     - Kit macro (size in um)
     - Place
     - Orientation and pins
   * - ``u_bank0/u_data/u_mem``, ``u_bank1/u_data/u_mem``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34)
     - NW and NE corners, flush with the north edge
     - R0, pins face south
   * - ``u_bank2/u_data/u_mem``, ``u_bank3/u_data/u_mem``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34)
     - SW and SE corners, flush with the south edge
     - MX, pins face north
   * - ``u_bankN/u_code/u_mem``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (236.8 x 191.34)
     - Below (north row) or above (south row) its data macro at the west or
       east edge, with an 80 um channel
     - Pins face the data macro's pin edge
   * - ``u_qm/u_free/u_mem``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 x 136.97)
     - Centre of the north edge, flush with it
     - R0, pins face south
   * - ``u_qm/u_link/u_mem``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 x 136.97)
     - Below the free list with an 80 um channel
     - R0, pins face south

The macros block Metal1 to Metal4, and Metal5 runs west to east, so no
north-south signal can cross a macro. The placement keeps north-south
corridors open between the macro groups. The plan put the two 2P macros side
by side at the centre, where they formed a wall of 880 um that nets and
clock branches from north to south had to go round (run route-2 measured a
net routed 1,162 um against 411 um of half-perimeter). They now stand one
above the other at the centre of the north edge, between the northern data
macros, with the instrument pins either side. Each bank's arbiter, encoder,
read register and decoder sit along its data macro's pin edge. The queue
manager, scheduler and frame reader sit in the centre below the 2P macros. The
pass-through corridor runs along the mid-line on Metal3 and Metal5. Macro
positions and channel widths are refined from the first placement's
congestion map, and a script places the macros by master and instance name.
BIST pins are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - North
     - ``ing0_*`` to ``ing3_*``, ``clk_ing``, ``rst_ing_n``
     - In the gap between the two northern data macros, ports 0 and 1 west
       of the queue macros and ports 2 and 3 east of them, with the port
       FIFOs and packers below
   * - South
     - ``dl_*``, ``clk_dl``, ``rst_dl_n``, ``s_axi_*``, ``irq``, ``clk_cfg``,
       ``rst_cfg_n``, ``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``
     - In the gap between the southern data macros, with the framer, output
       FIFO and register block above them
   * - West
     - ``cmp_*``
     - At mid-height
   * - East
     - ``mmc_*``
     - At mid-height

Every data pin has one buffer, placed beside the pin after global placement,
so the wire to the logic lies behind that buffer and the port net is a few
micrometres long. The chip then sees a pin capacitance that the timing
models hold exactly. In run rebuild-1 the placer had pulled these buffers up
to 750 um towards their logic, and four of port 1's inputs differed from
flat timing by up to 34 ps in the models.

Power grid
----------

The grid has Metal1 rails, Metal5 straps west to east and TopMetal1 straps
north to south, with the ``VDD`` and ``VSS`` block pins on TopMetal1. Every
SRAM gets Metal5 straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins. TopMetal2 is left empty for the chip. Static IR drop must stay under 3%
on each rail at the workload's power, measured from the TopMetal1 pins, with
the grid within the technology LEF's DC current limits.

Clock plan
----------

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 40

   * - Clock
     - Sinks
     - Insertion limit (slow)
     - Plan
   * - ``clk_core``
     - About 6,000 flops, 12 macro clock pins
     - 3.0 ns
     - Register tree from the south-centre pin, mean latency 2.4 ns,
       unscheduled flops within 0.6 ns
   * - ``clk_cfg``
     - About 1,000 flops
     - 2.7 ns
     - Latency within 0.3 ns of the ``clk_core`` register mean
   * - ``clk_ing``
     - FIFO write sides and parsers near the north edge
     - 2.7 ns
     -
   * - ``clk_dl``
     - FIFO read side and output registers
     - 2.7 ns
     -

The ``clk_cfg`` limit of 2.7 ns and the 0.3 ns match together cap the
``clk_core`` register mean, which is why it is planned at 2.4 ns and not
higher.

Skew schedule
-------------

The scheduled sinks are the clock pins of the ten macros, twelve pins in all.
Each is planned 1.1 ns before the ``clk_core`` register mean, about 1.3 ns
at the slow corner. The corner macros are some 1.9 mm of wire from the clock
pin and can just reach this with a direct trunk. The macro clock pins are
taken off the net before clock-tree synthesis and hung on a chosen level of
the register tree afterwards. No register group is scheduled, so the
pass-through slices and the scan chains see no offset. The fast-corner plan
is what the same tree gives, and it is taken from the first clock-tree run
and then fixed. Each sink must end within 150 ps of its plan at both
corners.

The table below is generated, not written by hand. ``make views`` measures
every scheduled sink and every clock's registers on the final layout, at
each corner in a session of its own, from the routed netlist and its
extracted parasitics under the functional constraints, and
``scripts/skew_table.tcl`` writes the table. A sink is listed as FAIL when it
is more than 150 ps from its plan at either corner, and the table fails to
build when a sink or a figure is missing. The fast figures rest on the
SRAMs' -55 C view, which the kit offers in place of -40 C.

.. include:: skew_schedule.inc

Clock-path transition
---------------------

Both modes limit the transition on every pin of every clock network to
0.25 ns (``set_max_transition -clock_path``). That covers the clock ports,
the tree's buffers and delay cells, the clock gates, the scan lockup
latches, and the clock pins of the flops and SRAMs. The tree is built to
meet it at the slow corner, and ``make checks`` measures it on the final
layout at slow and fast in both modes.

The limit comes from the slow Liberty views, where the clock slew moves the
sinks' timing most. In every table the clock-transition axis reaches at
least 0.516 ns, so nothing below that is extrapolated, but the points are
sparse and the SRAM hold grows quickly with slew:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Cell and table
     - Clock-transition points (ns)
     - Figure at those points (ns)
   * - ``sg13g2_sdfrbpq_1`` CLK to Q, ``cell_rise`` at 0.0234 pF
     - 0.019, 0.097, 0.174, 0.329, 0.641
     - 0.392, 0.435, 0.469, 0.522, 0.596
   * - ``sg13g2_sdfrbpq_1`` D ``setup_rising``, ``hold_rising``
       (``CONSTRAINT_4x4``, D at 0.019 ns)
     - 0.019, 0.516
     - setup 0.318, 0.222; hold -0.240, -0.157
   * - ``sg13g2_slgcp_1`` CLK to GCLK and GATE setup and hold
     - as the flop
     - as the flop
   * - 512x64 SRAM ``A_ADDR`` ``hold_rising``, address at 0.107 ns
     - 0.107, 0.192, 0.350
     - 0.849, 0.923, 1.060
   * - 512x64 SRAM ``A_DIN`` ``hold_rising``, data at 0.107 ns
     - 0.107, 0.192, 0.350
     - 0.990, 1.014, 1.044
   * - 512x64 SRAM ``A_CLK`` to ``A_DOUT``, ``cell_rise`` at 0.010 pF
     - 0.107, 0.192, 0.350
     - 6.481, 6.496, 6.529

The SRAM's own ``max_transition`` on ``A_CLK`` is 0.595 ns, which leaves
the hold far off the figures that the hold budget was written with. At
0.25 ns the address hold interpolates to 0.97 ns and the data hold to
1.03 ns. That is 0.12 ns and 0.04 ns above the small-slew figures that
"Hold at the SRAM inputs" uses, and inside the 0.475 ns and 0.275 ns that a
register at the mean has there. At 0.35 ns the address would take 0.21 ns.
The flop's clock-to-output at 0.25 ns lies between its characterized
points at 0.174 and 0.329 ns, and its setup and hold are interpolated over
one step from 0.019 to 0.516 ns, so keeping the clock well inside the first
half of that step keeps them close to the figures the tables were
characterized at.

On the routed and extracted eco-1 layout the worst clock pin read 0.243 ns
at slow. It was a register that hung on a ``sg13g2_buf_4`` delay stage,
which drove two SRAM address registers 690 um apart from the middle.
Delay stages now go in front of the leaf buffer, or end in a
``sg13g2_buf_16`` beside their registers, and registers that the tree
builder hangs on inner tree nets move to a leaf. Each clock's root buffer
stands by its port, so the port no longer drives the 440 um of wire to the
tree's root buffers (0.21 ns at the first delay cell before). On the final
layout of run release-1 the worst pin reads 0.179 ns at slow (0.128 ns at
fast), a leaf buffer behind the clock gate of port 3.

Hold at the SRAM inputs
-----------------------

The SRAM inputs need a large hold time, largest at the slow corner: 0.85 ns
on the address and 1.05 ns on data and mask at small slews (0.34 ns and
0.41 ns at fast). The early macro clock pays for it. For a register that
launches at latency L\ :sub:`reg` into a macro clocked at the register mean
M minus the offset, the hold slack is

  slack = offset + (L\ :sub:`reg` - M) + t\ :sub:`cq,min` + t\ :sub:`wire` -
  t\ :sub:`hold` - 0.05 ns

with 0.05 ns of hold uncertainty. Clock-to-output and wire of the shortest
path come to about 0.275 ns. With an offset of 0.9 ns, data and mask were
left with +0.075 ns for a register at the mean, and a register 0.3 ns early
missed by about 0.2 ns. With 1.1 ns a register at the mean has +0.275 ns on
data and mask and +0.475 ns on the address, but one 0.3 ns early would still
miss by 0.025 ns. The offset is therefore 1.1 ns, and every register that
drives a macro must stay at or after the ``clk_core`` mean. In the banks
these are the macro input registers, which sit at the macros and hang on
the register tree like any other flop. That meets the hold by clock offset
instead of by some 800 hold buffers, and the read path gains the same
1.1 ns. Paths that still miss get delay cells, within 2% of
cell area.

Timing budgets
--------------

All figures are at the slow corner with 5% derate, the slow SRAM views and
scan flops. The 512-word macros' clock-to-output is 6.80 ns with derate, the
2P macros' 5.40 ns, and 0.30 ns covers the capturing flop's setup and the
wire. The 1.16 ns in the macro input rows is the 1.1 ns schedule plus the
derate on the clock paths past their common point.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Budget
     - Note
   * - Bank macro to read register
     - 8.333 - 0.25 - 6.80 - 0.30 = 0.98 ns, plus 1.1 ns of early clock
     - No logic between macro and register
   * - Bank request register to macro input register
     - 8.333 - 0.25 - 0.20 = 7.9 ns
     - Wire from the requester, arbiter, grant fanout, write mux, encoder
       and injection mask, into a flop with about 0.2 ns of setup
   * - Macro input register to bank address, data and mask
     - 8.333 - 0.25 - 1.16 + 0.6 = 7.5 ns
     - Setup of these pins is about -0.6 ns. Only clock-to-output and the
       short wire at the macro use it.
   * - Macro input register to ``A_MEN``, ``A_WEN``, ``A_REN``
     - 8.333 - 0.25 - 1.16 - 0.42 = 6.5 ns
     - Enable setup is +0.3 to +0.4 ns. Only clock-to-output and the short
       wire at the macro use it.
   * - Link RAM to link read register
     - 8.333 - 0.25 - 5.40 - 0.30 = 2.4 ns, plus 1.1 ns of early clock
     -
   * - Link read register to link RAM address
     - About 5 ns of logic
     - Bypass compare, pointer mux, channel select
   * - ``cmp_*`` input to slice 1
     - 8.333 - 4.2 - 0.25 = 3.9 ns
     - Slice 1 within 150 um of the west edge
   * - Slice 1 to slice 2
     - 8.333 - 0.25 = 8.1 ns across about 1.9 mm
     - Buffered on Metal3 and Metal5
   * - Slice 2 to ``mmc_*`` output
     - 8.333 - 4.6 - 0.25 = 3.5 ns
     - Slice 2 within 150 um of the east edge
   * - ``ingN_*`` in and out
     - 10.0 - 4.5 - 0.3 = 5.2 ns
     - 3% uncertainty on ``clk_ing``
   * - ``dl_*`` in and out
     - 20.0 - 8.0 - 0.6 = 11.4 ns
     - 3% uncertainty on ``clk_dl``
   * - ``s_axi_*`` and ``irq``
     - 16.667 - 7.5 - 0.5 = 8.67 ns
     - 3% uncertainty on ``clk_cfg``

Port budgets count from the mean clock arrival at the registers. Setup is
checked at the slow corner (1.08 V, 125 C) with OCV, and hold there and at the
fast corner (1.32 V, -40 C). Setup uncertainty is 250 ps on ``clk_core`` and
3% of the period elsewhere, hold uncertainty 50 ps everywhere.

The kit has no -40 C view of the SRAMs. Their -55 C view stands in at the
fast corner in the flow, in sign-off and in the hand-off timing models, so
every fast figure that passes through an SRAM is a -55 C figure.

Scan and clock gating
=====================

The design has full scan with eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, of about 1,000 flops each. In the RTL the scan inputs are
unread and the outputs tied to 0. The flow swaps the flops for scan flops
after the floorplan and stitches the chains by location after global
placement. A chain that passes from one clock's tree to another gets a
lockup latch, because in shift mode the four trees, though fed by one tester
clock, differ in insertion delay. No chain ends on a synchronizer's first
stage.

The clock gates are ``sg13g2_slgcp_1`` cells behind the ``vcb_clock_gate``
wrapper, with ``scan_en`` on their test enable, so every gated flop shifts.
There is one gate per port on ``clk_ing`` (parser and FIFO write side), one
per port packer on ``clk_core`` and one on the framer, nine in all.

ECO 1: the error log
====================

Release 1.0 was signed off at commit c7f3a21 (run release-1). Revision 1.1
adds the two error-log registers of the interface specification's section
Error log, ``ECC_UNCORRECTABLE_ADDR`` at 0x194 and ``ECC_CORRECTED_ADDR`` at
0x198, and ``VERSION`` reads 0x5643_0101. The change is made as a functional
ECO on release 1.0's final database, so that the released layout stays as it
was signed off wherever the change does not reach.

Design
------

The frame reader's error event comes about five core cycles after its read
was granted, when its request registers already hold a later word, since a
read issues every cycle. The reader therefore keeps the bank and address of
each granted read in a two-entry queue, pushed at the grant and popped when
the word returns. Every bank returns a read four cycles after its grant, so
words return in grant order, and the reader never has more than two reads in
flight, because each read reserves one of the two places of its return
buffer and nothing issues after an abort until the reads in flight have
returned. An abort leaves the queue alone, since the discarded reads still
return and still count their errors. The event registers carry the popped
bank and address beside the event.

The scrubber's bank and address registers hold through its slot, so its
event, which comes in phase 6 of the slot, only needs its bank brought out.

The log sits in ``regs`` on ``clk_core`` beside the counters, with the same
clear (the core write of its address) and the same synchronous resets. A
register on ``clk_cfg`` would miss an event that lasts one core cycle in the
first half of a ``clk_cfg`` cycle. Each entry holds 13 bits: valid, source,
bank and address. It loads the event of the cycle whenever it is invalid or
being cleared, so an event in the cycle of a clear is kept, and the
scrubber's event is taken when both come in one cycle.

How the change is built
-----------------------

Release 1.0's RTL, bench, reference model, constraints and flow stay as they
are, so ``make`` still rebuilds the release's database, and its stage
hashes stay those of run release-1. Every RTL, bench and model change is a
patch in ``eco/eco1/``, which ``make eco1-src`` applies to a copy in
``build/eco1/src/``. The ECO itself is the make stage ``eco1``
(``FLOW_VARIANT`` ``eco1``), a sequence of Tcl scripts on release 1.0's final
database:

#. Synthesize the patched RTL with the release's synthesis settings.
#. Copy the fan-in cones of the new registers and of the registers whose
   next-state function changed into the database. Registers keep their
   names between the two netlists, gates and nets do not. Sweep the gates
   that no longer drive anything.
#. Place the new cells in free space beside the logic they connect to, with
   every release cell locked, so that no release cell moves.
#. Connect each new flop's clock pin to an existing leaf of its clock that
   drives fewer than eight sinks (the kit's fanout limit) and is close
   enough for the clock-pin transition limit of 0.25 ns.
#. Put the new flops on a scan chain between two ``clk_core`` flops and
   write the new chain definition, then repair shift hold under the shift
   constraints.
#. Route the touched nets incrementally, repair setup, hold, slew and
   capacitance in rounds on extracted parasitics, then antennas, fill and
   the GDS.
#. On the routed layout, extract and give every release net that gained new
   loads and has less than 0.1 ns of setup slack a buffer for those loads
   (make stage ``eco1_round``). The repair of step 6 leaves release nets
   alone, so a release net that the new loads slow down is mended here.
   Clock nets and clock pins are left to step 4.

Sign-off of the ECO is the level ``vcb_eco1`` with the same locked limits,
the patched copy as its design, the resynthesized netlist and the ECO's
database. Its ``[frozen]`` table starts from release 1.0's final database
and keeps ports, pins, pin order, outline, placement and the clock tree,
except for the new flops (new sinks of the tree) and the swept gates.

Targets of the ECO
------------------

The targets follow from the size of the patch, and the sign-off
configuration holds them as goals on the frozen figures. The resynthesized
cones of the 61 new flops and of the 15 changed registers (bits 31, 30 and
10 to 0 of ``s_axi_rdata``, and the SLVERR bit of ``s_axi_rresp`` and
``s_axi_bresp``) hold 1,053 gates, and 48 tie cells give their constants,
1,162 cells in all. Where a gate computes what a release net already
carries, the ECO takes that net instead of a copy, which only lowers the
count. Fanout and repair buffers, antenna diodes and any new clock leaf
buffer come on top. We allow 40% of the patch for them, so at most 1,650
cells are added. Copied without any reuse, the old cones of the changed
registers leave 565 gates that drive nothing else, so at most 600 cells may
be removed. No release cell may move or change size.

The router also moves wires of nets that the ECO did not touch, wherever
they share a routing region with a touched net. In release 1.0's own ECO,
32 touched nets gave 104 rerouted nets, 3.25 times as many. ECO 1 touches
about 2,000 nets (the new cells' nets and the release nets that gained or
lost a pin), so the goal allows 6,500 rerouted nets.

ECO 2: the reset and handshake repairs
======================================

Revision 1.2 repairs four rules of this specification and the interface
specification that release 1.1 breaks. It adds no feature, and ``VERSION``
still reads 0x5643_0101, so software cannot tell revision 1.2 from 1.1 by
that register.

Design
------

The rules that changed are stated where they belong: the framer's start of
a frame with cells (section Frame reader and framer), the idle timer of a
channel without an open cell (section Flush), the reset crossings into each
FIFO side (section Resets), and the AXI slave's ready signals while a
response waits (interface specification, section Register interface). What
follows is given only here.

A reset reaches the far side of each asynchronous FIFO only as the data
input of that side's reset synchronizer (section Resets). ``vcb_reset_sync``
has a second reset input for it, which the two stages take in at the
receiving clock's edges. This covers the write side of the port FIFOs
(``rst_core_n`` on ``clk_ing``, which gives ``ingN_ready``), their read side
(``rst_ing_n`` on ``clk_core``, which the packers sample), the output FIFO's
write side (``rst_dl_n`` on ``clk_core``, which gives the framer's
``ofifo_full`` and its clock-gate enable) and its read side (``rst_core_n``
on ``clk_dl``, which gives the downlink pins). The synchronizers run on the
free-running clocks, so that a side whose clock is gated (a port's write
side while the instrument is idle) still sees the reset. The four port
FIFOs share one synchronizer for their write sides (``u_rst_port_ing``) and
one for their read sides (``u_rst_port``), which also keeps synthesis from
merging four identical copies. In ``test_mode`` both reset inputs pass
straight through.

How the change is built
-----------------------

Release 1.0's RTL, bench, model, constraints and flow stay as they are.
ECO 2's RTL and bench changes are patches in ``eco/eco2/``, which ``make
eco2-src`` applies after ECO 1's patches to a copy in ``build/eco2/src/``.
The reset synchronizers of every FIFO side change, with the reset trees
behind them, so the change is not copied into release 1.1's database.
Instead ``make eco2-layout`` lays the patched copy out anew into
``build/flow_eco2/``, with release 1.0's flow, constraints, settings and
floorplan. Every pin is placed at its position in release 1.0's layout,
which ``make eco2-pins`` writes to ``flow/eco2_pins.tcl``, since the pin
placer would otherwise order the pins of each edge by the new netlist.
After the clock tree is finished, and before the timing repair, its SRAM
clock chains are trimmed (``flow/cts_post_trim.tcl`` sources
``flow/sram_trim.tcl``): one change at a time, a pad stage of a chain takes
another buffer or delay cell, or a stage is added or removed, whichever
brings the pin closest to the skew schedule's latency at the slow corner on
placement estimates, until each SRAM clock pin is within 20 ps of it (the
stage's log warns of a pin left further off). Whole ``sg13g2_buf_4`` stages
of about 0.14 ns, which the clock tree's finishing adds, leave a chain up to
a stage off, and routing adds more where a chain goes round a macro. Its
ECO rounds on the routed design check every
signal net, where release 1.0's check the SRAM nets alone: a pin within 3%
of a Liberty limit at the slow corner gets a buffer beside its driver, or,
at an SRAM input over its slew limit, beside the pin. The same rounds judge
hold at the fast corner in each mode under the sign-off constraints, one
mode in a timing session of its own (``flow/eco_hold.tcl``): an endpoint
with less than 10 ps of hold slack gets a delay cell
(``sg13g2_dlygate4sd1_1``) beside it, provided its setup slack at the slow
corner is at least 1 ns in both modes; otherwise the round stops. The flow
repairs shift hold after the clock tree, and a port budget is set against
the mean clock arrival of the layout in hand, so an input path such as
``scan_in`` into the first flop of a chain can end below zero only on the
routed and extracted layout. Sign-off is the level
``vcb_eco2`` with the same locked limits. Its ``[frozen]`` table holds the
ECO rounds to buffers, as release 1.0's does, and ``make lef-pins`` requires
the abstract's pins to equal release 1.0's.

Each repair has a directed test in the bench patch (``dl_reset_gapless``,
``flush_cell_wait``, ``axi_response_wait`` and ``reset_edges``), and ``make
eco2-bench-before`` requires each to fail on release 1.1's RTL.

Related documents
=================

The ports, the register map and the outcome of every collision are given in
the interface specification. The queue protocol and the link pipeline are
model-checked, and the protocol models document says what those models cover.
Its section Decisions gives the reason behind the enqueue, dequeue, framer,
scrub-hold and flush rules of section Operation.
The integration notes give what the chip must provide and may rely on, with
the hand-off views and the figures of the last layout run, and the design
review lists the faults found in the plan and their fixes.
