Top-level testbench
===================

The top-level testbench runs the whole engine (``alphard_top``) in Verilator
against the Python model. Every row record and trailer that reaches the host
is compared word for word with the model's ``records.hex``, except word 5 of
a row header, which is a timing figure. The counters that the host reads
after each trailer are compared with the model's frame results.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``tests/top/tb_top.sv``
     - bench: oscillator, board reset, three ``sensor_model`` instances, the
       SDRAM model behind board traces, the USB host model, the register
       sequence and all reset scenarios
   * - ``tests/top/scenario.py``
     - ``plan`` turns a case and its model vectors into the bench's
       ``plan.txt``, ``check`` judges the bench's ``bench.out``
   * - ``tests/top/run.sh``
     - vectors for every case, one Verilator build per variant, one run and
       check per case, the cases side by side
   * - ``tests/top/misses.tsv``
     - checks that a case is known to fail, reported as misses
   * - ``tests/models/i2c_device_model.sv``
     - register device on the narrow sensor's I2C bus
   * - ``tests/top/coverage.sh``
     - the same with ``--coverage-line``, line coverage of ``rtl/`` per file
   * - ``tests/top/netlist_smoke.sh``, ``tests/top/dp16kd.sv``
     - an eight-row case on the ``synth_ecp5`` netlist, in the full-rate bench
   * - ``tests/top/xcheck.sh``, ``tests/top/tb_xcheck.sv``
     - four-state run of the top level in Icarus from reset through one
       frame (``tests/cases/xcheck_h8.json``)

``run.sh`` takes case names and runs the CI set of the verification plan
without them. It exits nonzero on a model, build or simulation failure, a
timeout (15 minutes per case), a timing violation that the SDRAM model
reports and on any failed check that ``misses.tsv`` does not list. The
checker fails when ``bench.out`` is missing or has no final line. A case that
names ``ring_slots`` runs on its own build, whose ``sdram_ring`` is a copy
with that ``SLOTS`` default. ``TOP_JOBS`` sets Verilator's build jobs and
``TOP_PARALLEL`` the number of cases run at once.

Normal operation
----------------

Each case is a JSON file in ``tests/cases/``. The model renders the scene,
runs every frame and writes the vector set. The bench then does what a host
would do:

1. The board reset is released after 1 us. The host polls ``STATUS`` until
   the PLL is locked and the SDRAM is ready, and reads ``ID`` and
   ``VERSION``.
2. Two I2C commands go to sensors without a device on the bus, and both
   must end with no acknowledge. A case with ``"i2c": "device"`` then sends
   five commands to the narrow sensor's bus: a write and a read back, a read
   of a register the device holds from reset, a write to a register it
   refuses and a read from an address nothing answers.
3. Every register of ``regs.hex`` is written over the OUT stream (1,510
   writes, at most 64 outstanding), then ``COMMIT``, then ``CONTROL = 3``.
4. The writes of frame ``n + 1`` go out right after trigger ``n``, so a
   ``COMMIT`` among them takes effect at trigger ``n + 1``, as in the
   model's session. After the last trigger ``CONTROL`` is set to 2.
5. After each trailer the host reads ``FRAME_NUMBER``, ``INVALID_PIXELS``,
   ``DEGRADED_PIXELS``, ``DROPPED_ROWS``, ``TORN_FRAMES``,
   ``DROPPED_FRAMES``, ``STICKY``, ``STATUS``, ``COMMIT`` and ``CONTROL``.

The host model drains with random ``TXE_N`` stalls (mean stretch 16 clocks
each way), or keeps ``TXE_N`` low throughout in a case that sets
``host_ready``. The three sensors run on their own PCLKs at +35, -70 and +90 ppm
with a slow drift of 20 to 30 ppm.

Sensor timing
~~~~~~~~~~~~~

The model places row 0 of a view at ``ROW0_DELAY + start_offset *
LINE_PERIOD`` clocks after the trigger. The bench delays each sensor's
trigger per frame so that row 0 completes 300 clocks later than that, which
keeps every sensor event off the nominal row boundaries where the model and
the RTL may order events differently. The delay is measured from the
trigger pin, with 1,964 clocks from the sensor's trigger to the core's row
completion. ``plan`` refuses a case whose offset would carry the 300 clocks
across a line, whose ``ROW0_DELAY`` is too short for an early view, or whose
sensor would still be busy at the next trigger. The ``K`` lines of
``bench.out`` show the measured completions (row 0 within 5 clocks of the
intended clock in every case).

