Rectifier
=========

Each view has one rectifier (``rtl/rectifier.sv`` with ``rect_buffer.sv``
and ``rect_seed.sv``). It takes a row command from the sequencer, computes
the raw coordinate of every pixel of that rectified row with the lens model,
reads the four bilinear neighbours from its raw row buffer and emits 640
pixels, one every 3 clocks. The arithmetic is that of the engine
specification, section Rectifier, and is bit exact.

Pipeline
--------

A pixel spends 3 clocks at every step, so every multiplier can serve up to
three products per pixel. We use that in two ways.

* The x and y halves of the lens model run through the same multipliers one
  clock apart (x first). Products that are the same for both halves (``r1``,
  ``radial``) are held for the pixel.
* The three radial terms ``k1 * r2``, ``k2 * r4`` and ``k3 * r6`` share one
  multiplier on consecutive clocks.

A token shift register marks the clock of the pixel at every stage, and a
stage register loads on its token and holds for the pixel. The ray sums start
each row as ``m01 * j + m02`` by ten shift-and-add steps over the bits of
``j`` and then add ``m00`` once per pixel, wrapping in 32 bits.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Operands
     - Use
   * - 1
     - ``zq`` (17 u) by ``r0`` (17 u)
     - reciprocal residual
   * - 2
     - ``e`` (18 s) by ``r0``
     - Newton step
   * - 3
     - ``xs``, ``ys`` (18 s) by ``r1`` (17 u)
     - ``xn``, ``yn``
   * - 4
     - ``xn``, ``yn`` squared
     - ``x2``, ``y2``
   * - 5
     - ``xn`` by ``yn``
     - ``xy``
   * - 6, 7
     - ``r2`` by ``r2``, ``r4`` by ``r2`` (16 u)
     - ``r4``, ``r6``
   * - 8
     - ``k1``, ``k2``, ``k3`` by ``r2``, ``r4``, ``r6``
     - radial sum
   * - 9
     - ``p1``, ``p2`` by ``2 * xy``
     - tangential, first term
   * - 10
     - ``p2``, ``p1`` by ``r2 + 2 * x2``, ``r2 + 2 * y2`` (18 u)
     - tangential, second term
   * - 11
     - ``xn``, ``yn`` by the low 18 bits of ``radial``
     - radial scaling
   * - 12, 13
     - ``fx``, ``fy`` by the low 18 and the high 5 bits of ``xd``, ``yd``
     - projection
   * - 14
     - odd row weight by the difference of the two row blends
     - bilinear, vertical step

Three operands do not fit a signed 18-bit port, and we split them instead of
saturating, so the result stays exact for every register value.

* ``radial`` spans 20 bits. Its high part ``radial >> 18`` is -2 to 1, so
  ``4 * xn * (radial >> 18)`` is added from shifted copies of ``xn`` in LUTs.
* ``xd`` and ``yd`` span up to 22 bits. The projection is
  ``((fx * low) >> 18) + fx * high`` with the split at bit 18.
* ``r2 + 2 * x2`` reaches ``3 * 2^16`` for a valid pixel and goes to an
  unsigned port.

The clamp of ``r1`` is left out. For every ``zq`` that passes the range test,
``r1`` lies in 43,690 to 131,060, and for any other ``zq`` the pixel is
invalid whatever ``r1`` is.

Raw buffer
----------

The buffer holds 50 raw rows in four banks by row parity and column parity.
Raw row ``r`` lives in slot ``(r >> 1) mod 25`` of its bank at address
``slot * 320 + (u >> 1)``. Each bank has one write port for the capture unit
and one read port for the gather, so writes never stall reads.

* ``(r >> 1) mod 25`` for an 8-bit pair number ``16 h + l`` is formed as
  ``(16 h mod 25) + l`` from a 16-entry table, then one conditional
  subtraction of 25.
* The address is ``(5 * slot + col[8:6]) * 64 + col[5:0]``, so only a 7-bit
  adder follows the slot.
