SDRAM frame ring
================

Output records travel from the core to the host through five blocks. The
output row FIFO (``row_fifo``) takes whole records from the core. The frame
writer in ``frame_ring`` copies each record into one 2 KB SDRAM page. The
frame reader sends the pages of each frame in order, and the IN FIFO
(``in_fifo``) carries them into the USB domain as whole records. The SDRAM
itself is driven by ``sdram_ctrl`` through the pin registers of
``sdram_phy``. ``sdram_ring`` wires all of them together and is the block the
top level instantiates.

Ring layout
-----------

The 64 MB part has 32,768 pages of 512 words (4 banks of 8,192 rows). Page
``p`` is bank ``p[14:13]`` and row ``p[12:0]``, and every burst starts at
column 0. The ring has ``SLOTS = 68`` frame slots of 481 pages. Slot ``s``
starts at page ``481 * s``, row ``r`` of a frame goes to page ``481 * s + r``
and the trailer to page ``481 * s + 480``. The slots use 32,708 pages and the
last 60 pages are never used.

Normal operation
----------------

The writer reads the first three words of a record from the row FIFO into
registers and checks the header. The frame number is word 1, the row is word
2 bits 15:0 and the type is word 0 bits 7:0 (1 row, 2 trailer), with
``0xA1F5`` in bits 31:16. A record with another type, or a row of 480 or more,
is discarded. A record opens a new frame when its frame number differs from
the open frame, when it is a row that is not above the last row written, or
when no frame is open. Opening a frame closes the previous one and takes the next
free slot. When no slot is free the frame is dropped whole, and every record
with that frame number is discarded until another frame begins.

Before a row is stored, every row page of the slot between the last stored
row and the new one (from page 0 for the first row of a frame) is written
with a one-word skip mark, a zero that no header matches. The reader only
reads row pages below the last stored row, so every page it reads was
written for the frame that holds the slot. A page left by an earlier frame
in the slot, or by an earlier session after a board reset, is never read,
even when it carries the same frame number. A mark costs one short write
(about 10 clocks) and is written only for a row that never arrived.

Each kept record becomes one page write of 488 words (a row) or 8 words (a
trailer). The three header words come from the registers and the rest
streams from the row FIFO at one word per clock. The row FIFO hands out its
words from a queue of eight words ahead of its RAM, and its ``rd_valid``,
``rd_first`` and ``rd_last`` are registers, so the writer's pop moves only
the queue and never reaches the RAM address. A page counts as written
only after its last word has been handed to the controller, and only then
does the reader see it. A page that lost words on the way (the row FIFO was
flushed by a core reset during the burst) is left unpublished.

For each slot the reader knows how many row pages are final and whether the
trailer is there. It reads the final row pages in order, then the trailer,
and releases the slot once the writer has closed it. It starts a page only
when the IN FIFO has room for the whole record and four words more, so a
burst never stalls. The free count reaches the reader a clock late and is
compared in another clock, so up to three words of the previous page and one
in flight can be missing from it, which the four words cover. Words go to
the IN FIFO two clocks behind the SDRAM. Words 0 and 1 are compared into
registers as they arrive, so the decision on the page is ready when word 0
leaves. The page is forwarded only when word 0 carries ``0xA1F5`` and the
expected type and word 1 carries the frame number of the slot, so a row dropped at the row FIFO leaves a stale
or unwritten page that is skipped. The reader forwards exactly 488 or 8 words
with ``in_last`` on the final one.

The IN FIFO is a 512-word dual-clock FIFO followed by a 512-word record
buffer in the USB domain. A record becomes visible to the bridge only when its
last word is in the buffer, so the bridge always sees whole records. The free
count and the full flag leave the IN FIFO as registers. The full flag is a
clock late, which is safe because the reader never fills the FIFO, so it only
falls while a reset holds the crossing and the reader then abandons the
page. On the USB side each word leaving the crossing RAM is registered
before the header decode and the record buffer use it, and the bridge takes
words from a two-entry register queue after the record buffer, not from the
buffer RAM's output (5 ns from the clock). The buffer RAM is read into the
queue while it holds fewer than two words, so its read address and the
queue's write enables wait on no input of the bridge. The bridge's ready
reaches only the queue's count, its read select and ``usb_valid``, and a word
per clock still passes.

