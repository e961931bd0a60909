Verification plan
=================

The Python model in ``model/`` is the reference. It implements the engine
specification bit for bit and alone carries the accuracy claims. Every RTL
unit is checked against it on vectors that the model writes, and the
top-level testbench compares every output record of short frames with it.

Vector sets
-----------

``python3 -m alphard.vectors --case tests/cases/NAME.json --out DIR`` runs one
case through the model and writes one vector set. Every file is text with one
record per line, so that ``$readmemh`` can load it. Packed vectors put
hypothesis 0 in the least significant field.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``regs.hex``
     - one per register
     - ``AAAA VVVVVVVV``, byte address and value of every staged register,
       reach tables included
   * - ``raw0.hex`` .. ``raw2.hex``
     - ``H * 640``
     - raw 8-bit pixel of views 0 to 2 in raster order, two hex digits
   * - ``usable.hex``
     - 3
     - ``U_v`` of views 0 to 2, three hex digits
   * - ``rect_rows.hex``
     - ``H``
     - bit ``v`` set when rectified row ``j`` of view ``v`` is usable
   * - ``rect0.hex`` .. ``rect2.hex``
     - ``H * 640``
     - rectified pixel, bit 8 valid, bits 7:0 value
   * - ``reach_error.hex``
     - ``H``
     - bit ``v`` set when a pixel of rectified row ``j`` of view ``v`` left
       the promised reach
   * - ``depth_rows.hex``
     - ``H``
     - bit 0 reference usable, bit 1 narrow pair usable, bit 2 wide pair
       usable, for depth row ``y``
   * - ``cost.hex``
     - ``H * 640``
     - ``C(x, y, h)`` packed, 8 bits per hypothesis
   * - ``pair.hex``, ``avail.hex``
     - ``H * 640``
     - ``pair(x, y, h)`` and ``avail(x, y, h)`` packed, 1 bit per hypothesis
   * - ``refwin.hex``
     - ``H * 640``
     - bit 8 set when the reference window is usable (validity check 1),
       bits 7:0 the rectified reference pixel
   * - ``sum.hex``
     - ``H * 640``
     - ``S(x, y, h)`` packed, 12 bits per hypothesis (11 used)
   * - ``depth.hex``
     - ``H * 640``
     - depth word, four hex digits
   * - ``records.hex``
     - every word of the frame's records
     - row records and trailer in order, eight hex digits; word 5 of a row
       header is written as 0 and left out of comparisons

Cases
-----

A case in ``tests/cases/`` is a JSON file naming the rig, the scene, the
frame height, the sensor events (skew, a view dropped at a row, a torn line)
and any register overrides. A ``reach`` entry replaces the calibrated reach
table of a view by a constant ``a`` and ``b``, and the calibration tool
checks the result like any other set. The model renders the raw frames from it, so no image data is committed.

Top-level cases
---------------

