Clock and reset plan
====================

The engine runs on seven clocks. Two PLLs make the three internal clocks
of the core and the SDRAM and align the bridge clock, and each sensor
returns its own pixel clock. Every clock has its own reset, asserted
asynchronously and released on its own clock, and every transfer between
two clocks goes through one of the synchronizers in ``rtl/lib`` or through
the register handshake.

Clocks
------

==================  =========  ========================  ===============================================
Clock               Frequency  Source                    Logic
==================  =========  ========================  ===============================================
``clk_core``        75 MHz     PLL0 CLKOP                trigger, row schedule, pixel pipeline,
                                                         registers, I2C
``clk_sdram``       125 MHz    PLL0 CLKOS                SDRAM controller, frame writer and reader
``clk_capture``     125 MHz    PLL0 CLKOS2, 2.0 ns late  SDRAM read capture and write data registers
``clk_usb``         100 MHz    PLL1 CLKOP                FIFO bridge, packet parser, register requests
``sensor0_pclk``    25.2 MHz   pin N6 (PCLKT7_0)         capture of the reference view
``sensor1_pclk``    25.2 MHz   pin H2 (PCLKT6_0)         capture of the narrow view
``sensor2_pclk``    25.2 MHz   pin H3 (PCLKT6_1)         capture of the wide view
==================  =========  ========================  ===============================================

The 25 MHz oscillator (``clk_osc``) enters on W25, the dedicated input of
the lower-right PLL, and clocks nothing but PLL0. The bridge clock
(``usb_clk``, 100 MHz) enters on A24, the top input of the upper-right
PLL, and clocks nothing but PLL1.

PLL settings
~~~~~~~~~~~~

=========  =======  ========  =========  =======  ======  ===  ==========================
PLL        Input    CLKI_DIV  CLKFB_DIV  VCO      Output  DIV  CPHASE
=========  =======  ========  =========  =======  ======  ===  ==========================
PLL0 (LR)  25 MHz   1         3          750 MHz  CLKOP   10   9 (0 ns)
\                                                 CLKOS   6    5 (0 ns)
\                                                 CLKOS2  6    6, FPHASE 4 (2.000 ns)
PLL1 (UR)  100 MHz  1         1          600 MHz  CLKOP   6    5 (0 ns)
=========  =======  ========  =========  =======  ======  ===  ==========================

Both PLLs feed back from CLKOP. A CPHASE of ``DIV - 1`` is zero phase, and
every step above it delays the output by one VCO period (1.333 ns in
PLL0), each FPHASE step by an eighth of one.

PLL1 works as a zero-delay buffer. Its output passes a global buffer
placed in the top level (``usb_clock_buffer``), and CLKFB is taken from
the buffer output (``clk_usb_global``, the net that clocks the usb
domain), so the feedback runs through the same global network as the
bridge I/O registers. nextpnr routes it from the branch of the tile below
the PLL. When nextpnr promotes a PLL output itself, it keeps CLKFB ahead
of the buffer it inserts, and the global insertion is then not cancelled,
as in runs 2 and 3. What is left is the skew between the feedback branch
and the register branches, the assumed figure of section Skew between
global clock branches below, which the delay lines of the bridge inputs
cover (see *USB FIFO bridge*, section Interface timing budget). The reports
name the clock ``clk_usb`` after the PLL output net.

``clk_sdram`` and ``clk_capture`` come from one VCO with one divider, so
their phase is fixed and the paths between them are timed like
single-clock paths (see Phase-related transfers). Every other pair of
clocks is treated as asynchronous, ``clk_core`` and ``clk_sdram`` included,
although both come from PLL0.

Resets
------

Each domain has a reset bridge (``reset_sync``) on its own clock. The
bridge asserts at once and releases on the third clock edge after its
asynchronous input falls.

==================  ===============  ==============================================================
Reset               Clock            Asynchronous sources
==================  ===============  ==============================================================
``rst_core``        ``clk_core``     ``reset_n``, PLL0 not locked, host soft reset of the core
``rst_system``      ``clk_core``     ``reset_n``, PLL0 not locked
``rst_sdram``       ``clk_sdram``    ``reset_n``, PLL0 not locked, host soft reset of the SDRAM side
``rst_sdram_power`` ``clk_sdram``    ``reset_n``, PLL0 not locked
``rst_usb``         ``clk_usb``      ``reset_n``, PLL1 not locked, bridge clock lost, host soft reset
                                     of the bridge
``rst_sensor[v]``   sensor PCLK      ``reset_n``, host soft reset of that view
==================  ===============  ==============================================================

Two domains split their reset into a tree of copies (``reset_copy``), so
that no single net drives a whole domain. A copy is a flip-flop that is
preset by the reset above it and takes that reset on its data input, so it
asserts with the synchronizer and releases one clock after its parent.
Every copy takes its only input net from the level above, never from the
asynchronous sources, so nothing but its parent draws it away from its
loads. The copies are inferred registers marked ``keep``, which synthesis
never merges.

========================  ====================  ======================================  ============
Copy                      Parent                Loads                                   Placement
========================  ====================  ======================================  ============
``g_core_reset_tree[k]``  ``rst_core``          one unit or unit group each, 13 leaves  free
``sdram_reset_leaf``      ``rst_sdram``         the three copies below                  free
``ring.rows_reset``       ``sdram_reset_leaf``  read side of the row FIFO               ``X84/Y88``
``ring.ring_reset``       ``sdram_reset_leaf``  controller and frame ring               ``X108/Y88``
``ring.in_reset``         ``sdram_reset_leaf``  write side of the IN FIFO               free
========================  ====================  ======================================  ============

