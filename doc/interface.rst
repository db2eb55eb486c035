======================================
vcb interface specification
======================================

Four instrument front ends deliver packets to ``vcb`` on the north edge. On
the south edge the downlink modulator takes frames and the processor reaches
the registers over AXI4-Lite. The bus from the compression engine (west) to
the mass-memory controller (east) passes through. Packets and frames follow
the specification's section Data formats, and the behaviour behind the ports
is that of its section Operation.

Every output is driven from a flop, and no input reaches an output through
logic alone. All budgets count from the mean clock arrival at the registers,
with the driver ``sg13g2_buf_4`` on inputs and 10 fF on outputs.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 120 MHz core clock
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - 60 MHz, from the same divider, rising edges aligned with
       ``clk_core``
   * - ``clk_ing``
     - in
     - 1
     -
     -
     - 100 MHz from the instrument front ends, asynchronous
   * - ``clk_dl``
     - in
     - 1
     -
     -
     - 50 MHz from the downlink modulator, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - none
     - Core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - none
     - Configuration reset, active low
   * - ``rst_ing_n``
     - in
     - 1
     - async
     - none
     - Ingress reset of all four ports, active low
   * - ``rst_dl_n``
     - in
     - 1
     - async
     - none
     - Downlink reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - none in func
     - 1 in test: bypasses the reset synchronizers. 0 in func
   * - ``scan_en``
     - in
     - 1
     -
     - none in func
     - 1 in shift, also opens every clock gate. 0 in func
   * - ``scan_in``
     - in
     - 8
     - tester clock
     - shift only
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     - tester clock
     - shift only
     - Scan chain outputs, 0 in the RTL

Instrument ports (north), N = 0 to 3
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``ingN_valid``
     - in
     - 1
     - clk_ing
     - 4.5 ns in
     - A halfword is offered
   * - ``ingN_ready``
     - out
     - 1
     - clk_ing
     - 4.5 ns out
     - The port takes a halfword
   * - ``ingN_data``
     - in
     - 16
     - clk_ing
     - 4.5 ns in
     - Halfword, first byte in bits 15:8

A halfword is taken at a rising ``clk_ing`` edge where ``ingN_valid`` and
``ingN_ready`` are both high. The instrument may pause at any point, within a
packet too, by holding ``ingN_valid`` low. ``ingN_ready`` is high while the
port's FIFO has room, outside the resets and the sweep given below. It falls
when the FIFO fills, which happens when the packer waits for a channel at its
cell limit or when the downlink can't keep up with the ports. Packets follow
the port convention, and the first halfword after ``rst_ing_n`` is a header.

Downlink (south)
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``dl_data``
     - out
     - 32
     - clk_dl
     - 8.0 ns out
     - Frame word, first byte in bits 31:24
   * - ``dl_valid``
     - out
     - 1
     - clk_dl
     - 8.0 ns out
     - A word is offered
   * - ``dl_sof``
     - out
     - 1
     - clk_dl
     - 8.0 ns out
     - The word is word 0 of a frame
   * - ``dl_ready``
     - in
     - 1
     - clk_dl
     - 8.0 ns in
     - The modulator takes the word

A word is taken at a rising ``clk_dl`` edge where ``dl_valid`` and
``dl_ready`` are both high. Once offered, a word and its ``dl_sof`` stay until
they are taken. Frames follow each other without gaps, each of 259 words with
``dl_sof`` on the first. After start-up, ``dl_valid`` stays high in every
cycle, since an idle frame is sent whenever no channel is eligible. While all
four ports stream and the scrubber runs, every cycle with ``dl_ready`` high
carries a word of a data frame that holds no idle fill.

Register interface (south)
--------------------------

AXI4-Lite with 12-bit byte addresses and 32-bit data, without the protection
signals, on ``clk_cfg`` with a budget of 7.5 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``s_axi_awaddr``
     - in
     - 12
     - clk_cfg
     - 7.5 ns in
     - Write address
   * - ``s_axi_awvalid``
     - in
     - 1
     - clk_cfg
     - 7.5 ns in
     -
   * - ``s_axi_awready``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     -
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg
     - 7.5 ns in
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg
     - 7.5 ns in
     - Byte strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - clk_cfg
     - 7.5 ns in
     -
   * - ``s_axi_wready``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     -
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_cfg
     - 7.5 ns out
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     -
   * - ``s_axi_bready``
     - in
     - 1
     - clk_cfg
     - 7.5 ns in
     -
   * - ``s_axi_araddr``
     - in
     - 12
     - clk_cfg
     - 7.5 ns in
     - Read address
   * - ``s_axi_arvalid``
     - in
     - 1
     - clk_cfg
     - 7.5 ns in
     -
   * - ``s_axi_arready``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     -
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg
     - 7.5 ns out
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_cfg
     - 7.5 ns out
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_rvalid``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     -
   * - ``s_axi_rready``
     - in
     - 1
     - clk_cfg
     - 7.5 ns in
     -
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - 7.5 ns out
     - Interrupt, level, active high