``tests/top/run.sh`` runs every case below against the model and checks
itself (the testbench note describes how a frame is judged). Each case is
named after the finding or feature it covers and its frame height.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - What is checked
   * - ``top_smoke_h16``
     - 2
     - all views live with skews up to 1.9 rows, frame numbers, bottom rows
       (DR11), on the 64-hypothesis build option
   * - ``top_drop_h24``
     - 3
     - wide PCLK stops in row 20 at a reach of up to 8 rows, rejoin at the
       next frame start, short narrow line (DR1)
   * - ``top_skew_h24``
     - 4
     - views 4 rows early or late lost alone, the reference lost at its frame
       start, each rejoining at the next one (DR2)
   * - ``top_commit_h16``
     - 4
     - staged writes, commit sequence in the headers, short narrow line
       (DR4)
   * - ``top_sdram_reset_h16``
     - 4
     - sdram reset alone while rows stream, twice, frames cut and counted
       (DR6)
   * - ``top_resets_h16``
     - 5
     - core reset alone and usb reset alone while rows stream, with accesses
       through and right after them, wide sensor reset inside row 9 (DR5,
       DR6, R8)
   * - ``top_reach_h48``
     - 2
     - ``a = 6``, ``b = 35`` on every view; wide PCLK stops in row 45, then
       narrow in row 24, with the reference 0.9 rows early (DR1 at the
       largest reach)
   * - ``top_ring_full_h16``
     - 7
     - host refuses IN data over five triggers with a three-frame ring;
       frames 3 and 4 dropped whole and counted, the stream resumes
   * - ``top_schedule_h16``
     - 3
     - wide lines of 1,000 PCLKs; the view slips past 3 rows late once with
       slack in its reach (lag rule alone) and once at the deepest reach
       (slot rule in the same clock, ``STICKY`` bit 8)
   * - ``top_reset_pairs_h16``
     - 7
     - sdram and usb, core and usb, core and sdram reset by one
       ``SOFT_RESET`` word while rows stream
   * - ``top_reset_edges_h16``
     - 7
     - the first access after each reset: a narrow line starting 124 ns
       after the core leaves reset, row 0 offered 147 ns after the sdram
       side leaves reset, the waiting OUT command taken 60 ns after the usb
       reset, the wide row 0 starting 60 ns after its sensor reset
       (``tests/top/run.sh`` at 85c6fca). The sdram reset is placed at
       clock 31,405 of frame 3, tied to the time row 0 leaves the validity
       delay. The 64-hypothesis build gives the same four delays with the
       reset 24 clocks earlier
   * - ``top_i2c_torn_h16``
     - 5
     - an I2C device that acknowledges a write and two reads and refuses a
       register, and an address with no device; a 680-pixel line, a frame
       of 11 lines, an extra line, LV outside FV, a PCLK pause of 1.5 us
       (view stays live) and a stop of 2.5 us (view lost)
   * - ``top_rejoin_h16``
     - 5
     - reference lost in row 7, rejoining 2.6 rows late; narrow lost in
       row 4, rejoining 0.9 rows early; wide 3.3 rows late, not a clean
       frame start, rejoining at the next
   * - ``top_truncated_range_h24``
     - 2
     - panels at 56.3 steps over columns 0 to 65 and 600 to 639; narrow PCLK
       stops in row 16, then the wide view never starts. Besides the bit-exact
       comparison, ``scenario.py`` checks from the RTL's rows alone that every
       pixel outside the range limits of the usable pairs is invalid and that
       each header counts the row's invalid pixels, on all 27 rows with a band
   * - ``top_dock_h16``
     - 2
     - docking scene on the production rig: a dock face from 64 to 68 steps
       over columns 250 to 469 from row 5 down, panels at 30 and 36 steps over
       columns 50 to 79 and 560 to 589 in front of the wall at 6 steps, all
       views live with skews up to 1.9 rows. About 1,300 valid winners per
       frame lie in hypotheses 64 to 68, and the narrow pair carries the wide
       pair's edge band (N2)
   * - ``top_dock_lost_h24``
     - 2
     - the dock face over columns 0 to 219 and every row; narrow PCLK stops
       in row 12, which degrades depth rows 5 to 20 and leaves columns 3 to
       77 outside the wide pair's range limits. All 1,200 band pixels are
       invalid and counted, checked from the RTL's rows as in
       ``top_truncated_range_h24`` on the 16 rows with a band. The narrow view
       rejoins in frame 1 and carries the band again (N1)
   * - ``top_rolled_range_h24``
     - 2
     - a rig whose wide view is rolled by 2 degrees, so on 24 rows its
       rectified pixels leave the raw image along a diagonal inside the wide
       pair's column limits; a panel at 62 steps over columns 60 to 639 with
       the narrow view lost in frame 0 and live in frame 1. From the RTL's
       rows alone, ``scenario.py`` recomputes the availability of every
       hypothesis from the rectification coordinates of the active set and
       requires every valid pixel to have all of them, on at least 20 rows
       that miss some hypothesis inside the limits, and no valid panel pixel
       more than a step farther than the rendered truth
   * - ``top_rearm_h16``
     - 3
     - ``CONTROL`` bit 0 cleared and set during depth row 8 of frame 0 (the
       middle of the frame, so half its rows are still in flight), with the
       narrow view lost and a ``COMMIT`` that moves ``OFFSET_WIDE`` by one
       pixel sent in between. ``COMMIT`` must still read pending, frame 0
       must come whole with its own number, sequence and counts, and frames
       1 and 2 must follow ``FRAME_PERIOD`` apart with the new set and every
       view live
   * - ``top_board_reset_h8``
     - 8
     - lost frames across board resets (interface specification, Lost
       frames). Frame 1 is triggered with the depth output off, so
       ``DROPPED_FRAMES`` reads 1 after frame 2. Then ``usb_clk`` stops,
       ``reset_n`` is pulled low for 2 us twice, 20 us apart, the clock
       restarts and the set is written again. The same sequence follows,
       and a usb reset cuts frame 6. ``DROPPED_FRAMES`` must read 1 after
       frame 5 and 2 after frame 7, with ``STICKY`` bit 7 set
   * - ``top_output_enable_h8``
     - 5
     - ``CONTROL`` bit 1 taken at each trigger for the whole frame. The
       output is switched off between frames 0 and 1, on during depth row 3
       of frame 1, off during depth row 3 of frame 2 and on after frame 3.
       Frames 1 and 3 must leave no record and count as lost when the next
       trailer is taken, and frames 0, 2 and 4 must come whole
   * - ``top_powerup_reset_h8``
     - 1
     - ``reset_n`` pulled low for 200 ns 60 us after its release, inside the
       SDRAM power-up wait. No command other than NOP or INHIBIT may reach
       the SDRAM until 200 us after the second release, then the frame must
       come whole
   * - ``top_long_line_h12``
     - 1
     - every view on time, a narrow row 4 of 600 pixels and a wide row 9 of
       641 pixels, so ``U_v`` is 4 and 9. Depth row 5 needs wide raw row 9,
       so it leaves with the reference alone (header word 3 ``0x10001``)