Reader and writer requests alternate page by page when both are waiting, and
a due refresh is issued between pages. The arbiter takes one decision per
page into the request registers of the controller, so the choice never
reaches the command decode. The row FIFO holds four records, so
the writer never waits longer than one read page plus a refresh (about 4 us)
while a row arrives every 28.8 us at most.

Controller
----------

Each request is one page: ACTIVE, READ or WRITE at column 0 as a full-page
burst, BURST TERMINATE after the requested number of words, then PRECHARGE.
Only one row is open at a time. Initialization is the power-up wait,
PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER with full
page bursts, sequential order and CAS latency 3. The power-up wait runs
after configuration, after every board reset and after every loss of PLL0
lock, and a board reset or lock loss during the wait restarts it in full. The
wait counts as done only in the clock PRECHARGE ALL is issued. Only a soft
reset of the sdram domain after a completed wait skips it and repeats the
rest of the sequence, which is legal at any time, so a soft reset does not
stop the domain for 200 us. A refresh is owed every 7.8 us and is issued at the next
page boundary. Owed refreshes accumulate, so the average rate holds even
though one refresh can wait for a page. The refresh interval counter runs
down and raises a registered tick, so the owed count only steps by one.

The write pop (``wr_pop``) is a register, set a clock ahead from the next
state of the controller, because it travels through the writer into the row
FIFO queue. The writer keeps a register of its own for the burst clocks that
take words from the row FIFO (``feeding``), set from its next state, so the
pop meets two LUTs between ``wr_pop`` and any queue register: the row FIFO's
pop, and a select between two values of each register prepared from
registers alone. The credit of the queue's fetches comes back from the pop a
clock later, so a popped entry is refilled five clocks after the pop, which
the eight entries cover at one word per clock.

The request ready (``req_ready``) is a register as well, set from the next
values of the state, the wait and tRC flags and the owed refresh count. The
grants of the ring's writer, reader and arbiter therefore start from a
flip-flop of the controller, and no path runs from the ring through the
controller's logic and back within one clock, wherever the controller is
placed. The unit testbench checks ``wr_pop``,
``req_ready`` and ``feeding`` against the decode of their states in every
clock.

Every timing figure is a parameter of ``sdram_ctrl``. All of them are assumed
figures of a common -7 grade 32-bit part until the board's part is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Parameter
     - Value
     - Clocks at 125 MHz
   * - CAS latency
     - ``CAS_LATENCY``
     - 3
     - 3
   * - tRCD, tRP
     - ``T_RCD_PS``, ``T_RP_PS``
     - 15 ns
     - 2
   * - tRC
     - ``T_RC_PS``
     - 60 ns
     - 8
   * - tRAS
     - ``T_RAS_PS``
     - 42 ns
     - 6
   * - tRFC
     - ``T_RFC_PS``
     - 70 ns, the top of the 60 to 70 ns range
     - 9
   * - tWR
     - ``T_WR_CLOCKS``
     - 2 clocks
     - 2
   * - tMRD
     - ``T_MRD_CLOCKS``
     - 2 clocks
     - 2
   * - refresh interval
     - ``T_REFI_PS``
     - 7.8 us (8,192 per 64 ms is 7.8125 us)
     - 975
   * - power-up wait
     - ``T_POWERUP_PS``
     - 200 us
     - 25,000
   * - read latency
     - ``READ_LATENCY``
     - command register to ``dq_read``
     - 6

Bandwidth
~~~~~~~~~

A row page takes 493 clocks: 2 for tRCD, 488 data beats, the terminate, one
clock of write recovery or of read turnaround, and 2 for tRP. That is 488
words in 493 clocks, 99.0% of the 500 MB/s peak, or 495 MB/s while pages
follow each other. A refresh costs 9 clocks in every 975 (0.9%). A trailer
page takes 13 clocks.