Every core unit therefore leaves reset in the same clock, one clock after
``rst_core`` falls, and the frame ring, the row FIFO's read side and the IN
FIFO's write side leave reset together, two clocks after ``rst_sdram``.
A free copy can still settle beside its parent, as the ring's copy did in
runs 7 and 8 (up to 67 rows from the ring), so the two copies of the SDRAM
corner are fixed by a ``BEL`` attribute among their loads. On the four
seeds of run 7 the median load of the ring's copy lay in columns 106 to 111
of row 90, and that of the row FIFO's copy in columns 71 to 91 and rows 84
to 90.

A reset reaches its loads only on the flip-flops' set or reset input, and
never through their enable or data logic. In a process with an
asynchronous reset every register therefore has a reset value, and a
register without one (the frame ring's header words, for instance) is
written in a process of its own. Otherwise synthesis gates the register's
enable with the reset, and in run 7 that gate put the copy's route and
two logic levels in front of the header words' enable, the sdram clock's
worst path. ``scripts/reset_cones.py`` counts the flip-flops of the
synthesized netlist that still see a reset in their enable or data logic
(see the timing records for the counts). The remaining ones are the I/O
registers, whose enable is the inverted reset to work around a packing
abort in nextpnr, and the synchronizers that sample a reset as data on
purpose. Each I/O register has its own inverter, a kept LUT cell, because
synthesis merged the inverters of registers on one reset, and a shared
inverter is placed near some of its registers and far from others.

``rst_system`` keeps the sensor reset outputs, the bridge reset output and
the register file's sensor controls alive through a soft reset of the
core, so the host can still reach the engine. ``rst_sdram_power`` clears only the
SDRAM controller's power-up flag, so a soft reset of the SDRAM side skips
the 200 us power-up wait once it has run to its end. The soft reset logic itself
and the bridge clock watch toggle are cleared by ``reset_n`` alone, because
a soft reset must not cut its own pulse. Each soft reset holds its domain
for at least 16 of that domain's clocks. The bridge clock counts as lost
after 255 core clocks (3.4 us) without a toggle from ``clk_usb``.
``clk_capture`` has no reset, because its registers only carry data
between the controller and the pins.

A reset of one domain alone has the following effect.

* Sensor (one view): the view is lost for the rest of the frame and
  rejoins at a clean frame start. Its capture FIFO is flushed on both
  sides, and the core sees the reset as data through ``reset_seen`` to end
  the frame it interrupts.
* Core: the frame in progress is abandoned, and the registers return to
  their defaults with an empty active set. The frame writer sees the row
  FIFO flushed and abandons any partial page, and register requests from
  the host get error responses until the core is out of reset.
* SDRAM: the ring is emptied. Rows that arrive meanwhile are dropped,
  counted and the frame is marked torn, and the core pipeline never stalls.
* USB: host packets in flight are lost, the register handshake is cleared
  on both sides and frames keep filling the ring.

Every crossing that a reset of one side must clear learns of that reset
through a synchronizer and runs the reset handshake described next. This
holds for ``async_fifo``, ``gray_sync``, ``pulse_sync``, the register
handshake and the row FIFO, so each flag changes only on the clock of the
logic that samples it, or with that logic's own reset. While a side is
closed it behaves as follows.

* ``async_fifo`` and the row FIFO refuse every transfer (full, empty, or
  ``rec_accept`` low) and clear their pointers while ``seen`` is high.
* ``gray_sync`` holds its copy at zero from ``seen`` until the request is
  withdrawn. The code passes three destination stages and the request two,
  so the jump of the source back to zero never reaches the copy.
* ``pulse_sync`` drops a pulse at its source and masks its output. A pulse
  sent in the two or three source clocks before the source sees a
  destination reset is lost with it. Pulses at least two destination clocks
  apart each arrive once, and closer pulses may be lost. A pulse sent before
  both sides have reopened after a reset may be lost, whatever its order.
* The register handshake starts no access on the core side. The usb side
  answers a request with status 1 when the core's request is still seen
  seven usb clocks after the request arrived.

Reset bridges remain where the reset of one domain clears registers of
another (the lost-frame count in the IN FIFO, for example), and where a
synchronizer follows the bridge before any logic reads it (``flush_sync``
in the IN FIFO). The frame writer takes the core reset as data through a
three-flop ``sync_bit``.

Asynchronous FIFO reset
~~~~~~~~~~~~~~~~~~~~~~~

Each side of ``async_fifo`` learns of the other side's reset through a
synchronizer and runs a four-phase handshake with it (``reset_handshake``,
one per side). A flag therefore changes only on the edge of its own clock,
or with its own side's reset, which also resets the logic that samples it.

=============  =======================================  ==========================================
Register       Set                                      Cleared
=============  =======================================  ==========================================
``pending``    own reset, at once                       on the edge where ``down`` and
                                                        ``answered`` are both high
``down``       own reset at once if ``answered`` is     on the edge after ``pending`` cleared,
               low, else on the edge after it falls     while ``answered`` is high
``seen``       the other side's ``down``, through a     own reset, and as ``down`` falls
               two-flop ``sync_bit``
``answered``   the other side's ``seen``, through a     as that ``seen`` falls (no reset)
               two-flop ``sync_bit``
=============  =======================================  ==========================================

A side's port is closed (``wr_full`` high and ``wr_free`` zero, or
``rd_empty`` high) while ``pending``, ``answered`` or ``seen`` is high, and
for one clock after.
Its pointers and its copy of the other side's pointer are cleared by its
own reset and while ``seen`` is high.

A reset of one side alone runs as follows.

1. The reset side closes its port, clears its pointers and raises
   ``down`` at once.
2. The other side's ``seen`` rises on its second edge after ``down``, or
   its third if the first sample is metastable. From then its port is
   closed and its pointers are cleared. Until then it may take three more
   transfers: words written are discarded, and words read were written
   before the reset and come in order.