The docking cases run at the package's 70 hypotheses on the production rig.
Its reach delays the last row slots of a 16-row frame more than the mild rig
does, and the model's schedule has the trailer of ``top_dock_h16`` leave at
clock 85,175, so the case sets ``FRAME_PERIOD`` to 92,000 clocks (the 80,000
of the other 16-row cases is refused by the calibration check).
``top_dock_lost_h24`` keeps the 115,000 clocks of the other 24-row cases, with
its trailer at clock 103,339.

``top_dock_lost_h24`` depends on the range rule. With check 3 of the winner
switched off, the model leaves 49 band pixels of frame 0 valid, 47 of them
within a step of the face and two at 29 and 30 steps, where a near face is
read as far (``model/tests/test_dock.py``). An RTL copy without the range
compare fails the case. The copy is made with ``git archive 086a831``,
``reach`` of ``context_in`` in ``rtl/winner.sv`` is tied to ``1'b1``, and
``TOP_BUILD=DIR tests/top/run.sh top_dock_lost_h24 top_truncated_range_h24``
runs in it. Commit 086a831 has the same ``rtl/`` as 0a38a9a.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``top_dock_lost_h24``
     - ``top_truncated_range_h24``
   * - 0a38a9a
     - pass
     - pass
   * - 086a831, range compare removed
     - 28 failures: rows 8 to 20 of frame 0 and its trailer differ,
       ``INVALID_PIXELS`` reads 8,374 against 8,423, and the band check finds
       the same 49 valid band pixels as the model, columns 38 and 39 among
       them
     - 54 failures: 25 rows and both trailers differ, ``INVALID_PIXELS``
       of frame 0 reads 5,172 against 5,512

Since commit ac3e04e check 3 reads ``full_range`` from the cost volume.
The same experiment was repeated on copies made with ``git archive
ac3e04e``: one with ``full_range`` of ``context_in`` tied to ``1'b1``, and
one whose ``rtl/`` is that of release 2.0 (b055c3c), which decides check 3
from the geometric limits. The second shows that the cases tell the two
rules apart. In ``top_smoke_h16`` and ``top_dock_lost_h24`` partner windows
meet invalid rectified pixels near the bottom of the short frame, inside
the limits.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``top_dock_lost_h24``
     - ``top_truncated_range_h24``
     - ``top_smoke_h16``
   * - ac3e04e
     - pass
     - pass
     - pass
   * - ac3e04e, ``full_range`` tied to 1
     - 36 failures, ``INVALID_PIXELS`` of frame 0 reads 7,900 against 8,530
     - 56 failures, ``INVALID_PIXELS`` of frame 0 reads 5,100 against 5,512
     - not run
   * - rtl/ of b055c3c (geometric limits)
     - 18 failures, ``INVALID_PIXELS`` reads 8,423 and 6,378 against 8,530
       and 6,479
     - not run
     - 6 failures, ``INVALID_PIXELS`` reads 4,527 against 4,570 in both
       frames

