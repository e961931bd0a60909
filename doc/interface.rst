Interface specification
=======================

The engine is seen through its pins, through the two streams of the USB FIFO
bridge, and through the register map that those streams carry. Everything
here can be checked from the ports. The arithmetic behind the depth words is
in the engine specification.

Ports
-----

All sensor pins are LVCMOS18, all others LVCMOS33. Pin and bank numbers are
in the pin plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_osc``
     - in
     - 1
     - 
     - 25 MHz board oscillator, PLL0 reference
   * - ``reset_n``
     - in
     - 1
     - async
     - board reset, resets every domain
   * - ``led``
     - out
     - 4
     - core
     - 0 core running (blinks at about 4.5 Hz, bit 23 of a core clock counter,
       while the core is out of reset), 1 reference live, 2 lit while the
       last completed frame has a valid pixel, 3 any sticky error
   * - ``sensor_pclk[v]``
     - in
     - 1 each
     - 
     - pixel clock of view ``v`` (0 reference, 1 narrow, 2 wide)
   * - ``sensor_data[v]``
     - in
     - 10 each
     - ``sensor_pclk[v]``
     - pixel data, sampled on the rising edge
   * - ``sensor_fv[v]``, ``sensor_lv[v]``
     - in
     - 1 each
     - ``sensor_pclk[v]``
     - frame valid, line valid
   * - ``sensor_trigger[v]``
     - out
     - 1 each
     - core
     - frame trigger, high for ``TRIGGER_WIDTH`` clocks
   * - ``sensor_reset_n[v]``
     - out
     - 1 each
     - core
     - sensor hardware reset, from ``SENSOR_CONTROL``
   * - ``sensor_scl[v]``, ``sensor_sda[v]``
     - inout
     - 1 each
     - core
     - I2C, open drain, one bus per sensor
   * - ``sdram_clk``
     - out
     - 1
     - sdram
     - SDRAM clock, 125 MHz from an output DDR cell
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - sdram
     - SDRAM command
   * - ``sdram_ba``
     - out
     - 2
     - sdram
     - bank address
   * - ``sdram_a``
     - out
     - 13
     - sdram
     - row and column address
   * - ``sdram_dqm``
     - out
     - 4
     - sdram
     - byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - sdram
     - data, captured on the read-capture phase
   * - ``usb_clk``
     - in
     - 1
     - 
     - 100 MHz bridge clock
   * - ``usb_data``
     - inout
     - 32
     - usb
     - FIFO data
   * - ``usb_be``
     - inout
     - 4
     - usb
     - byte enables, all ones on every word the engine sends
   * - ``usb_txe_n``
     - in
     - 1
     - usb
     - bridge can accept IN data
   * - ``usb_rxf_n``
     - in
     - 1
     - usb
     - bridge holds OUT data
   * - ``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``
     - out
     - 1 each
     - usb
     - FIFO write, read and output enable
   * - ``usb_reset_n``
     - out
     - 1
     - core
     - bridge reset, released 1 ms after the core leaves reset

Every input and output of a synchronous interface is registered in its I/O
cell.

Bridge bus
----------

The bridge chip is a 32-bit synchronous FIFO bridge in the 245 style. It
supplies ``usb_clk``, and both sides sample every bridge signal at its rising
edge. The engine assumes the protocol below, because no part is chosen yet,
and the host model of the testbenches implements exactly this.

* IN words (engine to host): the chip takes a word at an edge where
  ``usb_wr_n`` and ``usb_txe_n`` are both low, with its data and byte enables
  on the bus. A word offered while ``usb_txe_n`` is high is ignored. It is
  neither taken nor an error.
* Once ``usb_txe_n`` rises, it stays high for at least two clocks (assumed).
* OUT words (host to engine): the chip drives the bus from the edge after it
  samples ``usb_oe_n`` low until the edge after it samples ``usb_oe_n`` high.
  It hands over a word at an edge where ``usb_rd_n`` and ``usb_rxf_n`` are
  both low and then presents the next word.
* The engine drives ``usb_be`` high on every word it sends and ignores the
  received byte enables.

The chip takes every IN word exactly once and in order, although the engine
may offer a word several times before it is taken. The engine never drives
the bus while the chip does, and while the usb domain is in reset it holds
``usb_wr_n`` and ``usb_rd_n`` high.

IN rate
~~~~~~~

Every bridge pin passes one register in its I/O cell. A write that the
engine decides in clock ``c`` is on the pins after edge ``c + 1``, the chip
samples it at edge ``c + 2``, and the engine sees that edge's ``usb_txe_n``
in clock ``c + 2``. When the engine decides the word for edge ``e`` it
therefore knows ``usb_txe_n`` only up to edge ``e - 2``.