3. ``seen`` returns as ``answered``. On the first edge after the reset has
   ended with ``answered`` high, ``pending`` clears, and ``down`` falls on
   the next.
4. The other side's ``seen`` falls two or three of its edges later, and its
   port opens. The reset side's ``answered`` falls two or three of its
   edges after that, and its port opens.

No port opens before both sides are out of reset and both have cleared
their pointers, and the first word read afterwards is the first word
written after the write port reopened. When the reset has lasted at least
three clocks of each side, the other port reopens within 2 clocks of the
reset side and 3 of its own after the reset ends, and the reset side's port
within 5 of its own clocks and 3 of the other side's (4 and 2 in a
zero-delay simulation). A shorter reset adds the time of steps 2 and 3.
Each port opens one clock of its own after these figures, because
``wr_full`` and ``rd_empty`` are registers that take the closed flag a clock
late. The flag rises only with the side's own reset or with ``seen``, and
both set the register at once, so the delay never lets a transfer through.

A reset that starts while ``answered`` is still high from the previous
reset of the same side raises ``down`` only after ``answered`` has fallen,
so the other side never takes the old answer for the new request. The
other port can then be open for a few clocks after the new reset begins,
and the words it takes are discarded when the request arrives. The
``answered`` flip-flops have no reset for the same reason, so in a
four-state simulation they stay unknown until two edges of their clock
after the other side's ``seen`` is known. Without a clock on one side the
handshake stops and both ports stay closed, so the core side of a capture
FIFO stays empty while its sensor clock is missing.

Crossings
---------

We recognise five synchronizers, the reset copy and one handshake.
The first flip-flops of the synchronizers carry ``async_reg``. The copies
of the design take their preset from a synchronized reset of their own
clock, so none of them is a crossing, but the check still treats a copy
whose preset comes from another clock like a reset bridge. The bound that
the routed delay of each kind must meet is the following.

==================================  ==========================================================
Kind                                Bound on the routed delay
==================================  ==========================================================
``sync_bit``, ``pulse_sync``        one destination clock, clock to Q plus route plus setup
``reset_sync`` (on its preset)      one destination clock, as for a single bit
``reset_copy`` (on its preset)      one destination clock, as for a reset bridge
``gray_sync``, ``async_fifo``       skew between the bits of the gray code under one source
pointers                            clock
held data (FIFO word, register      two destination clocks
handshake word)
block RAM word                      no routed path, the word is held until its pointer or
                                    record length has crossed
phase-related transfer              setup and hold at the PLL phase, 0.1 ns margin
==================================  ==========================================================

Held data is written before its control leaves the source and is not
changed until the control has been answered. The destination takes the
word at the earliest on the third destination edge after the control's
first sample, because the control passes two synchronizer flip-flops and
one more register before the word is used. The word therefore has two
destination clocks from the launch of its control. In the asynchronous
FIFO the LUT RAM is read on every clock, and an entry becomes visible when
the write pointer has crossed (two stages and the gray-to-binary
register). In the register handshake the request word is captured one
bridge clock before ``req`` rises, and the reply word in the same core
clock as ``ack``.

The margin is measured by ``scripts/cdc_report.py``, which lists every
routed path from a register of one clock to a register of another and
fails on a path that does not end in the first flip-flop of a
recognised synchronizer, on logic in front of a data synchronizer and on
a bound that is exceeded. Data from pins (``reset_n``, the I2C lines) and
the PLL lock outputs are not register paths, so the script does not see
them. They are listed below from the RTL.

Crossing table
~~~~~~~~~~~~~~

Periods are 13.333 ns for ``clk_core``, 8.000 ns for ``clk_sdram`` and
``clk_capture``, 10.000 ns for ``clk_usb`` and 39.683 ns for the sensor
clocks. The routed figure comes from run 7, seed 1 (release 1.0). It is
the latest arrival at the destination flip-flop, counted from the launch
clock's source with the capture clock's arrival taken off, followed by
the skew for gray codes, and the setup and hold slack for phase-related
transfers.

