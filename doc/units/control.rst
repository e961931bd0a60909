Frame control
=============

The frame control consists of one sensor capture per view, the sequencer,
the register file and one I2C master per sensor. The sequencer owns the frame
timing. It fires the trigger, tracks the nominal row position ``N(t)``,
judges every view against it and starts the row slots that pace the
rectifiers and the cost unit. The captures move pixels into the core and
report row completions and faults to it. The register file holds the staged
and active register sets and copies one into the other at a trigger.

Sensor capture
--------------

The sensor side runs on the view's PCLK and sees data, FV and LV one clock
after the pins, because the top level registers them in I/O cells. It turns
every clock with LV high and every FV or LV edge into one 14-bit word and
writes it into a 16-entry ``async_fifo``. The word carries the pixel
(``data[9:2]``) and six flags:

* pixel valid (LV high),
* line open (first pixel of a line),
* frame open (FV rose) and frame end (FV fell),
* line end (LV fell),
* sync error (LV high while FV is low).

The FIFO is drained on every core clock. The core side holds the frame and
line state, counts pixels and lines, and writes the raw port. A line must
carry exactly 640 pixels and a frame exactly ``H`` lines. The check fires at
the 641st pixel, at a line end with fewer pixels, at the line that would be
row ``H``, at a frame end with fewer lines, on a sync error, and on a frame
open inside a frame. Each failure is one ``geometry_error`` pulse.

A pixel is written only while the sequencer accepts it. Row 0 is accepted
while the view waits or is live, later rows only while it is live and has
fewer than ``H`` rows. ``row_complete`` is asserted when the line end is
taken, and only when the line carried exactly 640 pixels and all of them were
written, so a long line never counts and a row that began before the trigger
never counts as row 0.

A PCLK toggle crosses into the core through ``sync_bit``. When it has not
changed for 150 core clocks (2 us) ``pclk_lost`` is asserted until the next
change. While it is asserted, and at the rise of the synchronized sensor-side
reset, the core side leaves the frame and ignores the stream until the next
frame open. The reset rise also gives a ``geometry_error`` pulse, which makes
the view lost for the rest of the frame.

The sensor side has its own reset from ``sensor_arst`` through
``reset_sync``, so it is released on PCLK. Without PCLK it stays in reset and
the FIFO keeps its core side empty. The previous FV and LV reset high, so a
release in mid-frame produces no opening marker.