While ``usb_txe_n`` is high, each decision is made on the same knowledge, so
the engine cannot tell the first edge of a ready stretch from the edge before
it. Let ``w`` be the oldest word not taken. Offering ``w`` at two successive
edges sends it twice if both are ready, and offering ``w`` and then
``w + 1`` lets the chip take ``w + 1`` alone if the stretch starts between
them. At most one word can therefore be taken at the first two edges of a
ready stretch, so the engine loses at least one clock in every ready stretch
of two or more clocks.

The engine meets this bound. While it sees ``usb_txe_n`` high it offers
``w`` in every other clock. It offers a word in the clock after another only
when it saw ``usb_txe_n`` low, so the word behind a refused one falls in the
same refusal of at least two clocks and is refused too. Inside a ready
stretch it sends one word per clock. A host that holds ``usb_txe_n`` low for
a share ``r`` of the clocks, in stretches of ``n`` clocks on average,
therefore gets ``r x 400 MB/s x (1 - 1/n)``.

.. list-table::
   :header-rows: 1

   * - Ready stretches
     - Offered
     - Taken at most
     - Measured
   * - 1 to 31 clocks (16 on average), refusals of 2 to 30, as the host
       model makes them
     - 200 MB/s
     - 187.5 MB/s
     - 185.6 of 197.7 MB/s offered (unit testbench), 187.8 of 200.1 MB/s
       while the ring drains in ``rate_stall_h480``
   * - 1 to 3 clocks, refusals of 2
     - 200 MB/s
     - 100 MB/s
     - 100.8 of 200.5 MB/s offered (unit testbench)
   * - 40 clocks on average
     - 200 MB/s
     - 195 MB/s
     - not run

A host that offers the assumed 200 MB/s gets 195 MB/s only if its ready
stretches last 40 clocks on average. With the 16-clock stretches of the
testbench host the engine takes 187.5 MB/s at most. The SDRAM ring section
of the engine specification assumes a 200 MB/s drain, 144 MB/s net of the
56.2 MB/s of row writes, while this host drains the ring at 131.5 MB/s net
(187.8 of 200.1 MB/s taken after the stall of ``rate_stall_h480``, commit
deca6d9).

Taking a word at the first edge of every stretch as well would need
``usb_txe_n`` to reach the ``usb_wr_n`` register within one clock, from the
pad through the fabric instead of through the input register. With the
chip's assumed clock to output of up to 7.0 ns, the route into the fabric, a
LUT and the route back to the output register would have to fit in the
1.67 ns of setup slack that the input register leaves in the bridge budget
of the USB unit notes. We have not routed such a path and do not expect it
to fit.

Host streams
------------

The OUT stream (host to engine) carries register commands, two words each.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - operation: 1 read, 2 write, others rejected with status 3
   * - 0
     - 23:16
     - tag, returned in the response
   * - 0
     - 15:0
     - byte address, a multiple of 4
   * - 1
     - 31:0
     - write data, ignored by a read

The IN stream (engine to host) carries records back to back. Every record
starts with a word whose upper 16 bits are ``0xA1F5`` and whose low byte is
its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Words
   * - 1
     - row record: header, 320 depth words, 160 reference words
     - 488
   * - 2
     - frame trailer
     - 8
   * - 3
     - register response
     - 3

A register response is three words: ``{0xA1F5, status, 0x03}``, then the
tag in bits 31:24 and the byte address in bits 15:0, then the read data (0 for
a write). The status byte (bits 15:8 of word 0) is 0 for success, 1 when the
domain behind the register was in reset (a write was not performed), 2 for an
unmapped address and 3 for a bad operation. Responses leave in command order,
between records, so a response waits at most one row record (488 words,
4.9 us at 100 MHz) behind a row.

Row header and trailer
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Row record (type 1)
     - Frame trailer (type 2)
   * - 0
     - ``0xA1F5_0001``
     - ``0xA1F5_0002``
   * - 1
     - frame number
     - frame number
   * - 2
     - 15:0 row, 31:16 frame height
     - 15:0 rows written, 31:16 frame height
   * - 3
     - 15:0 active set sequence, 16 reference usable, 17 narrow pair usable,
       18 wide pair usable, 19 degraded, 20 frame torn so far
     - 15:0 active set sequence, 20 frame torn
   * - 4
     - 15:0 invalid pixels in the row, 31:16 rows dropped so far
     - 15:0 rows dropped
   * - 5
     - core clocks from the trigger to the row's entry into the output FIFO
     - invalid pixels in the frame
   * - 6
     - 0
     - degraded pixels in the frame
   * - 7
     - XOR of words 0 to 6
     - XOR of words 0 to 6