The cost bench compares ``full_range`` with the AND of the model's
``avail`` vector on every pixel. A copy of ac3e04e whose last clock phase
leaves out its own lanes (``full_range <= range_so_far``) fails
``smoke_h16`` with 29 mismatches, all of them ``full range``.

At 0a38a9a the whole set of ``tests/top/run.sh`` passes at 70 hypotheses
with the docking cases in it. Pinned to three cores (``TOP_JOBS=3``,
``TOP_PARALLEL=3``) it took 2,266 s, of which 1,317 s were the model vectors
and the three Verilator builds. The docking cases simulate in 62 s
(``top_dock_h16``) and 73 s (``top_dock_lost_h24``), against 69 s to 319 s
for the others.

The two eight-row cases run with a host that is always ready and a
``FRAME_PERIOD`` of 44,800 clocks, 3,011 clocks after the model's trailer
end, so that the ``CONTROL`` writes and the board reset fit between a
trailer with its counter read and the next trigger. The board reset case
reaches its fault through the pins alone. It forces no internal counter to
an unequal start value, because the RTL gives those counters initial values
that the device's configuration loads.

Both cases fail on the RTL of dbc1e8b and pass with the four mends of the
faults found at the pins of that commit (fix commits up to d1b4bf8 merged).
At each board reset pulse the SDRAM model requires the whole initialization
again, so on dbc1e8b the board reset case first stops at the early end of
the power-up wait. With only that mend (6c44666) it runs to the end and
shows the lost-frame count. Each entry below is ``tests/top/run.sh`` on the
RTL named, with the bench of commit bf4a537 for the board reset case and of
25db8ab for the output enable case. The two benches differ only in the
board reset.

.. list-table::
   :header-rows: 1

   * - Case
     - dbc1e8b
     - dbc1e8b with the power-up wait mended
     - Four mends merged
   * - ``top_board_reset_h8``
     - simulation stops at 2,316.7 us, 2 us after the first board reset
       pulse: ``command before the power-up wait ended``
     - 6 failures. ``DROPPED_FRAMES`` reads 1 after frame 2 but 0 after
       frames 5 and 7 and at the end, and ``STICKY`` bit 7 stays clear. The
       frame writer and the IN FIFO count the two core resets differently
       while ``usb_clk`` is stopped, and the count stops (197 s)
     - pass (317 s)
   * - ``top_output_enable_h8``
     - 4 failures. Rows 3 to 7 and the trailer of frame 1 arrive and the
       frame is not counted as lost, and frame 2 ends after 3 rows without
       a trailer, because the row packer samples the enable per row (132 s)
     - not run
     - pass (104 s)

Every other case of the CI set passes on dbc1e8b with this bench (18 cases
in 1,806 s on three cores, commit 25db8ab), and ``top_resets_h16``,
``top_reset_pairs_h16`` and ``top_sdram_reset_h16`` also pass with the four
mends merged.

``top_powerup_reset_h8`` fails on the RTL of dbc1e8b, whose controller
takes the wait as done once it has begun. PRECHARGE ALL reaches the SDRAM
61,279 ns into the run, 79 ns after the second release of ``reset_n``, and
the SDRAM model stops the run there. With the model's own power-up check
switched off in a scratch copy, the testbench reports the same command 79
ns after the board reset and 61,264 ns after the SDRAM clock started, and
``scenario.py`` fails the case on the probe. The four-state part of the
same rule, a power-up flag that starts unknown, is in the SDRAM unit bench.

The cases ask for a few things that were first covered elsewhere. A partner
lost mid-frame and rejoining is also in ``top_drop_h24``, a reference lost at
its frame start in ``top_skew_h24``, a short line in ``top_commit_h16`` and
``top_drop_h24``, the sdram reset alone in ``top_sdram_reset_h16``, and the
core and usb resets alone, with an access right after each, in
``top_resets_h16``.