* Writes: 480 rows x 60 frames/s x 493 clocks = 14.2 M clocks/s, 11.4% of the
  clock, for the specification's 56.2 MB/s.
* Reads at the assumed host drain of 200 MB/s: 200 / 495 = 40.4% of the clock.
* Total with refresh: 52.7%.

The reader asks for its next page only after the last word of the previous
one has left its delay line, which adds about 12 clocks per page. Beside the writes it can
still reach about 420 MB/s, above the 400 MB/s of the USB bridge, so the ring
empties after a host stall at the rate the host can take.

A skipped page still costs a full read.

SDRAM interface timing budget
-----------------------------

Every pin but ``sdram_we_n`` is registered in the I/O logic. ``sdram_clk``
comes from an ``ODDRX1F`` with ``D0 = 0`` and ``D1 = 1``, so it rises at the
falling edge of ``clk``. Commands, address, ``cke`` and ``dqm`` leave their
registers on the rising edge of ``clk``. DQ uses ``clk_capture``, a second PLL output 2.0 ns
(90 degrees) after ``clk``. Its input register samples on the rising edge, and
its output and tristate registers use the inverted clock of the same I/O
logic, so write data leaves 6 ns after the ``clk`` edge. nextpnr gives each
I/O logic a single clock, which is why the DQ output cannot stay on ``clk``.

The register of ``sdram_we_n`` is a fabric flip-flop (``IN_FABRIC`` in
``sdram_phy``). Its pin, AD3 in bank 8, sits in a bottom I/O tile of type
SPICB0, and the Trellis bitstream database does not describe the I/O logic of
that tile type, so ecppack refuses a register packed there. The flip-flop
drives the pad directly with no logic between, and the budget times it from
its own clock pin: routed clock arrival, clock to Q from the SDF, the routed
net from Q to the pad (its minimum divided by the importer's 1.1 uplift, as
in the hold check) and the LVCMOS33 output buffer. An output pad driven
through logic, or by anything other than a flip-flop, stops the check.

We work the budget from the routed design with ``scripts/io_budget.py``
(``make sta PNR=folder``). The FPGA figures are routed ones: the clock
arrival at each I/O register from the routed clock tree, the route between
pad and I/O register from the SDF, and the I/O register and LVCMOS33
buffer arcs from the Trellis timing database, which the SDF leaves out.
Every path is worked at the fast corner (all FPGA figures at their
minimum) and at the slow corner, and the worse slack is kept. Figures
marked (A) are assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock period
     - 8.0 ns
   * - ``clk_capture`` phase after ``clk``
     - 2.0 ns
   * - clock at the I/O registers, from the PLL output
     - 0.291 to 0.450 ns
   * - ODDR to pad (``sdram_clk``)
     - 2.864 to 3.398 ns
   * - output register to pad, every other output and DQ
     - 3.112 to 3.642 ns
   * - fabric register to pad (``sdram_we_n``)
     - 2.841 to 3.687 ns (clock to Q 0.379 to 0.460 ns, route 0.559 to
       0.794 ns, buffer 1.903 to 2.433 ns)
   * - tristate register to pad (DQ)
     - 3.106 to 3.731 ns
   * - pad to input register (DQ), input register setup and hold
     - 1.006 to 1.105 ns, 0.378 ns, 0.285 ns
   * - board trace, each way (A)
     - 0.4 to 0.6 ns
   * - board trace of the bank 8 commands (A)
     - 0.4 to 0.8 ns
   * - skew between two I/O registers beyond the routed model (A)
     - the skew between global clock branches of the clock plan (*Clock
       and reset plan*, section Skew between global clock branches)
   * - PLL phase error (A)
     - 0.1 ns
   * - tIS, tIH (A)
     - 1.5 ns, 0.8 ns
   * - tAC at CL 3, tOH (A)
     - 5.4 ns, 2.5 ns