.. list-table:: ``sensor_capture`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pclk``
     - in
     - 1
     -
     - pixel clock of the view
   * - ``sensor_arst``
     - in
     - 1
     - async
     - sensor-side reset, released on ``pclk``
   * - ``sensor_data``, ``sensor_fv``, ``sensor_lv``
     - in
     - 10, 1, 1
     - ``pclk``
     - pins after the I/O cell register
   * - ``clk``, ``rst``
     - in
     - 1
     -
     - core clock and reset
   * - ``frame_height``
     - in
     - 9
     - core
     - active ``H``
   * - ``accept_first_row``, ``accept_rows``
     - in
     - 1
     - core
     - from the sequencer
   * - ``raw_we``, ``raw_row``, ``raw_col``, ``raw_pixel``
     - out
     - 1, 9, 10, 8
     - core
     - raw buffer write, row in the frame and column
   * - ``row_complete``, ``completed_row``
     - out
     - 1, 9
     - core
     - pulse at the end of a line of exactly 640 pixels, all written
   * - ``frame_begin``
     - out
     - 1
     - core
     - pulse at the first pixel of row 0
   * - ``geometry_error``
     - out
     - 1
     - core
     - pulse on a torn line or frame, LV outside FV, or a sensor-side reset
   * - ``pclk_lost``
     - out
     - 1
     - core
     - level, no PCLK edge for 150 clocks

Sensor interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sensor launches data, FV and LV on the falling edge of its PCLK, as
the sensor model does, and the top level captures them on the rising edge
in the I/O cells, clocked from the PCLK pin through a DCC and the global
network. We work the budget from the routed design with
``scripts/io_budget.py`` (``make sta PNR=folder``) in the same way as the
SDRAM budget (*SDRAM frame ring*, section SDRAM interface timing budget).
Figures marked (A) are assumed, and the routed ones are those of run 2,
seed 1, equal for the three views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - PCLK period, half period
     - 39.683 ns, 19.841 ns
   * - sensor output delay after the PCLK fall (A)
     - 0 to 10.0 ns
   * - board trace, each signal and PCLK (A)
     - 0.3 to 0.7 ns
   * - global network insertion beyond the routed model (A)
     - 0 to 3.0 ns
   * - PCLK pin to the capture registers, routed
     - 1.580 to 1.902 ns
   * - pad to input register (LVCMOS18), setup and hold
     - 1.278 to 1.402 ns, 0.378 ns, 0.285 ns

.. list-table:: Sensor budget, run 2, seed 1, each view
   :header-rows: 1

   * - Path
     - Slack
     - Worked as
   * - setup at the rising edge
     - 9.366 ns
     - T/2 + trace + clock in - (output + trace + pad to register + setup)
   * - hold at the rising edge before
     - 15.656 ns
     - output + trace + pad to register + T/2 - (trace + clock in +
       insertion + hold)

Sensor 2's PCLK pin sits 27 to 39 rows from its data pins. The routed
model holds no delay for the spine and branch wires that this distance
lengthens, so the three views come out equal. The 3.0 ns of assumed
insertion and the 9.4 ns of setup slack cover that difference many times
over. Data bits 1:0 of each sensor are not used by the engine, so they
have no register and no budget.

Sequencer
---------

Trigger and frame start
~~~~~~~~~~~~~~~~~~~~~~~

The trigger timer fires every ``FRAME_PERIOD`` clocks while ``CONTROL`` bit 0
is set, the first time in the clock after the enable. In the due clock it
asserts ``copy_request``, and the register file copies a pending set at the
end of that clock. The period is reloaded one clock later, so that the new
set's ``FRAME_PERIOD`` already times the next trigger.

The frame starts 12 clocks after the due clock. ``frame_start`` marks
``t = 0``, ``trigger`` is high for ``TRIGGER_WIDTH`` clocks from ``t = 0``,
``frame_number`` increments (the first frame after reset is number 1) and
``frame_clocks`` counts from 0. The 12 clocks hold the computation of
``N(0)`` from the new set.

Every decision of the sequencer within a frame takes ``H`` from registers
loaded at ``t = -1``, with ``H``, ``H + 3`` (the last slot) and ``H - 1``
(the last raw row): the active set lies across the device, and no compare
of the slot logic waits on that route. The set was copied ten clocks
earlier, so these registers hold the frame's own ``H``.

Nominal row
~~~~~~~~~~~

``N(0) = 1 - ceil(ROW0_DELAY / LINE_PERIOD)`` is found by at most nine
subtractions of ``LINE_PERIOD``. After that ``N`` steps once every
``LINE_PERIOD`` clocks from a down counter, so ``nominal_row`` equals
``floor((t - ROW0_DELAY) / LINE_PERIOD) + 1`` in every clock. Values below
-8 read as -8, which changes no decision, because every rule that looks at a
negative ``N`` only asks whether it is below -1. ``LINE_PERIOD`` is used as
16 bits.

View states
~~~~~~~~~~~

Every view enters waiting at ``t = 0``. The rules of the engine specification
are applied in every clock, in this order.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next
     - ``U_v``
   * - waiting
     - ``pclk_lost`` or ``geometry_error``
     - lost
     - 0
   * - waiting
     - row 0 complete with ``-1 <= N <= 3``
     - live, ``C_v = 1``
     -
   * - waiting
     - row 0 complete at any other ``N``
     - lost
     - 0
   * - waiting
     - ``N > 3``
     - lost
     - 0
   * - live
     - ``pclk_lost``, ``geometry_error``, a short slot start, or ``C_v < H``
       with ``C_v > N + 3`` or ``C_v < N - 3``
     - lost
     - ``C_v``
   * - live
     - row complete while ``C_v < H``
     - live, ``C_v + 1``
     -

A waiting view has ``C_v = 0``, so of the lag rule only ``C_v < N - 3``
applies to it, which is ``N > 3``. The lead half would declare every view
lost at the trigger whenever ``ROW0_DELAY`` exceeds four lines, and a view
that has not started has led nothing. A view that has not started by
``N = 4`` is therefore lost with ``U_v = 0``, as is a view that completes
row 0 late. ``usable_rows`` shows ``C_v`` while live and ``U_v`` otherwise, so
it reads ``H`` at the end of a frame in which the view stayed live.

Row slots
~~~~~~~~~

For slot ``s`` the reach entry of row ``s`` is read from the active table
(``reach_addr`` then ``reach_data`` one clock later), but only once
``reach_busy`` has been low for two clocks. Three clocks later the slot's
target ``s + D(s)`` and, per view, its last raw row
``min(H - 1, s + b_v(s) + 1)`` are registered. Slot ``s < H`` starts in the
first clock with ``N >= s + D(s)`` that is at least 2,160 clocks after the
previous slot start. Slots ``H`` to ``H + 3`` start 2,160 clocks apart. The
comparison ``N >= s + D(s)`` is registered from the next value of ``N``, so
it follows ``N`` without a lag, but it needs one clock after the target is
written. The fetch therefore takes six clocks, so it never delays a slot
after slot 0, and slot 0 waits for the copy sweep only when
``ROW0_DELAY + 4 * LINE_PERIOD`` is below about 480 clocks. The lead and lag
limits ``N + 3`` and ``N - 3`` and the start tests of a waiting view are
registered from the next ``N`` in the same way.

``row_start`` and ``depth_start`` are decoded from registers and asserted in
the slot's first clock. At a real slot start a view's row is usable when
``C_v`` (live) or ``U_v`` (lost) exceeds its last raw row. A live view that
fails this is declared lost with ``U_v = C_v`` and ``schedule_error`` pulses.
The usable bits of the last seven slots are kept per view. At slot ``s >= 4``
they cover rectified rows ``s - 7`` to ``s - 1`` for depth row ``y = s - 4``,
and rows before 0 or from ``H`` on count as unusable.

.. list-table:: ``sequencer`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``trigger_enable``
     - in
     - 1
     - ``CONTROL`` bit 0
   * - ``frame_period``, ``row0_delay``, ``trigger_width``
     - in
     - 32 each
     - active registers
   * - ``line_period``
     - in
     - 16
     - active ``LINE_PERIOD``, low bits
   * - ``frame_height``
     - in
     - 9
     - active ``H``
   * - ``copy_request``
     - out
     - 1
     - due clock of a trigger, to the register file
   * - ``reach_busy``
     - in
     - 1
     - active reach table being written
   * - ``reach_addr``, ``reach_data``
     - out, in
     - 9, 3 x 12
     - reach read port, ``{a, b}`` per view one clock after the address
   * - ``trigger``
     - out
     - 1
     - sensor trigger for all three views
   * - ``frame_start``
     - out
     - 1
     - pulse at ``t = 0``
   * - ``frame_number``, ``frame_clocks``
     - out
     - 32 each
     - current frame and clocks since ``t = 0``
   * - ``nominal_row``
     - out
     - 11, signed
     - ``N(t)``, floor -8
   * - ``row_complete``, ``completed_row``, ``geometry_error``, ``pclk_lost``
     - in
     - 3, 3 x 9, 3, 3
     - from the captures
   * - ``accept_first_row``, ``accept_rows``
     - out
     - 3 each
     - to the captures
   * - ``view_state``
     - out
     - 3 x 2
     - 0 waiting, 1 live, 2 lost (``STATUS``)
   * - ``usable_rows``
     - out
     - 3 x 10
     - ``C_v`` while live, else ``U_v``
   * - ``view_lost``, ``schedule_error``
     - out
     - 3, 1
     - pulses for ``STICKY``
   * - ``row_start``, ``row_index``
     - out
     - 1, 10
     - slot start for the rectifiers, slot ``s`` from 0 to ``H + 3``
   * - ``row_usable``
     - out
     - 3
     - rectified row ``s`` usable per view, 0 from ``H`` on
   * - ``reach_a``, ``reach_b``
     - out
     - 3 x 6 each
     - ``a_v(s)`` and ``b_v(s)``, 0 from ``H`` on
   * - ``depth_start``, ``depth_row``
     - out
     - 1, 9
     - slot start for the cost unit, ``y = s - 4``, only for ``s >= 4``
   * - ``ref_usable``, ``narrow_usable``, ``wide_usable``
     - out
     - 1 each
     - depth row flags, a pair only with a usable reference