The slave handles one transaction at a time on each of the write and read
paths. It may take the write address and the write data in either order or
together, answers on B once it has both, and takes no new write until that
response has been taken. A read is answered on R, and no new read is taken
until the response has been taken. Every response comes within 16
``clk_cfg`` cycles of the request. The low two address bits are ignored.

A mapped address answers OKAY. An unmapped one answers SLVERR, reads return
0 and writes change nothing. ``s_axi_wstrb`` selects the bytes written to RW
and RW1C registers. Unused bits read 0 and ignore writes.

``irq`` is the OR over ``IRQ_STATUS & IRQ_ENABLE``, from a flop, so it follows
a change of either register one ``clk_cfg`` cycle later.

Pass-through bus (west and east)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``cmp_data``
     - in
     - 128
     - clk_core
     - 4.2 ns in
     - Data from the compression engine (west edge)
   * - ``cmp_check``
     - in
     - 16
     - clk_core
     - 4.2 ns in
     - Check bits, passed on unchanged
   * - ``cmp_valid``
     - in
     - 1
     - clk_core
     - 4.2 ns in
     -
   * - ``cmp_last``
     - in
     - 1
     - clk_core
     - 4.2 ns in
     - Last beat of a burst
   * - ``cmp_ready``
     - out
     - 1
     - clk_core
     - 4.6 ns out
     - Registered
   * - ``mmc_data``
     - out
     - 128
     - clk_core
     - 4.6 ns out
     - Data to the mass-memory controller (east edge)
   * - ``mmc_check``
     - out
     - 16
     - clk_core
     - 4.6 ns out
     -
   * - ``mmc_valid``
     - out
     - 1
     - clk_core
     - 4.6 ns out
     -
   * - ``mmc_last``
     - out
     - 1
     - clk_core
     - 4.6 ns out
     -
   * - ``mmc_ready``
     - in
     - 1
     - clk_core
     - 4.2 ns in
     - Returns from the east edge

The bus passes through two full register slices (skid buffers with
registered ready). A beat is taken at a rising ``clk_core`` edge where
``cmp_valid`` and ``cmp_ready`` are both high, and it is offered on ``mmc_*``
after the next edge, so a beat taken at edge *k* reaches the mass-memory
controller at edge *k* + 2 when ``mmc_ready`` is high. Once offered, a beat
stays until it is taken. The slices hold at most four beats. No beat is lost,
duplicated or reordered under any pattern of ``mmc_ready``, and ``data``,
``check`` and ``last`` pass unchanged.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x5643_0101
     - Block and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``scrub_en``
   * - 0x008
     - ``SCID``
     - RW
     - 0x0000_0000
     - [7:0] spacecraft ID
   * - 0x00C
     - ``INSERT_ZONE``
     - RW
     - 0x0000_0000
     - [15:0] insert zone
   * - 0x010
     - ``FRAME_TIMEOUT``
     - RW
     - 0x0001_0000
     - [23:0] core cycles, 0 turns short frames off
   * - 0x014
     - ``FLUSH_TIMEOUT``
     - RW
     - 0x0000_1000
     - [23:0] core cycles, 0 turns flushing off
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - [0] bad frame completed, [1] scrubber found an uncorrectable word,
       [2] corrected error, [3] packet dropped or truncated
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - Same bits as ``IRQ_STATUS``
   * - 0x020
     - ``ERR_INJECT``
     - RW
     - 0x0000_0000
     - [6:0] ``bit_a``, [14:8] ``bit_b``, [16] ``double``, [21:20]
       ``port``, [31] ``arm``
   * - 0x024
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] initialization sweep running
   * - 0x040 + 4v
     - ``VC_CONFIG[v]``
     - RW
     - 0x0000_1000
     - [1:0] class, [15:8] quantum in cells
   * - 0x080 + 16p + 4e
     - ``APID_ENTRY[p][e]``
     - RW
     - 0x0000_0000
     - [31] valid, [19:16] local channel index, [10:0] APID
   * - 0x0C0 + 4p
     - ``PORT_CONFIG[p]``
     - RW
     - 0x0000_0000
     - [3:0] default local channel index
   * - 0x100 + 4p
     - ``PORT_PACKETS[p]``
     - RO, write clears
     - 0
     - Packets taken by the packer, truncated ones included
   * - 0x110 + 4p
     - ``PORT_DROPPED[p]``
     - RO, write clears
     - 0
     - Packets dropped after a core reset
   * - 0x120 + 4p
     - ``PORT_TRUNCATED[p]``
     - RO, write clears
     - 0
     - Packets cut by an ingress reset and padded
   * - 0x140 + 4v
     - ``VC_FRAMES[v]``
     - RO, write clears
     - 0
     - Data frames of channel *v* completed by the framer
   * - 0x180
     - ``IDLE_FRAMES``
     - RO, write clears
     - 0
     - Idle frames completed by the framer
   * - 0x184
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - Single-bit errors corrected, by the reader or the scrubber
   * - 0x188
     - ``ECC_UNCORRECTABLE``
     - RO, write clears
     - 0
     - Double errors found, by the reader or the scrubber
   * - 0x18C
     - ``BAD_FRAMES``
     - RO, write clears
     - 0
     - Frames completed by the framer with an inverted CRC
   * - 0x190
     - ``SCRUB_PASSES``
     - RO, write clears
     - 0
     - Completed walks of all 2,048 words
   * - 0x194
     - ``ECC_UNCORRECTABLE_ADDR``
     - RO, write clears
     - 0
     - [31] valid, [30] found by the scrubber (1) or the frame reader (0),
       [10:9] bank, [8:0] word address in the bank
   * - 0x198
     - ``ECC_CORRECTED_ADDR``
     - RO, write clears
     - 0
     - The same fields, for a corrected single-bit error