The largest reach that the calibration tool accepts is ``b = 35`` with
``a`` up to 6 (``model/tests/test_calib.py``). ``D`` is then 40, the raw
buffer needs all 50 rows and the latency is 111,920 clocks (1.492 ms, and
111,902 clocks at 64 hypotheses);
``b = 36`` or ``a = 7`` is refused. ``top_reach_h48`` uses that set. With
``b = 35`` a rectified row needs raw rows up to 36 below it, so in a 48-row
frame the wide drop in row 45 leaves depth rows 3 to 5 with both pairs and
every later row degraded, and the narrow drop in row 24 leaves no narrow row.

The ring holds 68 frames, which a short case cannot fill. The RTL has the
ring size as a parameter (``SLOTS`` of ``sdram_ring``), and ``run.sh``
builds ``top_ring_full_h16`` on a copy of ``rtl/sdram_ring.sv`` with
``SLOTS = 3``, because Verilator accepts no ``defparam`` below the top. Each
slot keeps its 481 pages. Every other case runs on the production ring.

Every case runs at the package's 70 hypotheses except ``top_smoke_h16``,
which names 64 and so keeps a top-level run of the 64-hypothesis build
option. ``run.sh`` builds it on a package copy with ``NUM_HYPOTHESES = 64``
from ``scripts/hypothesis_package.sh`` (build variant ``nh64``). A build
variant joins its parts by an underscore, so a case at 64 hypotheses on the
small ring would build as ``nh64_ring3``. The plan passes the model's
hypothesis count to the testbench, which stops when it differs from the
package of the build, and the ``VERSION`` register is checked against
``0x0100 + NUM_HYPOTHESES`` of that package.

Outcomes the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the engine specification does not state an outcome exactly, the cases
check the following.

* A slot start that finds a live view without its last raw row sets
  ``STICKY`` bit 8 also when the lag rule fires in the same clock. On an
  on-time schedule slots start as the nominal row steps, so that is the only
  way the slot rule fires, and the specification has it settle that case.
  The model stops at the lag rule, so ``scenario.py`` works the bit out from
  the same row times.
* A line of more than 640 pixels is torn and never counts as complete, so
  the view ends with ``U_v`` at that row, as for a short line. A line of
  641 pixels is the closest case (``top_long_line_h12``).
* An extra line after ``H`` whole rows loses the view with ``U_v = H``. The
  depth is unchanged, and ``STATUS`` and ``STICKY`` show the view lost.
* A sensor reset that ends before the view's row 0 begins still loses the
  view for the frame (``U_v = 0``), since its frame began at the trigger.
* A frame abandoned by a core reset is not counted in ``DROPPED_FRAMES``,
  even when an sdram or usb reset came in the same word, because the count
  runs from the core reset and the frame began before it.
* An sdram and a usb reset in one word count the frame they cut once.
* With a three-frame ring and the host refusing every IN word from before
  row 0 of frame 0 to 2,000 clocks after trigger 5, frames 0 to 2 are kept,
  frames 3 and 4 find the ring full and are dropped whole, and frame 5 is
  kept. Frame 0 left the ring about 21,000 clocks after the stall ended
  (``top_ring_full_h16`` at 7cb8d20), and row 0 of frame 5 reaches the ring
  31,000 clocks after its trigger.
* Counters read after a trailer that the host held back are judged against
  the frame that ``FRAME_NUMBER`` names, which may be a later one.
* LED 3 is lit whenever a ``STICKY`` bit is set.

Listed misses
~~~~~~~~~~~~~

``tests/top/misses.tsv`` names each check that a case is known to fail, with
its reason. ``scenario.py check`` reports such a failure as a miss and does
not fail the run on it; any other failure, or a listed miss that no longer
shows, fails the run. Every listed miss is also in the README's known
issues.

Hypothesis counts
-----------------

The package default is 70 hypotheses. The 64-hypothesis build option is kept
working by the runs below, each on a package copy written by
``scripts/hypothesis_package.sh``:

* ``make lint`` lints the top level at 70 (``lint-70``) and at 64
  (``lint-64``), both with ``-Wall``.
* The cost unit bench runs every case at both counts.
* ``top_smoke_h16`` runs the whole engine at 64 (Top-level cases).
* ``make accuracy-64`` runs the scenes that fit 64 hypotheses through the
  model, beside ``make accuracy`` at 70.