.. list-table::
   :header-rows: 1

   * - Instance
     - From
     - To
     - Kind
     - Bound
     - Routed figure
   * - ``usb_activity``
     - usb
     - core
     - ``sync_bit`` (bridge clock toggle)
     - 1 core clock
     - run 7: 1.154 ns
   * - ``core_reset``
     - usb, pins, PLL0 lock
     - core
     - ``reset_sync`` (soft reset of the core)
     - 1 core clock
     - run 7: 4.127 ns
   * - ``system_reset``
     - pins, PLL0 lock
     - core
     - ``reset_sync``
     - asynchronous input
     - run 7: no register path
   * - ``sdram_reset``
     - usb, pins, PLL0 lock
     - sdram
     - ``reset_sync`` (soft reset of the SDRAM side)
     - 1 sdram clock
     - run 7: 1.877 ns
   * - ``sdram_power_reset``
     - pins, PLL0 lock
     - sdram
     - ``reset_sync`` (power-up flag of the SDRAM controller)
     - asynchronous input
     - no register path
   * - ``usb_reset``
     - core, pins, PLL1 lock
     - usb
     - ``reset_sync`` (bridge clock lost)
     - 1 usb clock
     - run 7: 2.311 ns
   * - ``g_sensor_reset[v].sensor_reset``
     - usb, pins
     - sensor v
     - ``reset_sync`` (soft reset of a view)
     - 1 sensor clock
     - run 7: 1.693 ns
   * - ``soft_resets.usb_board``, ``soft_resets.g_domain[d].domain_board``
     - pins
     - usb, core, sdram, sensor v
     - ``reset_sync`` (board reset of the soft reset logic)
     - asynchronous input
     - run 7: no register path
   * - ``g_i2c[v].i2c.scl_sync``, ``sda_sync``
     - pins
     - core
     - ``sync_bit``
     - asynchronous input
     - run 7: no register path
   * - ``g_capture[v].capture.crossing``
     - sensor v
     - core
     - ``async_fifo`` write pointer, 5 bits
     - skew under 1 sensor clock
     - run 7: 1.680 ns, skew 0.980 ns
   * - ``g_capture[v].capture.crossing``
     - core
     - sensor v
     - ``async_fifo`` read pointer, 5 bits
     - skew under 1 core clock
     - run 7: 1.660 ns, skew 1.109 ns
   * - ``g_capture[v].capture.crossing``
     - sensor v
     - core
     - held data, 14-bit LUT RAM word
     - 2 core clocks
     - run 7: 1.163 ns
   * - ``g_capture[v].capture.crossing.read_side.request_sync``,
       ``answer_sync``
     - sensor v
     - core
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 core clock
     - run 7: 1.567 ns
   * - ``g_capture[v].capture.crossing.write_side.request_sync``,
       ``answer_sync``
     - core
     - sensor v
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 sensor clock
     - run 7: 1.446 ns
   * - ``g_capture[v].capture.toggle_sync``
     - sensor v
     - core
     - ``sync_bit`` (PCLK activity)
     - 1 core clock
     - run 7: 1.566 ns
   * - ``g_capture[v].capture.reset_seen``
     - sensor v
     - core
     - ``sync_bit`` (sensor reset as data)
     - 1 core clock
     - run 7: 2.339 ns
   * - ``ring.rows.lengths``
     - core
     - sdram
     - ``async_fifo`` write pointer, 5 bits
     - skew under 1 core clock
     - run 7: 1.461 ns, skew 0.779 ns
   * - ``ring.rows.lengths``
     - sdram
     - core
     - ``async_fifo`` read pointer, 5 bits
     - skew under 1 sdram clock
     - run 7: 1.334 ns, skew 0.825 ns
   * - ``ring.rows.lengths``
     - core
     - sdram
     - held data, 9-bit LUT RAM record length
     - 2 sdram clocks
     - run 7: 1.063 ns
   * - ``ring.rows.lengths.read_side.request_sync``, ``answer_sync``
     - core
     - sdram
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 sdram clock
     - run 7: 1.392 ns
   * - ``ring.rows.lengths.write_side.request_sync``, ``answer_sync``
     - sdram
     - core
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 core clock
     - run 7: 1.298 ns
   * - ``ring.rows.words``
     - core
     - sdram
     - block RAM word, held until its length is published
     - no routed path
     - run 7: no routed path
   * - ``ring.rows.read_return``
     - sdram
     - core
     - ``gray_sync``, 12 bits
     - skew under 1 sdram clock
     - run 7: 1.513 ns, skew 0.998 ns
   * - ``ring.rows.read_return.destination_side.request_sync``
     - sdram
     - core
     - ``sync_bit`` (gray code reset request)
     - 1 core clock
     - run 7: 1.289 ns
   * - ``ring.rows.read_return.source_side.answer_sync``
     - core
     - sdram
     - ``sync_bit`` (gray code reset answer)
     - 1 sdram clock
     - run 7: 1.548 ns
   * - ``ring.rows.core_side.request_sync``, ``answer_sync``
     - sdram
     - core
     - ``sync_bit`` (row FIFO reset request and answer)
     - 1 core clock
     - run 7: 1.481 ns
   * - ``ring.rows.sdram_side.request_sync``, ``answer_sync``
     - core
     - sdram
     - ``sync_bit`` (row FIFO reset request and answer)
     - 1 sdram clock
     - run 7: 1.376 ns
   * - ``ring.ring.core_into_sdram``
     - core
     - sdram
     - ``sync_bit``, three flip-flops (core reset as data for the frame writer)
     - 1 sdram clock
     - run 7: 4.680 ns
   * - ``ring.ring.g_epoch[b].epoch_into_sdram``
     - usb
     - sdram
     - ``sync_bit`` per bit (numbering epoch, gray code)
     - 1 sdram clock
     - run 25, seed 3: 1.741 ns
   * - ``ring.to_usb.crossing``
     - sdram, usb
     - usb, sdram
     - ``async_fifo`` pointers, 10 bits each way
     - skew under 1 source clock
     - run 7: 1.489 ns, skew 0.831 ns
   * - ``ring.to_usb.crossing``
     - sdram
     - usb
     - block RAM word, 36 bits (data, last, numbering epoch)
     - no routed path
     - run 7: no routed path
   * - ``ring.to_usb.crossing.read_side.request_sync``, ``answer_sync``
     - sdram
     - usb
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 usb clock
     - run 7: 1.295 ns
   * - ``ring.to_usb.crossing.write_side.request_sync``, ``answer_sync``
     - usb
     - sdram
     - ``sync_bit`` (FIFO reset request and answer)
     - 1 sdram clock
     - run 7: 1.713 ns
   * - ``ring.to_usb.sdram_into_usb``
     - sdram
     - usb
     - ``reset_sync`` (ring flush seen by the bridge, one bridge after synthesis)
     - 1 usb clock
     - run 7: 1.175 ns
   * - ``ring.to_usb.core_into_usb``
     - core
     - usb
     - ``reset_sync`` (lost-frame count cleared by the core reset)
     - 1 usb clock
     - run 7: 3.104 ns
   * - ``ring.to_usb.lost_into_core``
     - usb
     - core
     - ``gray_sync``, 16 bits (lost frames)
     - skew under 1 usb clock
     - run 7: 1.861 ns, skew 1.342 ns
   * - ``ring.to_usb.lost_into_core.destination_side.request_sync``
     - usb
     - core
     - ``sync_bit`` (gray code reset request)
     - 1 core clock
     - run 7: 1.505 ns
   * - ``ring.to_usb.lost_into_core.source_side.answer_sync``
     - core
     - usb
     - ``sync_bit`` (gray code reset answer)
     - 1 usb clock
     - run 7: 1.254 ns
   * - ``ring.ready_into_core``
     - sdram
     - core
     - ``sync_bit``
     - 1 core clock
     - run 7: 1.255 ns
   * - ``ring.phy``
     - capture
     - sdram
     - phase-related, read data
     - 6.000 ns setup window
     - run 7: setup slack 3.880 ns, hold slack 2.180 ns
   * - ``ring.phy``
     - sdram
     - capture (falling)
     - phase-related, write data and enables
     - 6.000 ns setup window
     - run 7: setup slack -0.218 ns, hold slack 2.658 ns
   * - ``bridge.crossing.req_sync``
     - usb
     - core
     - ``sync_bit`` (register request)
     - 1 core clock
     - run 7: 1.073 ns
   * - ``bridge.crossing.ack_sync``
     - core
     - usb
     - ``sync_bit`` (register acknowledge)
     - 1 usb clock
     - run 7: 1.463 ns
   * - ``bridge.crossing``
     - usb
     - core
     - held data, request word (write, address, data, tag)
     - 2 core clocks
     - run 7: 2.234 ns
   * - ``bridge.crossing``
     - core
     - usb
     - held data, reply word (tag, status, data)
     - 2 usb clocks
     - run 7: 4.841 ns
   * - ``bridge.crossing.core_side.request_sync``, ``answer_sync``
     - usb
     - core
     - ``sync_bit`` (handshake reset request and answer)
     - 1 core clock
     - run 7: 1.455 ns
   * - ``bridge.crossing.usb_side.request_sync``, ``answer_sync``
     - core
     - usb
     - ``sync_bit`` (handshake reset request and answer)
     - 1 usb clock
     - run 7: 1.556 ns
   * - ``soft_resets.g_domain[d].request_sync``
     - usb
     - core, sdram, sensor v
     - ``sync_bit`` (soft reset request)
     - 1 destination clock
     - run 7: 1.466 ns
   * - ``soft_resets.g_domain[d].done_sync``
     - core, sdram, sensor v
     - usb
     - ``sync_bit`` (soft reset done)
     - 1 usb clock
     - run 7: 1.481 ns
   * - ``lock_sync``
     - PLL0 lock
     - core
     - ``sync_bit`` (status word)
     - asynchronous input
     - run 7: no register path