Rows written is ``H`` less the rows dropped. A frame is torn when a row was
dropped. A trailer that the row FIFO refuses marks the frame torn in
``TORN_FRAMES`` only.

Word 5 of a row header is a timing figure and the only header field that the
bit-exact comparison with the model leaves out. A frame is complete only when
its trailer arrives with bit 20 clear. The engine sends a row only from a ring
page written for the frame that holds the page's slot. A row that never
reached the ring leaves a skip mark in its page, and a page without the
frame's number is not sent either, so a dropped row is never replaced by a
row of an earlier frame or of an earlier session, even one with the same
frame number.

After an sdram or usb reset the engine discards every record up to row 0 of a
new frame, so a frame cut by the reset never delivers its trailer. A reset
that falls between a trailer and the next row 0 discards nothing.

Lost frames
~~~~~~~~~~~

A frame is lost when the bridge never takes the last word of its trailer,
whatever the cause: the ring was full, an sdram or usb reset cut it or emptied
the ring or the bridge, or the output row FIFO refused the trailer. Frames
leave in the order of their numbers, and the frame numbers start at 1 after
every core reset. When the bridge takes the trailer of frame ``n`` and the
last trailer taken since the core reset was that of frame ``m`` (0 if there
was none), ``DROPPED_FRAMES`` rises by ``n - m - 1``. Every lost frame of the
current numbering is therefore counted exactly once, when the next trailer is
taken. Frames numbered before the last core reset are never counted. A frame
computed while the depth output is disabled has a number but no records, so
it counts as lost too.

Register map
------------

Registers are 32 bits at byte addresses. Reserved bits read 0. A read of a
write-only register returns status 0 and data 0. Registers at
``0x0100`` and above are staged: a write goes to the staging copy and a read
returns it. ``COMMIT`` moves the whole staged set, reach tables included,
into the active set at the next trigger.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x414C5048
     - identification
   * - 0x0004
     - ``VERSION``
     - RO
     - 0x00000146
     - 7:0 number of hypotheses, 15:8 format version (1); 0x00000140 in the
       64-hypothesis build option
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - 0 trigger enable, 1 depth output enable (taken at each trigger for
       the whole frame)
   * - 0x000C
     - ``SOFT_RESET``
     - WO
     - 
     - a 1 resets one domain for 16 of its clocks: 0 core, 1 sdram,
       2 usb (no response is sent), 3 to 5 sensor FIFOs of views 0 to 2
   * - 0x0010
     - ``COMMIT``
     - RW
     - 0
     - write 1 to commit the staged set at the next trigger; reads 0 pending,
       31:16 active set sequence
   * - 0x0014
     - ``STATUS``
     - RO
     - 
     - 1:0, 3:2, 5:4 view state of views 0 to 2 (0 waiting, 1 live,
       2 lost), 8 PLL locked, 9 SDRAM ready. Every view reads 0 (waiting)
       until the first trigger
   * - 0x0018
     - ``STICKY``
     - RW1C
     - 0
     - 2:0 reach error per view, 5:3 view lost per view, 6 row dropped,
       7 frame dropped, 8 schedule error
   * - 0x001C
     - ``FRAME_NUMBER``
     - RO
     - 0
     - number of the last completed frame
   * - 0x0020
     - ``INVALID_PIXELS``
     - RO
     - 0
     - invalid pixels of the last completed frame
   * - 0x0024
     - ``DEGRADED_PIXELS``
     - RO
     - 0
     - degraded pixels of the last completed frame
   * - 0x0028
     - ``DROPPED_ROWS``
     - RO
     - 0
     - rows dropped in the last completed frame
   * - 0x002C
     - ``DROPPED_FRAMES``
     - RO
     - 0
     - lost frames since the core reset, counted when the next trailer is
       taken (see Lost frames)
   * - 0x0030
     - ``TORN_FRAMES``
     - RO
     - 0
     - frames marked torn, since reset
   * - 0x0038
     - ``SENSOR_CONTROL``
     - RW
     - 0
     - 2:0 release ``sensor_reset_n`` of views 0 to 2
   * - 0x0040 + 8v
     - ``I2C_COMMAND[v]``
     - WO
     - 
     - 31 start, 30 read, 29:23 device address, 15:8 register, 7:0 data
   * - 0x0044 + 8v
     - ``I2C_STATUS[v]``
     - RO
     - 0
     - 31 busy, 30 no acknowledge, 7:0 read data

The counters at 0x001C to 0x0028 change together when a frame's trailer is
formed, so a read returns either the previous frame's value or the new one.

