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
     - vectors for every case, one Verilator build, one run and check per
       case, the cases side by side
   * - ``tests/top/coverage.sh``
     - the same with ``--coverage-line``, line coverage of ``rtl/`` per file
   * - ``tests/top/netlist_smoke.sh``, ``tests/top/dp16kd.sv``
     - an eight-row case on the ``synth_ecp5`` netlist, in the full-rate bench
   * - ``tests/top/xcheck.sh``, ``tests/top/tb_xcheck.sv``
     - four-state run of the top level from reset in Icarus

``run.sh`` takes case names and runs the CI set below without them. It exits
nonzero on a model, build or simulation failure, a timeout (15 minutes per
case), a timing violation that the SDRAM model reports and on any failed
check. The checker fails when ``bench.out`` is missing or has no final line.

Normal operation
----------------

Each case is a JSON file in ``tests/cases/``. The model renders the scene,
runs every frame and writes the vector set. The bench then does what a host
would do:

1. The board reset is released after 1 us. The host polls ``STATUS`` until
   the PLL is locked and the SDRAM is ready, and reads ``ID`` and
   ``VERSION``.
2. Two I2C commands go to sensors without a device on the bus, and both
   must end with no acknowledge.
3. Every register of ``regs.hex`` is written over the OUT stream (1,510
   writes, at most 64 outstanding), then ``COMMIT``, then ``CONTROL = 3``.
4. The writes of frame ``n + 1`` go out right after trigger ``n``, so a
   ``COMMIT`` among them takes effect at trigger ``n + 1``, as in the
   model's session. After the last trigger ``CONTROL`` is set to 2.
5. After each trailer the host reads ``FRAME_NUMBER``, ``INVALID_PIXELS``,
   ``DEGRADED_PIXELS``, ``DROPPED_ROWS``, ``TORN_FRAMES``,
   ``DROPPED_FRAMES``, ``STICKY``, ``STATUS``, ``COMMIT`` and ``CONTROL``.

The host model drains with random ``TXE_N`` stalls (mean stretch 16 clocks
each way). The three sensors run on their own PCLKs at +35, -70 and +90 ppm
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

SDRAM board
~~~~~~~~~~~

The SDRAM model sits behind the board traces of the SDRAM timing budget:
4.5 ns from the I/O registers to the memory and 1.5 ns back for read data.
Without them the read capture is one clock early against ``READ_LATENCY``
and the reader discards every page.

Judging a frame
---------------

Records are assigned to frames of the plan by their frame number and the
latest trigger that carried it. Each frame is judged in one of four ways.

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

A cut frame has no trailer, so the bench logs the core's own result for
every frame as the row packer closes it (``Q`` lines of ``bench.out``: frame
number, torn flag and rows dropped). The counters read after each trailer
must show in ``DROPPED_FRAMES`` every cut frame since the last core reset.

Frame numbers restart at 1 after a core reset, so the expected records of
later frames are renumbered (word 1 and the XOR word). Every row header's
word 5 must rise along the frame and stay below ``FRAME_PERIOD``, and every
header and trailer must carry the XOR of words 0 to 6. Triggers must be
``FRAME_PERIOD`` clocks apart, except across a core reset, and each must be
``TRIGGER_WIDTH`` clocks wide on all three pins. The clocks are counted with
the simulated core period, which the trigger width gives: the PLL model
rounds the half period to whole picoseconds, so the core runs at 13,334 ps
instead of 13,333.3 ps.

After the last frame the checker also requires:

* ``STICKY`` bits 2:0 equal the model's reach errors and bits 5:3 the views
  with ``U_v < H``, both since the last core reset, bit 6 set exactly when a
  trailer or the core's result of a cut frame counts a dropped row, bit 7
  set exactly when a frame was cut, bit 8 clear,
* ``STATUS`` view states as the last frame left them, PLL locked and SDRAM
  ready,
* ``COMMIT`` showing the model's last sequence number and nothing pending,
* ``CONTROL = 2``, ``DROPPED_FRAMES`` equal to the frames cut since the last
  core reset, ``TORN_FRAMES`` equal to the torn trailers received plus the
  cut frames that the core marked torn,
