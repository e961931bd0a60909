USB FIFO bridge
===============

The bridge connects the engine to a 32-bit synchronous FIFO bridge chip in
the common 245 style, clocked by the 100 MHz clock that the chip supplies. It
reads two-word register commands from the OUT stream, sends records from the
output FIFO and three-word register responses on the IN stream, and carries
register accesses into the core through a four-phase handshake. The host's
soft resets are decoded here.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``usb_bridge``
     - usb, core
     - the three modules below, instantiated by the top level
   * - ``usb_pads``
     - usb
     - pad buffers and every pin register, placed in IOLOGIC
   * - ``usb_link``
     - usb
     - bus sequencer, IN replay buffer, OUT FIFO, command parser, response
       queue and IN stream multiplexer
   * - ``reg_crossing``
     - usb, core
     - request and acknowledge between the parser and the register bus
   * - ``soft_reset``
     - usb and every domain clock
     - reset requests for ``SOFT_RESET``, instantiated by the top level

Ports of ``usb_bridge`` besides the pins of the interface specification:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``, ``rst``
     - in
     - 
     - usb clock and reset
   * - ``record_valid``, ``record_data[31:0]``, ``record_last``
     - in
     - usb
     - records from ``in_fifo`` (its ``usb_valid``, ``usb_data``, ``usb_last``)
   * - ``record_ready``
     - out
     - usb
     - to ``in_fifo.usb_ready``
   * - ``record_sent``
     - out
     - usb
     - the bridge chip took the last word of a record, to ``in_fifo.usb_sent``
   * - ``soft_reset_write``, ``soft_reset_mask[5:0]``
     - out
     - usb
     - a write to ``SOFT_RESET`` and its bits, to ``soft_reset``
   * - ``core_clk``, ``core_rst``
     - in
     - 
     - core clock and reset
   * - ``bus_req``, ``bus_write``, ``bus_addr[15:0]``, ``bus_wdata[31:0]``
     - out
     - core
     - register bus to ``regfile``
   * - ``bus_ack``, ``bus_rdata[31:0]``, ``bus_status[1:0]``
     - in
     - core
     - register bus from ``regfile``

``soft_reset`` takes ``clk`` (usb), ``board_rst`` (the board reset, never a
soft reset), ``write``, ``mask[5:0]``, ``core_clk``, ``sdram_clk`` and
``sensor_clk[2:0]``, and drives ``soft_reset_core``, ``soft_reset_sdram``,
``soft_reset_usb`` and ``soft_reset_sensor[2:0]``. The top level ORs each
output into the asynchronous input of that domain's ``reset_sync``.

Bus protocol
------------

The chip's protocol and the rate that it allows are given in the interface
specification (section Bridge bus). The host model in
``tests/models/usb_host_model.sv`` implements exactly that protocol. It
ignores a word offered while ``usb_txe_n`` is high and counts it, and it
counts the ready clocks and ready stretches for the rate checks.

Every pin goes through one register in its IOLOGIC (input, output and
tristate registers). The engine sees a pin one clock late and its outputs reach
the pins one clock after they are decided, so it learns whether a word was
taken two clocks after it decided to offer it.

IN replay
~~~~~~~~~

Words leave from a five-word buffer in the order in which they were pushed.
A pushed word waits in a register for one clock before it is written, so
that the IN FIFO's RAM output meets a flip-flop and no route across the
device; it can be offered two clocks after its push. A word stays in the
buffer for the four clocks from its push to its take, and the fifth entry
keeps a stream of one word per clock from waiting on the buffer.
The engine offers a word in a clock when it saw ``usb_txe_n`` low at the last
edge, or when it offered none in the clock before. While it sees
``usb_txe_n`` high it therefore offers the oldest word not taken in every
other clock, and a ready stretch finds that word on the pins at its first or
its second edge. At most two words are unresolved at any time. A word seen
refused is offered again in the same clock, from the buffer's head instead
of the launch pointer, and the words behind it follow. The word offered in
the clock before a refusal is seen never needs this, because it falls in the
same refusal. With ``usb_txe_n`` held low the bridge sends one word per clock
(400 MB/s).

The decision to offer a word (``write_launch``) reads ``usb_txe_n`` and
``usb_rxf_n`` from their pin registers and sets both ``usb_wr_n`` and the
buffer's launch pointer. ``usb_wr_n`` takes a copy of the decision built from
flip-flops of its own (bus direction, read half flag, words waiting and the
two-clock flight), which equal the originals in every clock, so the copy can
sit beside the control pins and the original beside the buffer, and the
launch pointer's loop need not reach the pins. The unit testbench compares
the two in every clock.