Here *v* runs from 0 to ``NUM_VC`` - 1, which is 0 to 3 with four channels,
*p* from 0 to 3 and *e* from 0 to 3. The channel addresses from *v* =
``NUM_VC`` upwards (0x050 to 0x07C and 0x150 to 0x17C with four channels) are
unmapped, as is every address not in the table.

``VERSION`` reads 0x5643_0101 ("VC", revision 1.1). Release 1.0 read
0x5643_0100 and had no error log, so it answered SLVERR at 0x194 and 0x198.
Writes to ``VERSION`` and ``STATUS`` answer OKAY and change nothing.

``STATUS[0]`` is 1 from the assertion of ``rst_core_n`` until the
initialization sweep has ended, so it reads 1 after any power-up.

``VC_CONFIG``. The class (0 highest) and quantum feed the scheduler. A quantum
of 0 is used as 1 and reads back as 0. The reset value gives every channel
class 0 and a quantum of 16 cells, one full frame.

``APID_ENTRY`` and ``PORT_CONFIG``. A packet's APID is bits 10:0 of its first
two bytes. It goes to the local channel index of the first valid entry of its
port whose APID matches, else to the port's default index. An index is taken
modulo ``VC_PER_PORT``, and local index *i* of port *p* is channel 4i + p.
With four channels ``VC_PER_PORT`` is 1, so every index gives 0 and every
packet of port *p* goes to channel *p*. The table is read when the packet's
header reaches the packer.

``ERR_INJECT``. Writing ``arm`` = 1 asks for a flip of bit ``bit_a``, and of
``bit_b`` when ``double`` is 1, in the 77-bit code word of the next word that
port ``port`` writes (bits 0 to 63 data, 64 to 68 framing, 69 to 76 code).
``arm`` reads 1 until the flip has been applied and then 0. The other fields
read back as written. An index above 76 flips nothing.

Counters are 32 bits wide and wrap. A write to a counter clears it, whatever
its data and strobes. With no counted event in the last microsecond, a read
returns the exact count.

Error log
---------

``ECC_UNCORRECTABLE_ADDR`` and ``ECC_CORRECTED_ADDR`` tell flight software
where an error was found, so that a single event upset can be told from a
stuck bit. Each holds the first event of its kind since it was last cleared.
An event is exactly one that ``ECC_UNCORRECTABLE`` or ``ECC_CORRECTED``
counts: a word read by the frame reader or by the scrubber with a double
error, or with a single-bit error that was corrected. One stored error is
often seen twice, by the scrubber and by the reader, and the log keeps
whichever came first. Later events of the kind are only counted, however
many there are.