The routed figures are those of run 7, seed 1 (release 1.0), with the
write-enable register in the fabric at ``X18/Y93``. Seed 4 gives the same
figures. Bank 8 lies up to
23 mm further from the SDRAM than bank 4, 0.16 ns of trace at 7 ps/mm, which
the wider command trace covers. The routed model gives every I/O cell of one
clock the same clock arrival and every pad route the same delay, so pin
to pin differences inside one corner are carried by that skew. The slacks
below are worked at a skew of 0.300 ns. At the plan's 0.500 ns each is
0.2 ns smaller, and ``make sta`` on run 24, seed 1 (commit dbc1e8b) passes
with 0.285 ns of read capture hold, the least slack.

.. list-table:: SDRAM budget, run 7, seed 1
   :header-rows: 1

   * - Path
     - Slack
     - Worked as
   * - commands, setup
     - 1.375 ns
     - ``sdram_clk`` at the SDRAM - command at the SDRAM - tIS - skew
   * - commands, hold
     - 2.605 ns
     - T + command - ``sdram_clk`` - tIH - skew
   * - address, bank, ``cke``, ``dqm``, setup
     - 1.652 ns
     - as the commands, with the shorter trace
   * - address, bank, ``cke``, ``dqm``, hold
     - 2.844 ns
     -
   * - write data, setup
     - 3.652 ns
     - ``sdram_clk`` - data - tIS - skew
   * - write data, hold
     - 0.844 ns
     - T + data - ``sdram_clk`` - tIH - skew
   * - read capture, setup
     - 2.119 ns
     - capture edge - (``sdram_clk`` + two traces + tAC + pad to
       register) - setup - skew
   * - read capture, hold
     - 0.485 ns
     - ``sdram_clk`` + two traces + T + tOH + pad to register - capture
       edge - hold - skew

``sdram_clk`` reaches its pad 7.155 to 7.848 ns after the ``clk`` edge
whose fall launches it, and commands reach theirs 3.160 to 4.173 ns after
the edge that launches them (3.403 to 4.092 ns for those from the I/O
logic). Write data leaves on the fall of
``clk_capture`` 2.0 ns before the command's ``clk`` edge and reaches the
pads 1.403 to 2.092 ns after that edge. Read data is valid at the DQ
registers from 15.553 to 20.253 ns at the slow corner (14.761 to 19.461 ns
at the fast one) and is captured 18.291 to 18.450 ns after the ``clk``
edge, two periods and the 2.0 ns phase later. The read capture hold is the
smallest slack, and a later capture phase would trade setup for it.

Counted from the clock in which ``sdram_ctrl`` registers READ: one clock to
the I/O register, then the SDRAM edge half a clock later, CAS latency 3, the
capture 2 ns after the fourth ``clk`` edge that follows the I/O register, and
the transfer to ``clk`` on the fifth. Word 0 is in ``dq_read`` six clocks
after the command, which is ``READ_LATENCY``. A change of the real round trip
by more than about 2 ns moves the capture phase, and a change by a whole clock
changes ``READ_LATENCY``. There is no read training.

The two internal crossings between ``clk`` and ``clk_capture`` (read data
back to ``clk``, write data and enables to the falling edge) are 6.0 ns
paths. On run 2 the crossing report gives them 4.058 and 1.363 ns of setup
slack and 2.269 and 2.748 ns of hold slack.

The packing was checked by running ``sdram_phy`` alone through nextpnr with
the 57 pins locked in banks 3 and 4. The routed netlist has every SDRAM pin in
its I/O logic: 32 DQ pins in ``IREG_OREG`` mode with input, output and
tristate registers (output clock inverted), 24 command pins with an output
register and ``sdram_clk`` in ``IDDRX1_ODDRX1`` mode. The only fabric
registers left are the 32 that move read data to ``clk``. That check
predates ``IN_FABRIC``. The budget tests route ``sdram_phy`` behind the
board PLL on the same pins, and there 23 command pins have their output
register in the I/O logic and ``sdram_we_n`` is driven by its fabric
flip-flop.