``row_index``, ``row_usable``, the reach values and the depth flags are valid
only in the clock of ``row_start`` (or ``depth_start``), so a unit must take
them with the pulse.

Register file
-------------

Map and access
~~~~~~~~~~~~~~

The register file decodes the map of the interface specification. Registers
that the specification gives without a bit field are kept in 32 bits. The
specification names no reset value for the matching and rectification
registers, so they reset to 0, except ``INJ_TOL``, whose default of 24 the
engine specification gives. A write to a read-only register, a read of a
write-only register and any access to ``SOFT_RESET`` (decoded by the bridge)
are answered with status 0 and have no effect. An unaligned address, a gap in
the map and reach rows 480 to 511 are unmapped (status 2, data 0, no effect).

The staged scalars live in flip-flops, so the whole set can be copied in one
clock. A RAM copy of them answers reads, which avoids a 70-way read
multiplexer. The three staging reach tables are one EBR each, the active
tables share one EBR as 512 x 36.

A bus request is latched, decoded in the next clock and executed in the one
after. A read answers two clocks after its execute clock, through two
register levels, because the status, counter, I2C and local sources lie
across the device: the first level registers each group of sources, chosen
by the request index, and the second chooses the group by the request's
area. Every source is sampled at the end of the execute clock. The
acknowledge follows as below (the register file bench checks the first three
rows). Requests that arrive before the
acknowledge are ignored, because the crossing sends one at a time.