The fields name the word that was read. The bank and address follow the
word placement of the specification's section Bank word (word *w* of cell
*c* is in bank *w*/2 at address 2\ *c* + (*w* mod 2)), so an error in word 2
of cell 37 reads bank 1, address 74. Bit 30 is 1 for the scrubber and 0 for
the frame reader. Bits 29 to 11 read 0, and so does every field while
``valid`` is 0. The reader's event follows its read by about five core
cycles, and it names the word of that read, not the word being requested
when the event comes. A read that a downlink reset discards still counts its
error, and is logged with its own word.

A write to either register clears it (``valid`` to 0), whatever its data and
strobes, as for the counters, and answers OKAY. A clear does not touch the
counters or ``IRQ_STATUS``. Both registers sit on ``clk_core`` beside the
counters, so with no event of their kind in the last microsecond a read
returns exactly the logged event.

``IRQ_STATUS`` bits are set by events and cleared by writing 1. Bit 0 is set
with every ``BAD_FRAMES`` event, bit 1 when the scrubber finds an
uncorrectable word, bit 2 with every ``ECC_CORRECTED`` event, and bit 3 with
every ``PORT_DROPPED`` or ``PORT_TRUNCATED`` event.

Where requests meet
===================

Each row gives the outcome when two requests meet on one address or resource
in the same cycle, or says that the order is free. Cycles are core cycles
unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Scrubber slot, frame reader and ports on one bank
     - The scrubber is granted when its slot is due, then the reader, then
       the ports in round robin starting after the last port granted. The
       others keep their requests up, and nothing is lost. A scrub
       write-back, four cycles after the scrubber's grant, comes before all
       of them.
   * - Scrub hold and a port write to the same bank
     - The write waits until the hold ends, at most five cycles from the
       scrub's grant. It never falls between the scrub's read and its
       write-back, so a write to the scrubbed word lands after the
       write-back and its data is what stays.
   * - Frame reader and a scrub hold on the same bank
     - The read may be granted during the hold. It returns corrected data,
       whether or not the scrub has written the word back yet.
   * - Link RAM read and write on one address
     - The macro's output is undefined, so the queue manager bypasses it and
       the read returns the entry being written.
   * - Enqueue and dequeue on one channel
     - The dequeue returns the old head. The enqueued cell becomes the tail,
       and the head when the dequeue empties the queue (one cell queued), and
       the count does not change.
   * - Enqueue on a channel whose frame is being read
     - The cell joins the tail. It is not part of the frame being read, whose
       size was fixed when the scheduler chose it.
   * - Two ports allocating
     - One allocation is granted a cycle, in round robin. The other port is
       granted a later cycle. Which cell each gets is free.
   * - Two ports enqueuing
     - One enqueue is granted a cycle, in round robin. The channels differ,
       so no channel's order depends on it.
   * - Free and allocate
     - A freed cell can be allocated from the next cycle on. An allocation
       in the same cycle takes another cell, or waits when the list is empty.
   * - Cell limit reached and a flush that needs a second cell
     - The flush waits for the cell like any other allocation.
   * - Flush timeout and a byte for the same channel
     - The order is free. Either the byte is written first and the timer
       starts again, or the flush closes the cell and the byte opens the next.
       Both leave the stream parseable.
   * - Eligibility change during a scheduler search
     - The decision uses the snapshot taken at the reader's request, and the
       change counts from the next decision.
   * - AXI write to a counter and an event in the same core cycle
     - The clear comes first and the event is counted after it, so the
       counter reads 1.
   * - A frame reader event and a scrubber event of one kind in the same
       core cycle, with the log of that kind invalid
     - The scrubber's event is logged (bit 30 reads 1). Both are counted,
       so the counter rises by 2.
   * - A clearing write to ``ECC_UNCORRECTABLE_ADDR`` or
       ``ECC_CORRECTED_ADDR`` and an event of its kind in the same core cycle
     - No event is lost to a clear. The clear comes first and the event is
       logged after it, so the register reads valid with that event. With
       a reader and a scrubber event in that cycle, the scrubber's is kept.
       The write takes effect in the first core cycle of the ``clk_cfg``
       cycle after the write was accepted, as it does for a counter.
   * - An event while a reset of ``clk_core`` or ``clk_cfg`` is applied,
       and an event in the first core cycle after it
     - A reset is not a clear. Either reset returns both registers to
       invalid, as it returns the counters to 0, and an event in a core
       cycle in which it applies is dropped, as the counters drop it. It
       applies from the second rising edge of its own clock after its pin
       falls until the second rising edge after its pin rises, and an event
       in the first core cycle after that is logged and counted. A reset of
       ``clk_core`` also resets the frame reader and the scrubber, so no
       event arises from the fall of ``rst_core_n`` until the
       initialization sweep has ended, and the log stays invalid at least
       that long. A reset of ``clk_cfg`` alone leaves the core running, so
       events keep arising and are dropped only while it applies.
   * - AXI write and read in the same ``clk_cfg`` cycle
     - The write is done first and the read returns the new value, on the
       same address or any other.
   * - Writing 1 to an ``IRQ_STATUS`` bit while an event sets it
     - The bit stays set.
   * - ``ERR_INJECT`` arm and a write of the selected port
     - Exactly one word takes each arm: the first write of that port granted
       after the arm has reached the core. Whether a write granted in the
       very cycle that the arm arrives is that word is free.
   * - Writing ``ERR_INJECT`` while it is armed
     - The new value replaces the pending request. If the old request is
       applied in the same cycle, the new one stays armed.
   * - A register changing while a frame, packet or decision uses it
     - ``SCID`` and ``INSERT_ZONE`` are taken when a frame starts, the APID
       tables and ``PORT_CONFIG`` when a header reaches the packer,
       ``VC_CONFIG``'s class when the reader asks for a frame and its
       quantum at each visit of the search, and the timeouts in every cycle.
       In the cycle that a change reaches the core, either value may be
       used.