Frame timing (staged)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x0100
     - ``FRAME_PERIOD``
     - 1,250,000
     - core clocks between triggers
   * - 0x0104
     - ``LINE_PERIOD``
     - 2,381
     - core clocks per sensor line
   * - 0x0108
     - ``ROW0_DELAY``
     - 4,500
     - core clocks from the trigger to the nominal completion of row 0
   * - 0x010C
     - ``TRIGGER_WIDTH``
     - 75
     - trigger pulse in core clocks
   * - 0x0110
     - ``FRAME_HEIGHT``
     - 480
     - ``H``, rows per frame, 8 to 480

Matching (staged)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Function
   * - 0x0200
     - ``P1``
     - 8:0
     - SGM small penalty
   * - 0x0204
     - ``P2``
     - 8:0
     - SGM large penalty, ``P1 < P2 <= 256``
   * - 0x0208
     - ``COST_SHIFT``
     - 2:0
     - SAD right shift before saturation to 8 bits
   * - 0x020C
     - ``UNIQ_RATIO``
     - 7:0
     - uniqueness ratio in 1/64
   * - 0x0210
     - ``INJ_TOL``
     - 7:0
     - injective tolerance in 1/16 partner pixel
   * - 0x0214
     - ``EXCL_NARROW``
     - 7:0
     - uniqueness exclusion of the narrow pair in hypotheses
   * - 0x0218
     - ``EXCL_WIDE``
     - 7:0
     - uniqueness exclusion of the wide pair in hypotheses
   * - 0x021C
     - ``NARROW_BIAS``
     - 7:0
     - added to the narrow pair cost before the cost combination
   * - 0x0220
     - ``OFFSET_NARROW``
     - 15:0
     - ``o_k``, signed, 8 fractional bits
   * - 0x0224
     - ``STEP_NARROW``
     - 8:0
     - ``s_k``, 8 fractional bits, 1 to 256
   * - 0x0228
     - ``OFFSET_WIDE``
     - 15:0
     - as for the narrow pair
   * - 0x022C
     - ``STEP_WIDE``
     - 8:0
     - as for the narrow pair

Rectification (staged, per view)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

View ``v`` has its set at ``0x0400 + 0x80 * v``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Format
   * - 0x00 to 0x20
     - ``M00``, ``M01``, ``M02``, ``M10`` ... ``M22``
     - bits 31:0, signed, 26 fractional bits
   * - 0x24, 0x28, 0x2C
     - ``K1``, ``K2``, ``K3``
     - bits 17:0, signed, 16 fractional bits
   * - 0x30, 0x34
     - ``TANGENTIAL1``, ``TANGENTIAL2`` (``p1``, ``p2``)
     - bits 17:0, signed, 16 fractional bits
   * - 0x38, 0x3C
     - ``FX``, ``FY``
     - bits 15:0, unsigned, 6 fractional bits
   * - 0x40, 0x44
     - ``CX``, ``CY``
     - bits 13:0, unsigned, 4 fractional bits

Bits above a field read 0 and are not sign-extended.

The reach table of view ``v`` is at ``0x1000 + 0x800 * v + 4 * j`` for rows
``j = 0 .. 479``, with ``b_v(j)`` in bits 5:0 and ``a_v(j)`` in bits 13:8.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - staged write during the copy at a trigger
     - a write executed in the trigger clock is taken into the copy; a later
       one waits until the copy ends, so the active set is exactly the
       staging set at the trigger
   * - ``CONTROL`` bit 0 cleared and set again during a frame
     - the frame in flight completes with its own number, sequence and
       trailer; the next trigger fires ``FRAME_PERIOD`` after the previous
       one (at once if that time has passed), and it copies a pending set
       and takes the next frame number, so ``DROPPED_FRAMES`` does not rise
   * - ``COMMIT`` written while pending
     - stays pending; one copy happens
   * - ``COMMIT`` written during the copy
     - pending for the following trigger
   * - register access to a domain in reset
     - error response with status 1, no effect
   * - host reading the frame being written
     - the reader sends a page only after the writer has finished it
   * - new frame with the ring full
     - the new frame is dropped whole and counted, stored frames are kept
   * - row with the output FIFO full
     - the row is dropped whole, counted, and the frame marked torn
   * - sdram or usb reset during a frame
     - the records of that frame still to come are discarded, so it has no
       trailer and counts once in ``DROPPED_FRAMES``
   * - sdram reset with frames stored in the ring
     - they are lost, and each counts once in ``DROPPED_FRAMES``, a frame
       that was being dropped with the ring full included
   * - usb reset with a trailer on its way to the bridge
     - the frame counts once in ``DROPPED_FRAMES`` unless the bridge had
       taken the trailer's last word
   * - IN word offered while ``usb_txe_n`` is high
     - the chip ignores it; the engine offers it again until it is taken,
       and the words behind it follow in order
   * - two pixels claiming one partner column
     - the injective rule of the engine specification decides
   * - response and row record both ready
     - the order is free; both are whole records