.. list-table::
   :header-rows: 1

   * - Access
     - ``bus_ack`` after ``bus_req``
   * - write below 0x0100
     - 3 clocks
   * - read below 0x0100
     - 5 clocks
   * - staged read
     - 5 clocks
   * - staged write
     - 3 clocks
   * - staged access during the copy or the reset sweep
     - up to 484 clocks

Copy at the trigger
~~~~~~~~~~~~~~~~~~~

``COMMIT`` bit 0 written as 1 sets pending. When ``copy_request`` finds the
set pending, every active scalar takes its staged value at the end of that
clock, the sequence number increments and pending clears. The reach tables
are then copied one row per clock, and ``reach_busy`` is high for 481 clocks.
Staged accesses wait while ``reach_busy`` is high and in the copy clock
itself, so the active set is exactly the staging set at the trigger. A
``COMMIT`` is not staged and is never held. Written during the copy, or in
the copy clock, it leaves the set pending for the next trigger.

After a core reset every register has its reset value, the sequence number is
0 and pending is clear. The reach RAMs keep their contents through a reset,
so a sweep writes zeros into all four tables and the reset values into the
readback RAM. It takes 480 clocks with ``reach_busy`` high, and staged
accesses wait for it like for a copy. A copy requested during the sweep
copies the scalars at once. Its reach tables are already equal, because both
are being cleared.

Counters and sticky bits
~~~~~~~~~~~~~~~~~~~~~~~~