Resets at the ports
===================

Each reset is asserted for at least the specification's minimum length
(100 ns) while all four clocks run. The signals named below fall with the
assertion itself, with no clock edge needed, except ``ingN_ready`` and
``dl_valid`` at a core reset, which fall at the second or third rising edge
of their own clock after ``rst_core_n`` is asserted. No transfer is accepted
while they are low. The recovery times count from the release of the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During reset
     - After release
   * - ``rst_core_n``
     - ``ingN_ready``, ``dl_valid``, ``cmp_ready`` and ``mmc_valid`` are
       low, ``ingN_ready`` from the second or third rising ``clk_ing`` edge
       after the assertion and ``dl_valid`` from the second or third rising
       ``clk_dl`` edge. Halfwords taken before then are lost with the port
       FIFO. Every buffered packet, frame and pass-through beat (at
       most four) is lost. AXI keeps working, ``STATUS[0]`` reads 1, counters read 0,
       the error log reads invalid, and the other registers keep their
       values.
     - ``cmp_ready`` is high within 4 cycles. ``ingN_ready`` rises once the
       sweep has ended, within 5.0 us. The downlink resumes within 6.0 us
       with word 0 of a frame, and every channel and the idle frames count
       again from 0. The packet that an instrument was sending when
       ``ingN_ready`` fell is dropped, and ``PORT_DROPPED`` counts it when the packer takes the next header,
       which the parser has marked. A drop whose marked header is cleared
       from the port FIFO by a second core reset is not counted. Every
       packet whose header is taken after the sweep is delivered.
   * - ``rst_ing_n``
     - ``ingN_ready`` of all four ports is low. The core and the downlink
       run on.
     - ``ingN_ready`` rises within 12 ``clk_ing`` cycles, unless the core
       holds it low. The first halfword must be a header. A packet that was
       cut is delivered with its first *n* bytes as sent, for some *n* no
       larger than the bytes taken before the reset, and zeros to the length
       in its header (7 bytes when cut inside the header), and it is counted
       in ``PORT_TRUNCATED``. A packet of which no byte had left the FIFO is
       lost uncounted, and at most 17 halfwords a port (16 entries and the
       read register) are lost this way.
   * - ``rst_dl_n``
     - ``dl_valid`` is low. The rest of the block runs on, and the ports
       stop when the buffer is full.
     - The first word, within 64 ``clk_dl`` cycles, is word 0 of a new frame.
       At most two frames are lost (the one being sent and the one behind
       it), and their frame counts are skipped. ``VC_FRAMES``,
       ``IDLE_FRAMES`` and ``BAD_FRAMES`` may or may not count a lost frame.
   * - ``rst_cfg_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. A
       transaction in progress is abandoned without a response.
     - AXI takes requests within 4 ``clk_cfg`` cycles. Every register reads
       its reset value, counters 0, the error log invalid, and
       ``ERR_INJECT`` is disarmed. Frames,
       packets and decisions after the change use the reset values.
   * - All together
     - All of the above.
     - As for ``rst_core_n``, with the first halfword of every port a
       header.

With ``test_mode`` = 1 the reset pins drive their domains directly, without
the synchronizers, and recovery takes no synchronizer cycles.