The CI cases use ``ROW0_DELAY = 12,000`` and a ``FRAME_PERIOD`` just above
the frame end that the calibration tool computes, so a 16-row frame takes
80,000 clocks.

Besides the ports, each sensor model has per-frame fault settings that the
bench sets before the trigger: a line length in PCLKs, one line of more
than 640 pixels (680 unless the case gives ``long_pixels``), FV falling
after fewer lines, an LV pulse before FV rises, a PCLK pause inside a row
and the PCLK silence after a drop. A case gives them as ``line_clocks``,
``torn_kind`` (``long_line``, ``missing_lines``, ``lv_outside_fv``) with
``torn_row``, ``pause_row`` with ``pause_ns``, and ``drop_gap_ns``, so the
model sees the same ``U_v``. Where the line length or
a pause moves later rows, ``plan`` refuses the case unless every row
completion stays 16 clocks clear of the nominal steps and slot starts on
both the model's and the bench's side of the 300-clock margin.

SDRAM board
~~~~~~~~~~~

The SDRAM model sits behind the board traces of the SDRAM timing budget:
4.5 ns from the I/O registers to the memory and 1.5 ns back for read data.
Without them the read capture is one clock early against ``READ_LATENCY``
and the reader discards every page.

A board reset runs the SDRAM power-up wait in full, so the testbench
requires the first command other than NOP or INHIBIT after every release of
``reset_n`` to come at least 200 us after that release and after the SDRAM
clock started (a gap of more than 100 ns between its edges counts as a
stop). It logs that command as the ``sdram_first_command`` probe. A case
with a ``board_reset`` entry (``after_ns``, ``low_ns``) pulls ``reset_n``
low again that long after its first release, and ``scenario.py`` fails it
unless the probe is there and meets the same bound.

Judging a frame
---------------

Records are assigned to frames of the plan by their frame number and the
latest trigger that carried it. Each frame is judged in one of five ways.

.. list-table::
   :header-rows: 1

   * - Mode
     - Frames
     - Check
   * - exact
     - all others
     - every row 0 to ``H - 1`` and the trailer, word for word
   * - abandoned
     - core reset in the frame
     - no trailer, and the rows received are rows 0 upwards, word for word
   * - cut
     - sdram or usb reset in the frame
     - no trailer, the rows received are rows 0 upwards, word for word, and
       the core must have closed the frame
   * - dropped
     - frames the case lists as finding the ring full
     - no record at all, and the core must have closed the frame
   * - disabled
     - ``CONTROL`` bit 1 clear at the frame's trigger
     - no record at all, and the core must have closed the frame

A cut frame has no trailer, so the bench logs the core's own result for
every frame as the row packer closes it (``Q`` lines of ``bench.out``: frame
number, torn flag and rows dropped). The counters read after each trailer
must show in ``DROPPED_FRAMES`` every cut, dropped or disabled frame since
the last core or board reset, and ``STICKY`` bit 7 must be set once one is
counted.

A reset that a case marks ``"judge": "exact"`` falls between a trailer and
the next row 0, so its frame is judged exact.

After each trailer the bench reads the counters. When the trailer arrives
before the next trigger, ``STATUS`` must show each view's state for that
frame and ``STICKY`` bits 5:3 the views lost since the last core reset.
``STICKY`` bit 8 must be set exactly when a frame since the last core reset
had a slot start that found a live view without its rows. A trailer that the
host held back is judged against the frame that ``FRAME_NUMBER`` names.

Frame numbers restart at 1 after a core or board reset, so the expected records of
later frames are renumbered (word 1 and the XOR word). Every row header's
word 5 must rise along the frame and stay below ``FRAME_PERIOD``, and every
header and trailer must carry the XOR of words 0 to 6. Triggers must be
``FRAME_PERIOD`` clocks apart, except across a core or board reset, and each must be
``TRIGGER_WIDTH`` clocks wide on all three pins. The clocks are counted with
the simulated core period, which the trigger width gives: the PLL model
rounds the half period to whole picoseconds, so the core runs at 13,334 ps
instead of 13,333.3 ps.

After the last frame the checker also requires:

* ``STICKY`` bits 2:0 equal the model's reach errors and bits 5:3 the views
  with ``U_v < H``, both since the last core reset, bit 6 set exactly when a
  trailer or the core's result of a cut frame counts a dropped row, bit 7
  set exactly when a frame was cut, dropped or disabled, bit 8 as above,