The link before commit deca6d9 offered a word only after seeing
``usb_txe_n`` low, and so lost two clocks at the start of every ready
stretch.

Link variants
~~~~~~~~~~~~~

Each variant below breaks one rule of the link, and the unit bench or the
rate check catches it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - refusals of one clock allowed
     - the host model reports an error
   * - a word offered in every clock, replayed from the oldest on a refusal
     - records fail word by word
   * - no replay from the head in the clock of the refusal
     - records fail word by word
   * - the link before deca6d9
     - 1.96 clocks lost per ready stretch

OUT reads and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~

The bus is turned to the chip when ``usb_rxf_n`` is low and the 16-word OUT
FIFO has at least 9 free words, and back to the engine when IN words are
waiting and the chip is empty or the FIFO is nearly full. Each read needs
three free words, for itself and the two reads still in flight. The sequence
is as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Engine pins
   * - 1
     - last IN word may still be on the bus, no new ``usb_wr_n``
   * - 2
     - bus released, ``usb_oe_n`` low
   * - 3
     - first ``usb_rd_n`` low, first OUT word taken at edge 4
   * - r
     - ``usb_rd_n`` high
   * - r + 1
     - ``usb_oe_n`` high
   * - r + 3
     - engine drives the bus again

The chip releases the bus after edge r + 2, one clock before the engine
drives it.

Commands and responses
----------------------

The parser takes one command at a time. Operation 1 reads and 2 writes,
anything else is answered with status 3 and no access. ``SOFT_RESET``
(``0x000C``) is decoded in the parser: a read returns 0, a write starts the
named resets and is answered at once with status 0, except when bit 2 (usb)
is set, in which case no response is sent. Every other address goes to the
core through the crossing.

A command starts only when the four-entry response queue has room, so
responses leave in command order. The IN multiplexer switches only between
whole records and takes a waiting response first, so a response waits at
most one row record (488 words) plus any host stall behind it.

Register crossing
-----------------

The usb side holds ``req`` high with the address, data and a 4-bit tag
stable until the acknowledge is seen. The core side synchronizes ``req``,
pulses ``bus_req``, waits for ``bus_ack``, stores the read data, status and
tag, and raises ``ack`` until ``req`` falls. The usb side answers with the
register file's status only when the stored tag matches its request, and
with status 1 otherwise.

Reset rule
~~~~~~~~~~

* The two sides run the reset handshake of the asynchronous FIFO
  (``reset_handshake``, see *Clocks and resets*, section Asynchronous FIFO
  reset). Each side is held while its own reset or its copy of the other
  side's request (``seen``) is high, and a held side clears ``req`` or
  ``ack`` and its synchronizer. Every flag that a state machine reads
  therefore changes on its own clock.
* The usb side issues a request only when its side is open and ``ack`` is
  low. A request that meets the core's reset request waits up to seven usb
  clocks for it to be withdrawn and is then answered with status 1, and one
  cut by a core reset is answered with status 1 as soon as the request is
  seen. A request just after a short core reset is therefore carried out.
* The core side starts no access while its side is closed.
* ``bus_req`` and a pending flag are cleared by ``core_rst`` alone. A usb
  reset can cut the handshake while the register file still works on an
  access, and the register file ignores ``bus_req`` while busy, so the core
  side waits for that acknowledge before it starts the next access.

Time to answer
~~~~~~~~~~~~~~

A register file access takes at most 600 core clocks. Counting synchronizer
edges at their worst, a request is answered within these bounds.

.. list-table::
   :header-rows: 1

   * - Case
     - Core clocks
     - Usb clocks
     - Time
   * - no reset
     - 609
     - 8
     - 8.2 us
   * - first access after a usb reset cut an access
     - 1,212
     - 8
     - 16.2 us
   * - core in reset
     - 
     - 12
     - 120 ns

The first row is 4 clocks for the previous ``ack`` to fall, 3 for ``req`` to
be seen, 1 for ``bus_req``, 600 for the register file and 1 for ``ack``. A
usb reset adds up to 600 clocks for the access it cut and the handshake
that reopens the core side. While the core is in reset, the request takes
3 clocks to see the core's request, 7 of waiting and 2 to answer.

Soft resets
-----------