``flush_sync`` in the USB FIFO synchronizes a signal that is already on
its destination clock (the copy of the sdram reset), so it is not a
crossing. The PLL0 lock bit is asynchronous to every clock and
passes ``lock_sync`` before the status word reads it.

Runs
~~~~

In release 2.0 (commit d64e132, place-and-route run 21), ``make
release-sta`` on seeds 3 (committed) and 1 found the same crossings and
passed hold with 0.019 and 0.012 ns of worst slack after the assumed
0.300 ns branch skew; seed 1 keeps 1.346 ns of DQ enable setup. Seed 3
of run 21 is byte-identical to seed 3 of run 18. At 70 hypotheses,
``make sta`` on seeds 3 (committed) and 4 of run 18 (commit 2b53f6e, the
release 2.0 RTL) found 438 crossing paths between
asynchronous clocks, every one synchronized, inside its bound and listed
here, and 96 phase-related paths; the DQ enable keeps 0.832 and 1.636 ns
of setup at the falling capture edge, and hold passes on 96,765 paths
with 0.019 and 0.017 ns of worst slack after the assumed 0.300 ns branch
skew is charged on about 87,100 of them (``runs/sta/README.md``).

The routed figures below come from run 7, seed 1, the full design of release
1.0 (commit 3deebc5) placed and routed by nextpnr 0.11.1 (``--placer
static``, router1) with ``--sdf`` and ``--write``, and checked with
``make sta``. The report found 452 crossing paths between asynchronous
clocks, every one synchronized, inside its bound and listed here, and 96
phase-related paths. The 64 paths from ``clk_sdram`` to the DQ tristate
and output registers on the falling edge of ``clk_capture`` miss setup by
0.218 ns (0.550 ns on seed 4): the enable passed an inverter on its way,
and commit f263164 feeds the tristate registers from a register of the
released sense. Run 3, seed 2 (commit b7bc83c) passed against the table
of its time with 443 paths, and the phase-related paths then had 1.003 ns
of setup slack. Run 2, seed 1 (commit dd86e3b) still counted dropped frames
through a ``gray_sync`` and had no core reset tree, so against this table
it fails with one unlisted crossing and three rows not found.