``FRAME_NUMBER``, ``INVALID_PIXELS``, ``DEGRADED_PIXELS`` and
``DROPPED_ROWS`` load together in the clock of ``frame_done``, and
``TORN_FRAMES`` counts the ``frame_done`` pulses with ``done_torn``.
``DROPPED_FRAMES`` is the sdram counter as delivered through ``gray_sync``.
``STICKY`` bit 7 sets when that counter changes, bit 6 on ``row_dropped``,
and the others on the pulses named in the port table. A bit that is set in
the clock of a clearing write stays set.

An ``I2C_COMMAND`` write with bit 31 set starts the view's master unless it
is busy, in which case the command is dropped. ``I2C_STATUS`` shows the
master's busy, no-acknowledge and read data.

.. list-table:: ``regfile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``bus_req``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - in
     - 1, 1, 16, 32
     - core side of the register crossing
   * - ``bus_ack``, ``bus_rdata``, ``bus_status``
     - out
     - 1, 32, 2
     - one-clock acknowledge, 0 ok, 2 unmapped
   * - ``copy_request``
     - in
     - 1
     - from the sequencer
   * - ``reach_busy``
     - out
     - 1
     - copy or reset sweep running
   * - ``reach_addr``, ``reach_data``
     - in, out
     - 9, 3 x 12
     - active reach read port, ``{a, b}`` per view
   * - ``active_sequence``
     - out
     - 16
     - active set sequence number
   * - ``trigger_enable``, ``depth_enable``, ``sensor_release``
     - out
     - 1, 1, 3
     - ``CONTROL`` and ``SENSOR_CONTROL``
   * - ``frame_period``, ``line_period``, ``row0_delay``, ``trigger_width``, ``frame_height``
     - out
     - 32 each
     - active frame timing
   * - ``p1``, ``p2``, ``cost_shift``, ``uniq_ratio``, ``inj_tol``
     - out
     - 9, 9, 3, 8, 8
     - active matching
   * - ``excl_narrow``, ``excl_wide``, ``offset_narrow``, ``step_narrow``, ``offset_wide``, ``step_wide``
     - out
     - 8, 8, 16, 9, 16, 9
     - active matching, offsets signed
   * - ``rect_m``
     - out
     - 3 x 9 x 32
     - ``M00`` to ``M22`` per view, signed
   * - ``rect_k``, ``rect_p``
     - out
     - 3 x 3 x 18, 3 x 2 x 18
     - ``K1`` to ``K3``, ``TANGENTIAL1`` and ``TANGENTIAL2``, signed
   * - ``rect_fx``, ``rect_fy``, ``rect_cx``, ``rect_cy``
     - out
     - 3 x 16, 3 x 16, 3 x 14, 3 x 14
     - projection per view
   * - ``view_state``, ``pll_locked``, ``sdram_ready``
     - in
     - 3 x 2, 1, 1
     - ``STATUS``
   * - ``reach_error``, ``view_lost``, ``row_dropped``, ``schedule_error``
     - in
     - 3, 3, 1, 1
     - pulses that set ``STICKY`` bits 2:0, 5:3, 6 and 8
   * - ``frame_done``, ``done_frame_number``, ``done_invalid``, ``done_degraded``, ``done_dropped``, ``done_torn``
     - in
     - 1, 32, 32, 32, 16, 1
     - frame trailer figures from the row packer
   * - ``dropped_frames``
     - in
     - 16
     - frames dropped by the ring, in the core domain
   * - ``i2c_start``
     - out
     - 3
     - start pulse per view
   * - ``i2c_read``, ``i2c_device``, ``i2c_register``, ``i2c_data``
     - out
     - 1, 7, 8, 8
     - command fields, shared
   * - ``i2c_busy``, ``i2c_nack``, ``i2c_read_data``
     - in
     - 3, 3, 3 x 8
     - master status per view

I2C master
----------