A write of 1 to bit ``d`` of ``SOFT_RESET`` sets a usb-domain request flop,
which is itself the reset request, so the domain enters reset at the edge
after the write. The domain synchronizes the request, counts 16 of its own
clocks and returns a done flag, and the request falls when the done flag is
seen. The domain therefore stays in reset for 16 of its clocks plus the
synchronizers, 21 to 24 clocks in the testbench. This logic runs on the board
reset alone, so a usb soft reset cannot cut its own pulse or another pulse
written with it. A write to a domain whose reset is still in progress is
merged into it.

A register access that follows a core soft reset is answered with status 1
while the usb side sees the core's reset request, because the request flop
asserts the core reset before the next command can reach the crossing.

A usb reset loses the words that the bridge held and the records in the IN
FIFO. The IN FIFO then takes back every record until a row record with row 0
arrives (see *SDRAM frame ring*, section Resets), so the frame cut by the
reset never delivers its trailer. ``DROPPED_FRAMES`` counts every lost frame
from the trailers that the bridge chip takes (see *SDRAM frame ring*, section
Lost frames). For that the IN word buffer keeps a flag with every word that
ends a record, and ``record_sent`` rises in the clock in which the chip is
seen to have taken such a word.

Interface timing budget
-----------------------

Every bridge pin has its register in the I/O cell on the usb clock, and
each of the 34 inputs that the engine reads (32 data, ``usb_txe_n`` and
``usb_rxf_n``) passes the fixed delay line of its I/O cell before the
register (``DELAYG``, 45 taps). PLL1 takes ``usb_clk`` and works as a
zero-delay buffer. Its output (``clk_usb``) drives a global buffer placed
in the top level (``usb_clock_buffer``, a DCCA), and the buffer output
(``clk_usb_global``) clocks the usb domain and feeds CLKFB. The PLL aligns
the edge at its feedback pin with the edge at its input, so the global
network that the feedback shares with the I/O registers drops out of the
budget, all but the skew between the branch that feeds CLKFB and the
branches that feed the registers. The scripts name the clock ``clk_usb``
after the PLL output.

We work the budget from the routed design with ``scripts/io_budget.py``
(``make sta PNR=folder``), as for the SDRAM (*SDRAM frame ring*, section
SDRAM interface timing budget): routed clock arrivals, SDF routes, Trellis
I/O register and LVCMOS33 buffer arcs, each path at the fast and the slow
corner. The feedback delay is rebuilt from the routed global net in the
same way as the register clocks. Figures marked (A) are assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock period
     - 10.0 ns
   * - chip clock to output (A)
     - 1.0 to 7.0 ns
   * - chip input setup and hold (A)
     - 1.0 ns, 0.0 ns
   * - board trace, each signal and the clock (A)
     - 0.4 to 0.6 ns
   * - skew between the CLKFB branch and the I/O register branches (A)
     - the skew between global clock branches of the clock plan, either
       way (*Clock and reset plan*, section Skew between global clock
       branches)
   * - global network insertion beyond the routed model, with the feedback
       ahead of the buffer (A)
     - 0 to 3.0 ns
   * - PLL phase error (A)
     - 0.1 ns
   * - input delay line, one tap (A)
     - 25 ps

Input delay line
~~~~~~~~~~~~~~~~

The timing model has no arc through the delay line. The Trellis database
has no figures for it, and the nextpnr SDF gives only the routed arc from
its output to the register (INDD to DI, 0.1 ns), besides a clock arc to
INDD that the hold check leaves out. We take 25 ps a tap, the step of the
vendor's simulation models of ``DELAYF`` and ``DELAYG``, and give the
line's early figure the routed nets' spread (about 0.65), as the hold
check does for every delay that the model states as one value. The budget
reads the taps from the routed netlist (``DELAY.DEL_VALUE`` of each input
logic cell). nextpnr 0.11.1 packs the 34 lines into the input logic of
their pins on the top banks, and ecppack accepts the result.

A tap adds 25 ps to both input paths at the slow corner and about 16 ps at
the fast corner. Input hold is worst at the slow corner and input setup at
the fast corner, so on the bridge test design ``n`` taps give input hold
-0.07 + 0.025 ``n`` ns and input setup 1.78 - 0.016 ``n`` ns at a
branch skew of 0.300 ns. At no taps the arc from the line to the register
already moves 0.1 ns from setup to hold against the release figures. The
two are equal at 45 taps, 1.05 ns each, so the inputs hold for up to
1.35 ns of branch skew and keep 1.04 ns of setup against the chip's
assumed 7.0 ns clock to output. The budget charges the skew to both
checks, as a late register clock for hold and an early one for setup, so
a change of the assumed figure moves both by the same amount and leaves
the balance at 45 taps. At the plan's 0.500 ns both margins are 0.2 ns
smaller, and the skew that input hold can absorb does not depend on the
figure (1.346 ns on run 24, seed 1, commit dbc1e8b).