The fabric register must be placed close to its pad, because the budget
leaves it little route. Commands setup reaches zero slack at 2.17 ns of
route from Q to the pad at the slow corner. The RTL therefore fixes the
register at ``X18/Y93/SLICEA.FF0``, two rows above the pad, with a ``BEL``
attribute, and the floorplan gives the ring no region. The budget test design (``tests/cases/sta_sdram_pads.sv``,
commit d39f4dc, static placer, seed 1) was routed once without a placement
for the register and once with the ``BEL`` attribute that the tests give it.
Its slacks were worked at 0.5 ns of branch skew, the plan's figure.

.. list-table:: Write-enable register placement, budget test design, d39f4dc, seed 1
   :header-rows: 1

   * - Placement
     - Route Q to pad
     - Commands setup
     - Commands hold
   * - unconstrained (column 109, row 86)
     - 3.837 to 4.973 ns
     - -3.004 ns
     - 2.644 ns
   * - ``X18/Y93/SLICEA.FF0``, two rows above the pad
     - 0.559 to 0.794 ns
     - 1.175 ns
     - 2.405 ns

Resets
------

An sdram-domain reset empties the ring. The row FIFO and the IN FIFO are
flushed on both sides, and the row FIFO refuses records until the sdram side
is back. The IN FIFO takes back the part of a record already copied into its
record buffer, so the host never receives a cut record. A core reset flushes
the row FIFO, the writer leaves any page in flight unpublished and closes the
open frame, and the frames already in the ring are still sent. A USB reset
flushes the IN FIFO, and the reader drops the rest of the record it was
sending.

Neither reset can tell how much of the frame in progress the host has
received, so both end that frame at the reset:

* After an sdram reset the writer discards every record until a row record
  with row 0. The rows of the cut frame that were still in the row FIFO, on
  their way into the SDRAM or in the ring are lost with it, and so is its
  trailer. The writer handles the cut frame like a frame that found the ring
  full, so every later record with its frame number is discarded too.
* After a USB reset the IN FIFO copies each record into its record buffer as
  usual but takes it back at its last word, until a row record with row 0
  arrives. Only then does a record become visible to the bridge again.

A frame whose row 0 is lost while the discard lasts (refused by the row FIFO,
for example) is discarded whole. A reset that falls between a trailer and
the next row 0 discards nothing. The writer and the IN FIFO both start in
this state after the board reset, which is harmless because the first record
of a session is row 0.

Lost frames
-----------

``dropped_frames`` counts lost frames by the rule of the interface
specification (Lost frames): when the bridge takes the last word of the
trailer of frame ``n``, the count rises by ``n - m - 1``, where ``m`` is the
frame of the previous trailer taken in the same numbering, or 0. The rule
looks only at what reaches the bridge, so a frame counts once whichever
reset or full ring lost it, and no reset of the sdram or usb domain can clear
or repeat a count. A lost frame counts when the next trailer is taken.

The USB link reports with ``usb_sent`` that the bridge took the last word of
a record. Its word buffer is shorter than any record, so at most one record
end is on its way, and the IN FIFO keeps the type and frame number of that
record, read from the words as the bridge pops them. The numbering is told
apart by a 3-bit epoch that counts core resets. Only the IN FIFO counts
them, stepping when a core reset ends, and its count crosses into the sdram
domain as a gray code through one ``sync_bit`` per bit. The writer stores the
crossed epoch with each slot, and the reader sends it with every word through
the crossing and the record buffer (36 bits). Core resets that fall while
``usb_clk`` is stopped step the epoch once, which still tells the old
numbering from the new one. A new numbering can only start after the host has
configured the engine again, so the writer has the new epoch long before the
first frame of it. Trailers of another epoch than the IN FIFO's are not
counted, and a change of epoch between two taken trailers starts the new
numbering at 0. The epoch, the last frame number and the last epoch are kept
through every reset and start at zero with the configuration. The count
itself is cleared by the core reset.

The count is formed in the usb domain, one lost frame per clock, and crosses
into the core domain through a 16-bit ``gray_sync`` whose source is cleared
by the core reset only.