The SGM and winner benches and every other top-level case run at 70.

Four-state run
--------------

``make xcheck`` runs the whole top level from the board reset in Icarus,
with every register unknown at time zero, and fails on any unknown value on
a control output. The design is elaborated with two top-level parameters
shortened, so that the run reaches traffic in about 1 ms of simulated time:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Image
     - Four-state run
   * - ``SDRAM_POWERUP_PS``, SDRAM power-up wait
     - 200 us
     - 10 us
   * - ``BRIDGE_RESET_CLOCKS``, release of ``usb_reset_n``
     - 75,000 core clocks (1 ms)
     - 1,500 core clocks (20 us)

Every other value is the image's. The run takes the case
``tests/cases/xcheck_h8.json`` (one frame of eight rows, the smallest legal
height, with the narrow sensor's I2C device) and goes through:

* the SDRAM initialization (precharge, refreshes, mode word) and refresh,
* the bridge's first OUT and IN transfers: ``STATUS`` polled until the PLL
  and the SDRAM are ready, ``ID`` and ``VERSION`` read, the frame's register
  set written and committed,
* the release of the three ``sensor_reset_n`` pins,
* an I2C write to the narrow sensor's device, polled until done and checked
  in the device,
* one trigger, the frame's rows written to the ring in SDRAM and read back
  to the host until the first row record has arrived, 20 us after which
  the run ends. The frame's trailer is not waited for: at the simulation
  rate below it would take hours.

Outputs are sampled at the falling edge of the clock of their own domain,
from the release of the board reset to the end of the run. The data and
address buses are judged only while they carry something.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Judged
   * - ``led``, sensor triggers, ``sensor_reset_n``
     - core
     - every clock, X or Z fails
   * - ``usb_reset_n``
     - core
     - every clock, X or Z fails
   * - sensor SCL and SDA
     - core
     - every clock, X fails (the lines are pulled up)
   * - ``sdram_clk``, CKE, CS_N, RAS_N, CAS_N, WE_N, DQM
     - sdram
     - every clock, X or Z fails
   * - ``sdram_ba``, ``sdram_a``
     - sdram
     - with a command other than NOP or inhibit
   * - ``sdram_dq``
     - sdram
     - the bits of every byte whose mask is open, X fails (the bus turns
       around inside an open mask)
   * - ``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``
     - usb
     - every clock, X or Z fails
   * - ``usb_data``, ``usb_be``
     - usb
     - with ``WR_N`` low

The run also fails when no row record reaches the host within 3 ms of
simulated time, when the SDRAM saw no ring write or read, on an error of
the SDRAM or host model, or on a register access with an error status. The plusarg
``+unknown_at=<ns>`` forces ``led[3]`` unknown for 1 us from that time, so
that the check can be seen to fail.

The check was seen to fail on commit 19fc753 in two ways. With
``+unknown_at=5000`` it reports ``led[3]`` unknown from 5,000 ns. On a copy
whose SDRAM controller leaves ``cmd_ba`` out of its reset, it reports
``sdram_ba`` unknown with the first command, PRECHARGE ALL at 12,074 ns,
and with every initial refresh after it. The run of release 2.1 and before
ended at 56 us and would not have reached that command.

The run is slow in Icarus. In the ``make release`` of ba7a74b it built in
1,413 s and simulated 421 us in 1,167 s; the bridge left reset at 22.1 us, the
trigger came at 41.7 us and the first row record reached the host at
400.5 us, after 76 SDRAM commands, 976 words written and 597 read, and
none of 31,524 core-clock, 52,542 sdram-clock and 42,034 usb-clock
samples of the judged outputs was unknown (``runs/tb/README.md``).

Planted faults
--------------

``tests/mutants.tsv`` lists faults that ``scripts/mutants.py`` drew from the
RTL and the pin constraints, each with the check that must catch it. CI
copies the tree, plants each fault and fails unless its check fails. Rows are
never removed; a fault that follows a moved line is found again by its text.

M3 is listed as equivalent. It lets the capture unit write the first pixel
of a line beyond the frame height, but the sequencer withdraws the view's
write permission once it has completed ``H`` rows, so no such pixel is ever
written; the sequencer bench's extra-line frame confirms this. M5 was drawn
in its place.