Each command is a start, the device address with write, the register and
either the data byte and a stop, or a repeated start, the device address
with read, one data byte with the master's no-acknowledge and a stop. A
missing acknowledge sets ``nack`` and ends the command with a stop. A bit
takes four quarters of 47 core clocks, which gives 399 kHz. SCL is low in
quarters 0 and 3, SDA changes one clock into quarter 0 and is sampled at the
start of quarter 2. Quarter 1 is extended until SCL is seen high, so a
device can stretch the clock. After a stretch SCL stays high for between
one and two and a half quarters. Both pins are open drain and their inputs
pass through ``sync_bit``.

.. list-table:: ``i2c_master`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``start``, ``read``, ``device``, ``register_address``, ``data``
     - in
     - 1, 1, 7, 8, 8
     - command, taken when not busy
   * - ``busy``, ``nack``, ``read_data``
     - out
     - 1, 1, 8
     - status
   * - ``scl_oe``, ``sda_oe``
     - out
     - 1 each
     - 1 pulls the line low
   * - ``scl_in``, ``sda_in``
     - in
     - 1 each
     - line levels

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Module
   * - sensor
     - core
     - pixel and marker words
     - ``async_fifo``, 14 bits x 16
   * - sensor
     - core
     - PCLK toggle
     - ``sync_bit``
   * - sensor
     - core
     - sensor-side reset state
     - ``sync_bit``
   * - async
     - sensor
     - ``sensor_arst``
     - ``reset_sync``
   * - I2C pins
     - core
     - SCL and SDA levels
     - ``sync_bit``

Verification
------------

``tests/unit/sequencer/run.sh`` runs the sequencer and three captures against
three ``sensor_model`` instances with static offsets of 0, +80 and -60 ppm
and a slow drift of 20 to 30 ppm, for 14 frames of 16 rows. ``gen.py`` writes
the pixels, the reach tables and the expected ``U_v`` and usable flags from
``alphard.frame`` and checks them against figures derived from the engine
specification. The bench checks ``N(t)`` in every clock, every slot start
against the schedule rule, the reach values, the row and depth flags, ``U_v``
and the final state of every view, every raw pixel against the image, and
that rows below ``U_v`` were written whole and rows above it not at all.

.. list-table::
   :header-rows: 1

   * - Frame
     - Event
     - Expected ``U_v``
   * - 0 to 2
     - on time, then skews of up to two rows each way
     - 16, 16, 16
   * - 3
     - narrow partner 4 rows early
     - 16, 0, 16
   * - 4
     - wide partner 4 rows late
     - 16, 16, 0
   * - 5
     - reference 4 rows early
     - 0, 16, 16
   * - 6
     - wide PCLK stops inside row 9
     - 16, 16, 9
   * - 7
     - narrow line 5 short
     - 16, 5, 16
   * - 8
     - clean, every view rejoins
     - 16, 16, 16
   * - 9
     - wide sensor-side reset inside row 6
     - 16, 16, 6
   * - 10
     - reference never starts
     - 0, 16, 16
   * - 11
     - core reset at ``t = 30,000``, trigger in the first clock after it
     - not checked
   * - 12
     - no sensor starts
     - 0, 0, 0
   * - 13
     - clean
     - 16, 16, 16

``tests/unit/regfile/run.sh`` checks the reset value and access type of every
register, 26 unmapped addresses, two full staged sets with all reach rows
committed and compared through the read port, a commit without pending, a
double commit, a commit and a staged write during the copy, a reach write
during the copy, the sticky set and clear, the counters with reads in the
clock of their update, I2C writes, reads and no-acknowledge against a device
model, and a core reset during a copy with a held staged write followed by a
read in the first clock after the reset.

Open points
-----------

* The ``schedule_error`` path is not reached by any bench. The lag rule
  catches a late view first, and only a row completion in the very clock of
  a slot start could make them meet.
* A core reset alone during a frame is checked only for the next frames and
  the first access, not for the frame it interrupts.
* The matching and rectification reset values are this note's choice.