The row FIFO, ``gray_sync``, ``pulse_sync`` and ``async_fifo`` each learn of
the other side's reset through a synchronizer and run the reset handshake of
the clock and reset plan (Asynchronous FIFO reset), so every flag changes on
the clock of the logic that samples it. The row FIFO refuses records
(``rec_accept`` low) until its handshake has finished, so a side whose own
reset ends refuses transfers for a few clocks. The frame writer samples the
core reset as data through a three-flop ``sync_bit``.

Clock-domain crossings
----------------------

Every crossing is built from the five modules of ``rtl/lib``. Each
synchronizer flip-flop carries ``async_reg``. A bound counts clocks of the
receiving domain from the source register that changed.

.. list-table::
   :header-rows: 1

   * - Module
     - Carries
     - Bound
   * - ``reset_sync``
     - a reset into a domain
     - asserted at once, released on the 3rd edge
   * - ``sync_bit``
     - a slow level
     - ``STAGES + 1`` edges (3 with the default 2 stages)
   * - ``pulse_sync``
     - a single-clock pulse, by toggle
     - 3 edges, pulses at least 2 destination clocks apart
   * - ``gray_sync``
     - a counter stepping by at most one per source clock
     - 1 source clock plus 4 edges
   * - ``async_fifo``
     - a stream, gray pointers
     - a word is readable 1 write clock plus 4 read edges after it is
       written, and space returns 1 read clock plus 4 write edges after a read

``gray_sync`` holds its output at zero from the clock it sees the source's
reset request until the request is withdrawn, because the return of the
counter to zero is not a gray step. ``pulse_sync`` drops pulses while either
side is closed. ``async_fifo`` uses LUT
RAM up to 32 entries and EBR above.

The crossings of this block are listed below.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Module
   * - row records
     - core, sdram
     - ``row_fifo`` (record lengths in an ``async_fifo``, read pointer back
       through ``gray_sync``)
   * - IN records
     - sdram, usb
     - ``in_fifo`` (``async_fifo`` of 512 words)
   * - lost frames
     - usb, core
     - ``gray_sync``, cleared through a ``reset_sync`` of the core reset
   * - ``sdram_ready``
     - sdram, core
     - ``sync_bit``
   * - core reset seen by the writer
     - core, sdram
     - ``sync_bit``, three stages
   * - sdram reset seen by the IN record buffer
     - sdram, usb
     - ``reset_sync`` then ``sync_bit``

Ports
-----

``sdram_ring`` is the block for the top level. The SDRAM pins keep the names
of the interface specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - 
     - core clock and reset
   * - ``rec_begin``
     - in
     - 1
     - core
     - reserve 512 words for a record
   * - ``rec_accept``
     - out
     - 1
     - core
     - valid the clock after ``rec_begin``, high while the reserved record
       is open
   * - ``rec_we``, ``rec_index``, ``rec_data``
     - in
     - 1, 9, 32
     - core
     - write word ``rec_index`` of the open record, any order
   * - ``rec_commit``, ``rec_length``
     - in
     - 1, 9
     - core
     - publish the first ``rec_length`` words, taken only while
       ``rec_accept`` is high
   * - ``dropped_frames``
     - out
     - 16
     - core
     - lost frames since the core reset (see Lost frames)
   * - ``sdram_ready``
     - out
     - 1
     - core
     - SDRAM initialized (``STATUS`` bit 9)
   * - ``clk``, ``rst``
     - in
     - 1
     - 
     - sdram domain clock (125 MHz) and reset
   * - ``clk_capture``
     - in
     - 1
     - 
     - 125 MHz, 2.0 ns after ``clk``
   * - ``usb_clk``, ``usb_rst``
     - in
     - 1
     - 
     - USB domain clock and reset
   * - ``usb_valid``, ``usb_data``, ``usb_last``
     - out
     - 1, 32, 1
     - usb
     - IN stream, whole records, ``usb_last`` on the final word
   * - ``usb_ready``
     - in
     - 1
     - usb
     - the bridge takes the word
   * - ``usb_sent``
     - in
     - 1
     - usb
     - the bridge chip took the last word of a record at the pins
   * - ``sdram_clk`` ... ``sdram_dq``
     - 
     - 
     - sdram
     - SDRAM pins as in the interface specification