* The neighbour row ``v0 + 1`` is in the other row bank. When ``v0`` is odd,
  the even row belongs to the next row pair, whose slot is one higher and
  wraps from 24 to 0. Columns are handled in the same way with ``u0 + 1``.
* The read address takes three register stages (partial slot, slot and
  column, bank address), and the address registers drive the EBRs directly.
* A write takes four clocks from the port to the EBR.

Yosys maps every bank to four DP16KD in 8192x2 mode (a width split), 16 EBR
in all. That is the capacity of four 2048x9 EBRs without the output
multiplexer and the write decode that a depth cascade needs.

The bilinear weights are given to the odd column and the odd row (``fu`` or
``16 - fu`` depending on the parity of ``u0``), so the four bank outputs are
blended in place with no swap. The sum before rounding is the specification's
sum, so the result is identical.

Timing of a row
---------------

The row command is latched on ``row_start``. The first pixel leaves 45 clocks
later and the last one 1,962 clocks later, at exactly every 3rd clock. The
latency is fixed, so the three rectifiers of the engine stay aligned.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``pix_valid``
     - every 3rd clock, 640 times per row
   * - ``pix_x``, ``pix_row``
     - column and rectified row ``j`` of the pixel
   * - ``pix.valid``
     - every "valid only when" test passed, inside, in reach, row usable,
       ``j < H``
   * - ``pix.value``
     - bilinear value, 0 when not valid
   * - ``reach_error``
     - the pixel passed the coordinate tests and is inside the raw image but
       outside the reach, for ``j < H``, whether or not the row is usable

Rows ``j >= H`` give 640 invalid pixels and no reach error. A ``row_start``
during a running row restarts the unit with the new row. The sequencer never
does that, because slots are 2,160 clocks apart.

Resources and timing
--------------------

The figures come from the out-of-context run recorded in *Rectifier
out-of-context timing*, at 100 MHz with the static placer.

.. list-table::
   :header-rows: 1

   * - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax (seeds 1, 2, 3)
   * - 2,240
     - 1,749
     - 16
     - 14
     - 133.1, 136.7, 146.3 MHz

The reciprocal seed table is kept in logic (about 240 LUTs) to stay at 16
EBR. The critical path is a multiplier path (``xn`` by ``yn``), and the
computed EBR addresses arrive with margin.

Verification
------------

The testbench (``tests/unit/rectifier``) runs three rectifiers against one
vector set of the model. It writes each raw frame in raster order, ahead of
the row schedule and never more than 50 rows past the oldest row in use, and
issues ``row_start`` every 2,160 clocks for rows ``0`` to ``H + 3``. It
compares every pixel (valid bit and value) and the reach error of every row,
and checks the pixel spacing, the first pixel within 64 clocks and the last
within 2,100. ``run.sh`` generates the vectors, lints, builds and runs, and
fails on any mismatch or missing file.

.. list-table::
   :header-rows: 1

   * - Set
     - Exercises
   * - ``smoke_h16``
     - the mild rig, 16 rows
   * - ``drop_h24``
     - a view lost mid-frame, unusable rows
   * - ``rect_strong``
     - strong distortion (``k1`` down to -0.22, tangential up to 0.0025)
       and rotations up to 1.75 degrees, 48 rows from sensor row 100,
       with the raw buffer at 49 of its 50 rows
   * - ``rect_strong_reach``
     - ``rect_strong`` with the reach narrowed by one row on alternate rows
       and the narrow view cut 12 rows short, so reach errors, pixels at the
       reach limits and unusable rows with reach errors occur

The last set is written by ``reach_vectors.py`` from the model's own
functions, because the calibration tool computes the reach exactly and a
calibrated case never leaves it. ``run.sh`` also changes one expected pixel
of a copy of a set and requires the testbench to reject it.

Not covered yet: full-height frames (the largest set has 48 rows), register
values beyond the calibration tool's range, and ``row_start`` during a
running row.