Before the full design had an SDF, five units were routed out of context
(runs A to E, seed 1, the unit owners' netlists). Their crossing reports
passed: ``sensor_capture`` with 29 paths, ``usb_bridge`` with 225 and
``row_fifo`` with 34; ``regfile`` and ``sgm`` have one clock.

Hold
----

nextpnr reports no hold slack, so ``scripts/sta_hold.py`` checks hold on
every register-to-register path of one clock, and on the paths between
``clk_sdram`` and ``clk_capture`` at their PLL phase. The crossing report
uses the same arrivals.

* Data takes the minimum of every SDF delay triple and the hold time the
  maximum. The script stops on a triple that is not in min:typ:max order.
  The nextpnr importer raises every Trellis wire delay by 10%, the minimum
  included, so routed wire delays are divided by 1.1 for the early arrival.
* nextpnr gives every net it marks global zero delay, in its timer and in
  the SDF. The SDF still holds the dedicated routes into the clock
  buffers (250 ps from a clock pin, 150 ps from a PLL output) and a PLL
  feedback routed from the PLL output. Below each DCC the script rebuilds
  the path to every clock pin, and to a PLL feedback pin hung on the
  buffer, from the ROUTING attribute of the routed netlist and gives each pip
  the delay the importer would give it: 50 ps for every pip of the global
  network, which has no Trellis class, and the slice class for the last
  pip into a slice. The database leaves the spine and branch wires
  unconnected, so these links are joined by name at zero delay.
* A clock delay stated as one value gets the spread of the routed nets:
  its early figure is the 5% quantile of min/max over all routed nets of
  0.1 ns or more (0.641 on run 2). Launch clocks are early and capture
  clocks late, and the spread of the clock path that both share is
  credited back.

The skew and margin of a path therefore come from the routed tree. On
run 2, seed 1, the clock pins of ``clk_core`` see 0.256 to 0.486 ns from
the PLL output. Between two slice flip-flops the skew is 0 in one slice,
0.044 ns on one branch, 0.062 ns on one spine, 0.080 ns in one quadrant
and 0.098 ns across quadrants. No further margin is taken on same-clock paths. Paths between
two PLL outputs carry an assumed phase error of 0.1 ns.

========================  ==========  ================  =====================
Run                       Clocks      Hold paths        Worst hold slack
========================  ==========  ================  =====================
A ``sensor_capture``      2           358               0.294 ns
B ``usb_bridge``          2           1,094             0.294 ns
C ``row_fifo``            2           496               0.294 ns
D ``regfile``             1           7,030             0.294 ns
E ``sgm``                 1           15,688            0.294 ns
run 2, seed 1             7           92,085            0.245 ns
run 3, seed 2             7           91,988            0.245 ns
run 7, seed 1             7           90,429            0.246 ns
========================  ==========  ================  =====================

Runs A to E used the earlier check (zero skew, a flat 0.1 ns margin), and
every figure in the table is before the skew between global clock branches
is charged (next section). The worst path of runs 2, 3 and 7 is a flip-flop into the data input of a
block RAM (0.379 ns clock to Q, 0.070 ns route, 0.228 ns hold). About
80,000 to 83,400 paths of each run have clocks that part below a spine or
branch wire, the worst of them at the same 0.245 to 0.246 ns. On run 7 the
clock pins of ``clk_core`` see 0.259 to 0.486 ns from the PLL output.

Skew between global clock branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine and branch wires of the global network have no delay in any
model on this machine, so the skew they add between two clock pins is an
assumed figure. One figure serves every check that needs it.

==========================================  ========  ==========================================
Figure                                      Value     Used by
==========================================  ========  ==========================================
Skew between global clock branches (A)      0.500 ns  hold check, bridge and SDRAM budgets
==========================================  ========  ==========================================

No ECP5 figure is available on this machine, and no model gives the delay
of the global network. The Trellis interconnect timing has no class for
any wire of the global network, nextpnr gives every global net zero delay,
and its maintainers state that the ECP5 database lacks the information
(nextpnr pull request 1360, *Add clock skew and hold time checks*). The
ECP5 family data sheet was not among the references on this machine, so
the figure is not checked against the part's own data. The only
device-wide figure of a Lattice part we could read is in the *iCE40 LP/HX
Family Data Sheet* (switching characteristics, global buffer clock skew
within a device), 230 to 370 ps for dies of 384 to 7,680 LUTs.

The skew of a balanced clock tree is set by the mismatch between its
buffers, not by the amount of logic it feeds, and the iCE40 figures cover
a 20-fold range of die size with a 1.6-fold range of skew. FPGA vendors'
methodology guides give under 300 ps as the typical skew within one clock
and under 500 ps between balanced synchronous clocks (AMD, *UltraFast
Design Methodology Guide* and *System Integration and Validation
Methodology Guide*, section Reducing Clock Skew). Neither is an ECP5
figure, so we assume 0.500 ns, the upper one, and take a smaller figure
only from a cited ECP5 source. The hold check charges it on top of the
spread that the routed tree gives in the model (50 ps a pip, up to 0.228
ns on ``clk_core``), so the worst pair of clock pins sees about 0.73 ns in
all.

``scripts/sta_hold.py`` and ``scripts/io_budget.py`` read the figure from
the table above and stop when its row is missing or cannot be read. The
hold check charges it to every path whose launch and capture clocks part
below a spine or branch wire, so such a path needs at least that much
hold slack in the model. The bridge budget takes it as the skew between
the branch that feeds PLL1's feedback and the branches of the I/O
registers, and the SDRAM budget as the skew between the clock pins of the
pin registers.

We checked the routed designs of release 1.0 (run 7), of run 8 and of
commit db88c56, whose bridge inputs pass a delay line, at 0.300 ns
(``make sta`` with the scripts of commit d3dfb2b). The hold report also
counts the paths below a spine or branch wire by their slack in the
model, before the skew is charged, which gives the paths that would fail
at other figures. In the table, paths is the count of paths below a spine
or branch wire, and each skew column gives the failing paths at that
figure. The worst slack is at 0.300 ns.

=================  ========  ========  ===========  =======  =======  =======
Run                Paths     0.300 ns  Worst slack  0.35 ns  0.37 ns  0.5 ns
=================  ========  ========  ===========  =======  =======  =======
run 7, seed 1      82,015    4         -0.054 ns    47       228      4,083
run 7, seed 2      82,199    3         -0.054 ns    34       256      4,027
run 7, seed 3      82,562    0         0.011 ns     41       216      3,834
run 7, seed 4      82,412    3         -0.054 ns    40       278      4,159
run 8, seed 1      82,265    3         -0.055 ns    55       283      3,970
run 8, seed 2      82,335    4         -0.054 ns    42       332      3,937
run 8, seed 3      82,342    4         -0.054 ns    44       280      4,109
run 8, seed 4      81,944    2         -0.054 ns    50       286      3,943
db88c56, seed 1    81,911    5         -0.054 ns    33       276      3,891
db88c56, seed 2    82,307    4         -0.054 ns    56       303      4,290
=================  ========  ========  ===========  =======  =======  =======

At 0.300 ns every failing path runs from a flip-flop straight into a data
input (DIB) of a block RAM (DP16KD), with 0.246 ns in the model against
the RAM's 0.228 ns hold. They lie in the ``u_plan.memory`` blocks of both
pair cost units, in ``ring.to_usb.words`` and in ``registers.readback``.
No path into a block RAM address, a LUT RAM, a clock enable or the M
input of a flip-flop fails, and run 7, seed 3 passes hold. The next paths,
with 0.311 ns in the model, run from a flip-flop into the M input of
another, and these make up most of the 4,000 failing paths a seed at
0.5 ns.

The fix for this class is a synthesis step, ``scripts/hold_buffers.py``,
which puts a LUT4 buffer in front of every block RAM data input driven
straight from a flip-flop, so that the path gains the LUT and its route
(at least 0.176 ns for the LUT in the model). The routed designs above
predate it. With the buffers (1,680 of them, runs 10 and 11 of release
1.1) hold passes on all four seeds at 0.300 ns, with 0.011 to 0.019 ns of
slack after the skew is charged, and 28 to 58 paths a seed would fail at
0.35 ns.

Hold buffers after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.500 ns the short paths are the direct flip-flop links of the previous
section, and which of them fall short is a matter of placement. The
buffers are therefore chosen on the placed design by
``scripts/hold_eco.py``, which nextpnr runs before routing (``HOLD_ECO=1
scripts/pnr.sh``). Every placed cell keeps its bel, and the router sees the
buffers as ordinary cells.

The script looks at every link from a flip-flop output, with no logic
between, into the M input of a flip-flop, an address, enable or select pin
of a block RAM, or a write pin of a LUT RAM. A link is charged the skew when
both ends are on one clock net and in different tiles, which is the rule of
the hold check. Its slack in the model is estimated from its shortest route.

* The shortest route is the least sum of minimum pip delays from the
  flip-flop output to the pin, with the importer's uplift taken off. It is
  searched once from four sample logic tiles and looked up by offset, and
  searched link by link for block RAM pins.
* The estimate adds 0.078 ns to the route, which is clock to Q less the M
  input's hold and the clock difference of two neighbouring tiles. This was
  measured on a routed 64-stage chain, whose links all took their shortest
  route. A further 0.100 ns is taken off for tiles whose model clocks lie
  further apart.

A link whose estimate is below the skew plus the guard band plus 0.020 ns
gets a LUT4 buffer (Z = A). The buffer takes the LUT of the sink flip-flop's
own slice half when that LUT is free and then drives DI inside the slice,
so the route stays as it was and the path gains the LUT. Otherwise it takes
the nearest free LUT up to twelve tiles away and drives the pin through the
fabric. Links between two stages of a synchronizer (both nets
``async_reg``) keep their direct route, so that a metastable stage keeps
its whole clock period. The script writes the links and buffers to
``hold_eco.json`` in the place-and-route folder.

Run 24, seed 1 (commit dbc1e8b, routed without these buffers) fails hold
at 0.500 ns on 3,892 paths, the worst with -0.189 ns. Of these, 3,857 are
direct links into M, 29 reach a LUT RAM's write address or data through
its write port cell (TRELLIS_RAMW), 4 are clock enables and 2 block RAM
addresses. On the same placement the script chooses 11,761 links and
buffers 11,634 of them, 3,385 into DI. Among them are 3,859 of the failing
paths, and 44 of these found no free LUT within four tiles. The script
misses the 29 LUT RAM paths, because the write port cell has no clock pin
and the script finds no clock for it, and the 4 clock enables, which it
leaves alone because both flip-flops of a slice share one enable. The
offset holds on that seed: the 13,139 charged direct links into M below
0.8 ns in the model lie at least 0.014 ns above their shortest route
(0.023 ns at the 1% quantile, 0.070 ns at the median), so the allowance
keeps 0.036 ns in hand. Most chosen links take a longer route than their
shortest one and would have passed, which is the price of choosing
before routing.

Because the model-based choice buffers about three times the failing
links, the release takes its list from a routed run instead. nextpnr's
placement is the same for the same netlist and seed (run 23 and run 24,
seed 1, are identical), so ``make hold-eco`` checks hold on every closing
seed, routes that seed again with ``HOLD_ECO_GUIDE`` naming its hold
report, and the script buffers exactly the links that the report finds
below 0.030 ns after the skew, in the placement they failed in:

* a pin driven straight by a register (a flip-flop, or an input register
  in the I/O logic) takes a buffer at the pin. Into M it takes the LUT of
  its own slice half and feeds DI, which gains about 0.205 ns on the
  chain, or a routed buffer when the link would keep less than 0.030 ns
  with that gain; a block RAM address takes a routed buffer;
* a LUT RAM write path is buffered at the input of its write port cell
  (TRELLIS_RAMW), which serves every RAM slice of the tile;
* a clock enable takes one buffer for both flip-flops of its slice, which
  share it;
* a path into a tile-wide clock or reset pin, or through logic, is left
  alone and counted in ``hold_eco.json``, and so is a link that the
  script cannot find in the placed design, as an error.

nextpnr's own legality check reads cell data that it fills in for new
cells only when routing starts, so the script reads the rule from the
cells instead: a buffer may take a free LUT whose slice partner is free or
in LOGIC mode, outside slices A to C of a tile with a LUT RAM write port.
On a 64-stage chain with a LUT RAM and a counter enable at 0.500 ns, hold
went from 20 failing paths (worst -0.132 ns) to none (worst 0.068 ns) with
26 buffers, and with every link below 0.3 ns taken (35 buffers of every
kind) the run passed hold (worst 0.035 ns) and packed. The runs with
buffers go to ``build/pnr-eco`` and ``make release`` signs off on them.

On the full design the buffers do not close hold at 0.500 ns. Run 25
(commit ba7a74b, no buffers) fails hold on 3,629 to 3,691 paths a seed,
the worst with -0.183 to -0.189 ns. Routed again with 4,900 buffers from
its own report (run 26, script of commit d8202af), seed 1 still meets
every clock (core 84.98, sdram 140.41, usb 109.18 MHz) and fails hold on
1,217 paths (worst -0.161 ns). None of them passes through a buffer: 1,199
are direct links into M, 12 LUT RAM write addresses, 5 clock enables and
one block RAM address, and every one kept at least 0.030 ns on the run
without buffers, 367 of them more than 0.3 ns. Around the buffers the
router takes shorter routes for links that it had led round a detour
before, so one report does not foresee the next route. Routed a third
time with the reports of both runs joined (6,757 buffers, script of commit
992d926), seed 1 meets every clock (core 85.01, sdram 139.84, usb 109.22
MHz) and fails hold on 528 paths, the worst with -0.136 ns. Each such
round takes a full place and route (about 57 minutes of routing for seed
1, more for the other seeds), and the count fell by a factor of about
2.3 to 3 a round, so hold at 0.500 ns is not met in this release (README,
known issue 14). At 0.300 ns, the figure that release 2.0 assumed without
ECP5 data, no path of run 25 would fail: none keeps less than 0.30 ns in
the model.

Hold guard band
~~~~~~~~~~~~~~~

A guard band is hold slack that every path must keep after the branch
skew is charged. nextpnr has no hold-driven placement, so before the
buffers after placement a band could only be bought in synthesis with a
LUT buffer in each link that may fall short, by a step
(``scripts/hold_buffers.py``) that cannot know the seed. We sized the band from the hold reports of all four
seeds of place-and-route run 21 (release 2.0, commit d64e132) with
``scripts/hold_band.py``. One buffer serves every sink of a flip-flop
output, because the LUT delay adds to each branch of the net, so a LUT is
counted per driver net.

.. code-block:: none

   make sta PNR=<run 21>/pnr/seedN STA_OUT=build/sta/run21-seedN      (N = 1 to 4)
   scripts/hold_band.py <run 21>/synth/alphard_top.json build/sta/run21-seed*/hold.json --bands 0.02 0.05 0.1

======  =========  ================  ============  ==========  ========  ===========  =============  ========
Band    Model      Short paths,      Short links   On two or   Register  Their links  Every link of  Worst
        slack      seeds 1 to 4      (union, LUT)  more seeds  pairs     (LUT)        those types    setup
                                                                                      (LUT)          slack
======  =========  ================  ============  ==========  ========  ===========  =============  ========
0.02    0.32 ns    9, 7, 1, 4        21            0           20        3,205        31,400         11.9 ns
0.05    0.35 ns    51, 45, 34, 39    168           1           92        16,398       31,400         11.9 ns
0.10    0.40 ns    731, 741, 689,    2,699         123         779       24,173       31,950         6.6 ns
                   673
======  =========  ================  ============  ==========  ========  ===========  =============  ========

Every short path at 0.05 ns runs from a flip-flop straight into the M
input of another, mostly in shift chains (``aggregate.vertical_paths.delayed``,
``select.scan_delay``, the ``waiting`` and ``taps`` registers of both pair
units), with the shortest route between neighbouring slices whose clocks
part below a branch. At 0.1 ns block RAM address and LUT RAM write
address pins join them. Which of the 31,980 flip-flop outputs that drive
a pin with no logic between land on such a pair of slices is a matter of
placement: of the 168 links short at 0.05 ns on some seed, one is short
on two seeds, and of the 2,699 at 0.1 ns, 123. A list of the short links
(168 LUTs at 0.05 ns) would therefore cover almost none of the links
that fall short on the next placement. The smallest class that has the
same structure, every link between two registers that had a short link,
costs 16,398 LUTs at 0.05 ns and still leaves out the registers that
happened to place well, and the class by cell types is every direct
flip-flop link, about 31,400 LUTs. Setup is no obstacle: the short links
keep at least 6.6 ns of setup slack on every seed, against about 0.4 ns
for a LUT and its route.

No band of 0.02 ns or more fits in 1,000 TRELLIS_COMB, so release 2.1
keeps a guard band of zero. The check still enforces the figure in the
table below and reports, for every seed, the paths short of 0.05, 0.1 and
0.2 ns (0.35, 0.40 and 0.50 ns in the model), so that the exposure is
seen on each run. ``hold_eco.py`` adds the band to the skew when it
chooses its links, so a band no longer needs a buffer in every link that
might fall short. ``hold_buffers.py --pairs`` inserts buffers for a list
of register pairs that ``hold_band.py --pairs`` writes (``make synth
HOLD_PAIRS=file``). On the synthesized netlist of commit b055c3c, which is
byte-identical to that of run 21, the 92 pairs of the 0.05 ns row take
16,362 buffers beside the 1,818 of the block RAM data inputs, which would
raise the image from 59,369 to 75,731 TRELLIS_COMB (90.5%). Without a
list, the image packs to 59,369 TRELLIS_COMB with its 1,818 buffers, as
in run 21.

==========================================  ========  ==========================================
Figure                                      Value     Used by
==========================================  ========  ==========================================
Hold guard band after the branch skew       0.000 ns  hold check
==========================================  ========  ==========================================