* ``STATUS`` view states as the last frame left them, PLL locked and SDRAM
  ready,
* ``COMMIT`` showing the model's last sequence number and nothing pending,
* ``CONTROL = 2``, ``DROPPED_FRAMES`` equal to the frames cut, dropped or
  disabled since the last core or board reset, ``TORN_FRAMES`` equal to the
  torn trailers received plus the cut and disabled frames that the core
  marked torn,
* LED 3 set exactly when ``STICKY`` is nonzero and LED 1 with a live
  reference,
* ``STICKY`` clearing exactly the bits written with 1.

Cases
-----

The cases and what each covers are listed in the verification plan.

Resets
~~~~~~

Each reset is a ``SOFT_RESET`` write from the host.

* Core: reads of ``ID`` go out back to back from the reset write on. While
  the core is in reset they must fail with status 1 and no data; once one has
  succeeded after the failures, none may fail again. The bench then checks
  the reset values of ``FRAME_PERIOD``, ``CONTROL`` and ``COMMIT``, loads the
  set again and re-enables the trigger.
* Sdram: register reads go on during the restart with status 0, and
  ``STATUS`` bit 9 is logged.
* Usb: a read is posted just before the reset, so its response is cut, and
  another read waits in the bridge while the domain is in reset. No bridge
  word may be taken during the reset, and the waiting read must return the
  ``ID`` with its own tag.
* Sensor: the FIFO reset of one view at 950 clocks (or the case's
  ``reset_lead``) before its row would complete. The model sees the same
  frame as a PCLK drop in that row, so the frame is judged exactly.
* Several domains in one word: with the usb domain among them the write has
  no response and a read waits in the bridge for the first clock after the
  reset; with the core among them that read may be refused with status 1,
  and the set is reloaded afterwards.

An action can wait for the next LV fall of a view and then a fixed time, so
that the reset ends just before that view's next line. The bench logs each
release of the core, sdram, usb and sensor resets (``J`` lines) with the
delay to the first LV rise of every view, the first row offered to the
output FIFO and the first bridge word each way, and a case can bound that
delay. The host model's ``hold`` keeps ``TXE_N`` high for a stall.

Two actions do not come from ``SOFT_RESET``.

* Control write: ``"control": V`` writes ``CONTROL = V``. The depth output
  enable counts from the next trigger, so the write must end before it. A
  write given by clock must begin after the core closed its frame, and one
  given by ``depth_row`` must lie inside that row's slot.
* Board reset: ``"board_reset": N`` pulls ``reset_n`` low for 2 us, N times
  20 us apart, with ``usb_clk`` stopped from before the first pulse to after
  the last when ``usb_clock_stopped`` is set. The SDRAM stays powered but
  unrefreshed, so at each pulse the SDRAM model starts its power-up check
  again and requires the whole initialization. The reset must begin after
  the counters were read for the frame's trailer. Once ``usb_reset_n`` is high
  and ``STATUS`` shows the PLL locked and the SDRAM ready, ``CONTROL`` and
  ``DROPPED_FRAMES`` must read 0, and the set is written again with
  ``COMMIT`` and ``CONTROL = 3``, as at power-up.

Coverage, netlist and four-state runs
-------------------------------------

Line coverage of ``rtl/`` over the thirteen CI cases
(``tests/top/coverage.sh``) is 96.6% (2,587 of 2,677 lines), above the 90%
release bar (run record in ``runs/tb``). The files below 90% are
``cost_plan.sv``, ``winner_argmin.sv``, ``sgm_min_tree.sv`` and the two cell
bodies in ``rtl/lib``.

``tests/top/xcheck.sh`` elaborates the RTL with yosys (``proc`` only, because
Icarus does not parse named assignment patterns and string parameters in
expressions) with the SDRAM power-up wait and the bridge reset shortened by
top-level parameters, and runs it in Icarus from reset through one
eight-row frame (the verification plan lists what the run reaches and how
each output is judged). The sensors are ``sensor_model`` and the narrow
sensor's I2C device is ``i2c_device_model``. The SDRAM and the host are
reduced copies of the Verilator bench's models inside ``tb_xcheck.sv``,
because Icarus does not take their associative array, unpacked structures
and queues of queues. The SDRAM copy keeps a word at its bank, the low five
row bits and its column, and a word of another row at the same place is a
model error. The host copy holds ``TXE_N`` low for 24 clocks and high for 8.
The PLL locks are forced high for the first picosecond, so the board reset
gives every reset synchronizer an edge before the first clock. Without that
the reset edge at time zero can be lost, and the SDRAM controller's power-up
flag, which has no reset, samples an unknown state at the first clock and
stays unknown.