A record that is begun and not committed before the next ``rec_begin`` is
abandoned. A record is refused (``rec_accept`` low) when fewer than 512 words
are free, when 16 records are already waiting, or while the sdram side is in
reset or being flushed.

``frame_ring`` contains ``sdram_ctrl`` and faces the row FIFO read side, the
IN FIFO and the pin registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``rec_valid``, ``rec_data``, ``rec_first``, ``rec_last``, ``rec_ready``
     - in, out
     - row FIFO read side, where a published record is always complete
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_ready``
     - out, in
     - towards ``in_fifo``, where a refused word drops the rest of the record
   * - ``in_free``
     - in
     - free words of the IN FIFO, checked before each page
   * - ``core_rst``
     - in
     - core reset, closes the open frame
   * - ``ready``
     - out
     - SDRAM initialized
   * - ``in_epoch``
     - out
     - core reset epoch of the frame of the page being sent
   * - ``cmd_*``, ``dq_write``, ``dq_release``, ``dq_read``
     - out, in
     - ``sdram_phy``, with ``dq_write`` and ``dq_release`` belonging to the
       command registered in the same clock

Verification
------------

``tests/unit/sdram/run.sh`` runs ``sdram_ring`` against the SDRAM model with
the board delays of the budget (4.5 ns out, 1.5 ns back), a 75 MHz core clock,
125 MHz with the capture clock at +2 ns and a 100 MHz USB clock, three slots
and six rows per frame. The core side writes every record in a scrambled
index order. A bridge model takes words from the IN FIFO into a four-word
buffer, shorter than any record as the USB link's five-word buffer is, and the host takes them from there with random
stalls, raising ``usb_sent`` with the last word of a record. The host
compares every word with the record that was committed. Frames are numbered
from 1 after every core reset, and after every phase the bench checks that
``dropped_frames`` equals the number of the last trailer received less the
trailers received in that numbering. The bench checks the following.

* Records arrive whole, in order and exactly as committed, with host stalls.
* Rows left out at the core are skipped, both unwritten pages and stale pages
  of an older frame in a reused slot.
* With the host stopped the ring fills, later frames are dropped whole and
  ``dropped_frames`` counts exactly the missing frames.
* An sdram reset with two frames stored whole in the ring (phase 9), an sdram
  reset inside a frame that is being dropped with the ring full (phase 10)
  and a usb reset while a trailer waits in the bridge buffer (phase 11). Each
  lost frame counts once.
* Two board resets, with frame 1 stored and read in between, then frame 1
  again without row 2 (phase 12). The old row 2 in the same slot must not
  arrive.
* An sdram reset and a USB reset, each once inside a frame and once between
  a trailer and the next row 0. Inside a frame, no record of that frame
  committed after the reset (for the USB reset, not yet read at the reset)
  may arrive, its trailer included, and the next frame must arrive whole. Between frames, the next frame
  must arrive whole and nothing is counted. After the sdram reset row 0 is
  begun in the first core clock and again until the row FIFO accepts it.
* A core reset in the middle of a record, with a new frame begun in the first
  clock after it. Only records in flight at the reset may be missing, row 0
  of the new frame is refused while the descriptor FIFO is closed, and
  everything committed after it arrives.
* The SDRAM model stops the run on any timing or state violation, and the
  bench stops it if the FPGA and the SDRAM drive DQ together.
* In every clock the controller's registered write pop and request ready
  and the writer's burst feed flag equal the decodes of their states, and the IN FIFO refuses
  a word only while a reset holds it.

``tests/unit/cdc/run.sh`` runs two ``async_fifo`` (LUT RAM and EBR), a
``gray_sync`` and a ``pulse_sync`` between two clocks whose periods drift
against each other, with random enables, on four seeds. Each seed resets the
write side alone, the read side alone, one side twice in quick succession and
both sides together, 24 times each in mid-traffic, then 2,000 times in quick
bursts, and tries a transfer on both ports in the first clock after each
reset. It checks that a FIFO flag changes only on an edge of its own clock or
with its own reset, that a port refuses in its own reset, in the first clock
after it, and from the fourth clock after the other side's reset rose for as
long as that reset lasts, that the first word read after a reset is exactly
the first word written after the write port reopened (outside the bursts),
that every other word arrives once and in order, that the gray count never
runs backwards or ahead, and that every pulse arrives once. Then 400 rounds
reset one side alone while the count and the pulses keep running, and check
that the gray copy and the pulse output change only on an edge of their own
clock, that the copy falls only to zero and shows no value the source has
not held, and that no pulse is invented and only pulses sent near the reset
are lost.