* LED 3 set exactly when ``STICKY`` is nonzero and LED 1 with a live
  reference.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - H
     - Frames
     - Covers
   * - ``top_smoke_h16``
     - 16
     - two frames, all views live, skews of up to 1.9 rows
     - smoke, frame numbers, bottom rows (DR11)
   * - ``top_drop_h24``
     - 24
     - wide PCLK stops in row 20 at ``b`` up to 8; clean frame; narrow line
       17 short
     - mid-frame drop, degraded count (DR1), rejoin at a clean frame
   * - ``top_skew_h24``
     - 24
     - narrow 4 rows early; wide 4 rows late; reference 4 rows early; skews
       of -1.6, +1.7 and -0.9 rows
     - only the faulty view lost (DR2), rejoin after each
   * - ``top_commit_h16``
     - 16
     - staged writes without commit, then a commit, then a torn narrow line
     - set sequence in the headers (DR4)
   * - ``top_sdram_reset_h16``
     - 16
     - sdram reset while row 5 is written; sdram reset as row 8 begins;
       clean frame
     - DR6, cut frames without trailer and counted, next clean frame
   * - ``top_resets_h16``
     - 16
     - core reset while depth row 5 is produced; clean frame after the
       reload; usb reset while rows stream; wide sensor FIFO reset inside
       row 9
     - DR5, DR6, sensor reset rejoining at the next frame

Every case compares the bottom rows of every frame, where the slot schedule
no longer depends on raw rows (DR11), and every clean case checks that the
reach error bits stay clear.

The drop case uses the centre crop of the production rig, whose reach ``b``
goes up to 8. With the top crop (``b`` up to 22) a 24-row frame has no
partner row left usable after any drop, so the mixed rows that finding DR1
is about would not appear.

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
* Sensor: the FIFO reset of one view at 950 clocks before its row would
  complete. The model sees the same frame as a PCLK drop in that row, so the
  frame is judged exactly.

Coverage, netlist and four-state runs
-------------------------------------

Line coverage of ``rtl/`` over the six CI cases (``tests/top/coverage.sh``)
is 95.4% (2,499 of 2,620 lines), above the 90% release bar. The files below
90% are ``i2c_master.sv`` (no device acknowledges, so the read data path is
never used), ``cost_plan.sv``, ``winner_argmin.sv``, ``sgm_min_tree.sv`` and
the two cell bodies in ``rtl/lib``.

``tests/top/xcheck.sh`` elaborates the RTL with yosys (``proc`` only, because
Icarus does not parse named assignment patterns and string parameters in
expressions), and runs it in Icarus from reset for 4,000 core clocks from
3 us. The sensors are idle and the bridge has nothing to send. Every
control output is sampled four times a core clock. Data buses are sampled
only while they carry something: USB data and byte enables with ``WR_N``
low, SDRAM data bits that are driven under an open byte mask, the SDRAM
address with a command. The PLL locks are forced high for the first
picosecond, so the board reset gives every reset synchronizer an edge
before the first clock. Without that the reset edge at time zero can be
lost, and the SDRAM controller's power-up flag, which has no reset, samples
an unknown state at the first clock and stays unknown.

``tests/top/netlist_smoke.sh`` (``make netlist-smoke``) runs the eight-row
case ``netlist_smoke_h8`` on the ``synth_ecp5`` netlist in the full-rate bench
(``tests/rate/tb_rate.sv``), built with ``NETLIST`` defined, which removes its
probes of internal signals. The cells take the bodies of the yosys ECP5
library, and the PLL and output DDR bodies from ``rtl/lib``. That library
declares the block RAM and the multiplier without a body and has an I/O
buffer that Verilator rejects, so ``dp16kd.sv``, ``mult18x18d.sv`` and
``trellis_io.sv`` in ``tests/top`` stand in for them. Synthesis takes about
8 minutes, the build of the netlist model 10 to 40 minutes depending on the
compile jobs, and the run about 6 minutes, so this is a release target, not
part of CI. Its record is in the run record *Full-rate runs and netlist
smoke*.

Not checked
-----------

* Frames longer than 24 rows; the full-height rate runs are separate.
* Host stalls long enough to fill the ring, so a frame dropped with the ring
  full. ``DROPPED_FRAMES`` is reached only by frames cut by a reset.
* An sdram or usb reset between a trailer and the next row 0, which the unit
  testbenches cover.
* A core reset and a usb reset written in one ``SOFT_RESET`` word.
* The ``schedule_error`` path, which no sensor timing here can reach.
* I2C reads with an acknowledging device.