``tests/top/netlist_smoke.sh`` (``make netlist-smoke``) runs the eight-row
case ``netlist_smoke_h8`` on the ``synth_ecp5`` netlist in
``tests/top/tb_netlist.sv``. That bench is the full-rate bench of release 2.0
with its sensors in ``tests/top/rate_sensor.sv``, built with ``--timing`` and
without probes of internal signals, and it writes the same ``bench.out`` as
the full-rate bench below. The cells take the bodies of the yosys ECP5
library, and the PLL and output DDR bodies from ``rtl/lib``. That library
declares the block RAM and the multiplier without a body and has an I/O
buffer that Verilator rejects, so ``dp16kd.sv``, ``mult18x18d.sv`` and
``trellis_io.sv`` in ``tests/top`` stand in for them. Synthesis takes about
8 minutes, the build of the netlist model 10 to 40 minutes depending on the
compile jobs, and the run about 6 minutes, so this is a release target, not
part of CI. Its record is in the run record *Full-rate runs and netlist
smoke*.

Full-rate bench
---------------

``tests/rate/run.sh`` (``make rates``) runs the whole engine at the
specification's rates: 800-clock sensor lines at 25.2 MHz, 480 rows, a
trigger every 1,250,000 core clocks, the SDRAM model behind its board traces
and a host that drains 200 MB/s. ``tests/rate/rate.py`` plans each case from
the model's vectors and judges its ``bench.out``; the run record *Full-rate
runs and netlist smoke* gives the cases and their figures.

The Verilator model holds only RTL and wiring, and is built without
``--timing`` and with ``--savable``. Everything else runs in the C++ main
loop of ``tests/rate/rate_main.cpp``.

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``tests/rate/tb_rate.sv``
     - ``alphard_top`` with its pins, the tristate buses and the I2C pull-ups;
       the row FIFO and ring signals that the bench logs are brought out as
       ports
   * - ``tests/rate/rate_pll.sv``
     - PLL cell whose outputs are the bench's clock inputs; it reports the
       start delay and half period of each output from its divider settings,
       and replaces the simulation body in ``rtl/lib``, which makes its
       clocks with delays
   * - ``tests/rate/rate_main.cpp``
     - event scheduler, clocks, sensors, SDRAM model, USB host model,
       register sequence and the ``bench.out`` log

The scheduler keeps a next edge for every clock and a queue of timed events
in picoseconds. Every PCLK edge is scheduled from its own period and drift
(centred at +50, -50 and 0 ppm and drifting by 50, 50 and 100 ppm over a
100 ms triangle). At each time the models read the pins as they were before
the edges, the edges are applied and the model is evaluated once, and the
models' outputs are applied after it, as nonblocking assignments would be.
Only rising edges and the falling edge of the read-capture clock, whose
inverted flip-flops drive the SDRAM data, evaluate the model at once. Other
input changes are taken up by the next evaluation, which comes before any
flip-flop can sample them.

The board traces are events. The memory samples the command and write data
pins at the inverted forwarded clock and acts 4.5 ns later, and its read
data reach the pins 4.0 ns (hold value, 2.5 ns plus the 1.5 ns trace) and
6.9 ns after its clock. The memory is a flat 64 MB array, whose unwritten
words read back as ``EE`` followed by the address, and the model keeps every
timing check of ``tests/models/sdram_model.sv``. The host follows
``tests/models/usb_host_model.sv``, with ``TXE_N`` low in random stretches
of 16 clocks on average; a stall holds it high and releases it as a forced
variable would be released.

A case can run as a chain of processes. With ``+save=FILE
+save_trigger=N`` the bench saves the model, the bench state, the SDRAM
contents and the length of ``bench.out`` at trigger ``N`` and stops, and
``+restore=FILE`` goes on from there after cutting ``bench.out`` back.
``RATE_SPLIT="N1 N2 ..."`` makes ``run.sh`` run such a chain, each process
under the five-hour limit.

Not checked
-----------

* Frames longer than 48 rows; the full-height rate runs are separate.
* The production ring of 68 frames filled; the full-ring case uses 3.
* A PCLK that stays stopped across a trigger.
* A core reset and an sdram or usb reset in one word while a frame is
  already being dropped for a full ring.