``tests/unit/sdram/run.sh`` also checks that ``rec_accept`` and the
lost-frame count change only on a core clock edge, and the row FIFO's read
flags only on an sdram clock edge, or with their own reset.

Both commands exit nonzero on a failure. Each accepts ``PLUSARGS=+flip_expected``
to corrupt one expected value, which makes it fail. Passing
``-GT_RCD_PS=7000`` to the SDRAM bench shortens tRCD to one clock and the model
stops the run with a tRCD violation.

``tests/models/sdram_model.sv`` stores words sparsely and checks the power-up
wait, the initialization order, the mode word, command against bank state,
tRCD, tRP, tRC, tRAS (minimum and maximum), tRFC, tWR, tMRD and the refresh
rate (at most eight refreshes behind the 7.8125 us average). Words never
written read back as a pattern no header can match.

``tests/unit/sdram/run.sh`` then runs ``sdram_ctrl`` alone in Icarus
(``tests/unit/sdram/tb_powerup.sv``), elaborated by yosys with every
register unknown at the start and ``T_POWERUP_PS`` cut to 16 us (2,000
clocks). The bench connects the controller by name and drives its board
reset (``power_rst``, where the controller has one) with ``rst``, so each
reset in the run is a board reset. The clock runs for 20 clocks before the
first reset, and a second reset comes 600 clocks into the wait. From each
reset on, every command must be known, the first one must be PRECHARGE ALL
no earlier than 2,000 clocks after the last release, and the controller
must be ready within 400 clocks after that.

Resources
---------

Synthesis of ``sdram_ring`` with ``synth_ecp5 -nowidelut`` at commit 2f38417
gives 1,313 LUT4, 259 CCU2C, 78 TRELLIS_DPR16X4, 1,810 flip-flops (the I/O
registers among them) and 6 EBR: 4 for the row FIFO, one for the IN FIFO crossing and one for
its record buffer. No MULT18 is used. The slot table of the frame ring and
the row FIFO's read queue are LUT RAM.

Out of context, ``sdram_ring`` with a fabric stand-in for ``sdram_phy``
reaches 175.35 and 171.53 MHz on ``clk`` with placer seeds 1 and 2 at commit
2f38417, against the 167 MHz that we ask for (a third above 125 MHz). The USB
side reaches 156.72 and 154.23 MHz and the core side 132.91 and 132.77 MHz,
above their own marks of 133 and 100 MHz. The row FIFO reads its RAM through
the EBR output register, and the empty and full flags of ``async_fifo`` are
registers, so the worst ``clk`` paths are the next-state compares of those
flags, with 0.2 to 0.3 ns to spare. The run record *SDRAM out-of-context
timing* has every step. The design has not been placed and routed in the
full device since.

Known limits
------------

* Every SDRAM and FPGA I/O figure in the budget is assumed. The capture phase
  and ``READ_LATENCY`` must be confirmed on the board.
* The margin at 167 MHz out of context is 0.2 to 0.3 ns, and one earlier
  step missed by 0.6 MHz on one seed.
* A lost frame counts only when a later trailer is taken, so the last frames
  before the engine stops, or before a core reset, are never counted.
* The epoch has 3 bits. If eight core resets fall while frames of an older
  numbering still wait in the ring, their trailers are taken for the current
  numbering and their numbers enter the count.
* Frames computed with the depth output disabled count as lost, because
  their numbers are skipped.
* The USB link learns that the bridge chip took a word two usb clocks after
  the chip did. A usb reset inside that window counts the frame of a trailer
  taken there as lost, although the host has it.