Routed figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Routed figure
     - Release 1.0, no delay line
     - Test design, 45 taps
     - Full device, 45 taps
   * - ``usb_clk`` pin to the PLL1 input
     - 1.118 to 1.305 ns
     - 1.120 to 1.305 ns
     - 1.118 to 1.305 ns
   * - PLL1 feedback, through the DCCA and the global network
     - 0.355 to 0.550 ns
     - 0.362 to 0.550 ns
     - 0.355 to 0.550 ns
   * - clock pin to the I/O registers
     - 0.758 to 1.500 ns
     - 0.766 to 1.493 ns
     - 0.758 to 1.500 ns
   * - pad to input register
     - 1.006 to 1.105 ns
     - 1.846 to 2.330 ns
     - 1.833 to 2.330 ns
   * - input register setup and hold
     - 0.378 ns, 0.285 ns
     - the same
     - the same
   * - output register to pad
     - 3.112 to 3.642 ns
     - the same
     - the same
   * - tristate register to pad
     - 3.106 to 3.731 ns
     - the same
     - the same

.. list-table:: Bridge budget
   :header-rows: 1

   * - Path
     - Release 1.0
     - Test design
     - Full device
     - Worked as
   * - input setup
     - 1.874 ns
     - 1.042 ns
     - 1.047 ns
     - T + trace + clock in + unmodelled - (chip output + trace + pad to
       register + setup)
   * - input hold
     - **-0.180 ns**
     - 1.052 ns
     - 1.045 ns
     - chip output + trace + pad to register - (trace + clock in +
       unmodelled + hold)
   * - output setup
     - 2.358 ns
     - 2.365 ns
     - 2.358 ns
     - T - (trace + clock in + unmodelled + register to pad + trace + chip
       setup)
   * - output hold
     - 4.370 ns
     - 4.378 ns
     - 4.370 ns
     - trace + clock in + unmodelled + register to pad + trace - chip hold
   * - bus release one clock before the chip drives
     - 4.669 ns
     - 4.676 ns
     - 4.669 ns
     - T + chip output - (trace + clock in + unmodelled + enable path +
       trace)

Every column is worked at a branch skew of 0.300 ns, and at the plan's
0.500 ns every slack is 0.2 ns smaller. The
release column is run 7, seed 1 (commit 3deebc5), checked with the scripts
of this change. The test design is ``tests/sta/bridge_clock.sv``
(PLL1 and every bridge pin on its real site, seed 1). The full device is
the design of commit db88c56 placed and routed on seed 1 (nextpnr 0.11.1,
static placer, router1), which missed the core clock (71.69 MHz) and
packs, and whose 34 input logic cells carry 45 taps. Seed 2 of the same
design gives input setup 1.048 ns and the other figures within a
picosecond. The unmodelled term is the branch skew, either way,
because the feedback comes from the buffer. Runs 2 and 3 had the feedback
ahead of the buffer, where the unmodelled term is the insertion (0 to
3.0 ns) and input hold failed by 2.595 ns (see the static-check record of
the runs). The clock reaches the registers about 1 ns after the pin for
two reasons. The pin to PLL input path (LVCMOS33 buffer and dedicated
route) is not cancelled by the feedback, and the script takes the feedback
early and the register clocks late within one corner. Bus turnaround keeps
one idle clock between the two drivers, which covers the enable times in
both directions.

Feedback trials
~~~~~~~~~~~~~~~

We routed the test design with nextpnr 0.11.1 (``--85k --package CABGA554
--speed 7``) and followed the ROUTING attribute of the CLKFB net back from
the PLL pin (X125/Y4, the upper-right PLL).

.. list-table::
   :header-rows: 1

   * - Arrangement
     - CLKFB routed from
     - Outcome
   * - PLL output clocks the logic, nextpnr inserts the buffer (runs 2 and
       3)
     - the PLL output (``JCLKOP_PLL``) through three fabric wires to
       ``JCLK0`` of the tile below, then ``JCLKFB3`` and ``CLKFB``
     - nextpnr moves every clock user below its own buffer and leaves
       CLKFB on the PLL output net, so no part of the global network is
       cancelled
   * - DCCA in the RTL, CLKFB from its output, ``FEEDBK_PATH`` ``CLKOP``
     - the global branch ``G_HPBX0000`` of the tile below (X125/Y5), then
       ``JCLK0``, ``JCLKFB3`` and ``CLKFB``. On the full device the same
       route starts from ``G_HPBX0600``, the branch of global 6
     - the feedback passes the same DCC as the register clocks and the
       same kinds of quadrant, spine and branch wire. The same route came
       out on seeds 1, 2 and 3, and the bitstream packs
   * - the same with ``FEEDBK_PATH`` ``USERCLOCK``
     - the same route
     - the configuration differs only in the ``FEEDBK_PATH`` word, and the
       Trellis database sets no bit for either value, so the PLL is
       configured the same
   * - ``FEEDBK_PATH`` ``INT_OP``
     - the route is still made but not used
     - internal feedback sets three PLL bits and cancels no clock network,
       which is worse than runs 2 and 3

We keep the second arrangement. ``tests/sta`` routes the test design with
and without the buffer in every run and fails if CLKFB stops coming from a
global branch, or if the budget without the buffer stops failing. It also
sets the delay lines of the routed design to no taps and fails unless
input hold then fails at the assumed skew.

The IN stream needs 56.2 MB/s for rows against 400 MB/s peak. The rate
that a host gets from it is derived in the interface specification
(section IN rate) and measured below.

Verification
------------

``tests/unit/usb/run.sh`` builds the testbench with Verilator and runs it in
about a minute. It contains the host model, the bridge, ``soft_reset``, a stub
register file on a 75 MHz clock with access times up to 600 clocks, a stub
record source and a second crossing that the testbench drives directly. It
covers reads, writes, unmapped addresses, bad operations, 24 commands back to
back, host stalls, a usb reset alone and a core reset alone during an access,
soft resets of every domain, and on the direct crossing an access in the
first clock after a usb reset (with ``ack`` held and with the register file
busy) and after a core reset. Every record is checked word for word and the
host model checks tags, order and byte enables.

The IN stream is also reset 32 times in mid-traffic, at any phase of the
clock, alternately in ready stretches of 1 to 3 clocks with refusals of 2
and in 16-clock stretches. A register read is posted in every reset, so its
command waits at the pins when the engine leaves reset. The read must return
the right data, the records must resume whole and in order, and ``usb_wr_n``
and ``usb_rd_n`` must stay high while the usb domain is in reset. Finally the
testbench measures the clocks lost per ready stretch and fails above 1.02,
and it measures the clocks for which a register read keeps IN words off the
bus with ``usb_txe_n`` held low (9.00). It fails above 9, the figure that the
drain check of the full-rate runs assumes.

.. list-table::
   :header-rows: 1

   * - Ready stretches
     - Link before deca6d9
     - Link now
   * - 1 to 3 clocks
     - 34.2 of 201.0 MB/s, 1.68 clocks lost per stretch
     - 100.8 of 200.5 MB/s, 1.00
   * - 16 clocks on average
     - 171.8 of 196.3 MB/s, 1.96
     - 185.6 of 197.7 MB/s, 0.98

The offered rates differ a little because the bench's random stretches
follow its timing.
The old link failed only the rate check. The full-rate runs report the drain
after a host stall (``runs/rate/README.md``).

A second, directly driven ``in_fifo`` with its own usb reset carries frames
of four rows and a trailer, fed as the frame reader feeds it. A usb reset
after row 1 of a frame must discard the rest of that frame and the whole
next frame, which lacks its row 0, pass the frame after them whole and raise
the in_fifo's lost-frame count by two. A usb reset between a trailer and the
next row 0 must discard and count nothing.

Open points
-----------

* The bridge chip's timing, the two-clock minimum of a refusal, the skew
  between the PLL1 feedback branch and the I/O register branches and the
  step of the input delay line are assumed and must be confirmed for the
  chosen part. The delay line closes input hold for up to 1.35 ns of branch
  skew on the test design (Interface timing budget).
* The engine loses one clock in every ready stretch, so a host must offer
  ready stretches of 40 clocks on average to get 195 of its 200 MB/s
  (interface specification, section IN rate).
* The top level must place the bridge PLL and feed ``clk`` from it.
* After a usb reset, OUT words of a command that the engine had half read may
  still sit in the chip, and the parser would take the second word as a new
  command. The host must drop its OUT data when it sees the usb domain reset.
* The simulation model of ``TRELLIS_FF`` is in
  ``tests/models/ecp5_prims_usb.sv``. ``rtl/lib/ecp5_cells.sv`` also defines
  ``TRELLIS_FF``, ``ODDRX1F`` and ``BB``, so one simulation can use only one
  of the two cell sets.
