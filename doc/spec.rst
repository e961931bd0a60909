Trinocular depth engine specification
=====================================

The engine turns three 640x480 sensor streams at 60 frames/s into inverse
depth. The center sensor is the reference view. The narrow partner is mounted
left of it and the wide partner right of it. Every view is rectified per pixel
from its calibration, each partner is matched against the reference with a
7x7 SAD at 70 inverse-depth hypotheses, the lower of the two pair costs is
kept, four single-pass SGM paths aggregate it, and the winner is refined to
1/16 hypothesis step and validated without a second matching pass. Depth
rows and the rectified reference image go through a frame ring in SDRAM to
the host over a 32-bit USB FIFO bridge, which also carries the register bus.

The distortion model, the SAD window and the injective validation follow
*A fast and low-cost stereo vision system with tangential and radial
distortion removal, SAD matching and an injective consistency check*
(Sections 2 and 3). We extend them to two partners, fractional shifts and
SGM aggregation.

This document fixes the arithmetic exactly. The Python model (``model/``)
implements it bit for bit and the RTL is checked against the model. All
shifts are arithmetic (floor) shifts of two's-complement integers unless
stated otherwise, ``clamp(v, lo, hi)`` saturates, and ``W = 640``. ``H`` is
the frame height register (at most 480). ``NH`` is the number of hypotheses,
70 in this image (the near-field image, release 2.0) and 64 as a build
option, and every figure that depends on it is given for both counts under
Hypothesis count.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``sensor_ref``, ``sensor_narrow``, ``sensor_wide``
     - 25.2 MHz each, mutually asynchronous
     - each sensor's PCLK on a PCLK pin
     - capture and geometry checks
   * - ``core``
     - 75 MHz
     - PLL0 from the 25 MHz oscillator (VCO 750 MHz, divide by 10)
     - trigger, row schedule, rectifiers to output FIFO, registers, I2C
   * - ``sdram``
     - 125 MHz, plus a read-capture phase
     - PLL0 (divide by 6)
     - SDRAM controller, frame writer and reader
   * - ``usb``
     - 100 MHz
     - bridge clock on a PLL input pin
     - FIFO bridge, packet parser, register requests

A sensor line is 800 PCLK cycles, 31.746 us or 2,380.95 core clocks, of
which 640 carry pixels (20.16 Mpixel/s while a row arrives). The core takes
one reference pixel every 3 clocks, so 640 pixels need 1,920 clocks. A row
slot is ``SLOT_CLOCKS = 2,160`` clocks (720 pixel periods, 28.8 us), which
leaves 240 clocks for fill and flush and 221 clocks (9.3%) of margin against
the line, so a late row schedule recovers 0.093 row per row. Each pair unit
evaluates 24, 23 and 23 hypotheses in the three clocks of a pixel (22, 21
and 21 at 64 hypotheses), and the SGM handles all ``NH`` lanes per pixel.

Frame timing
------------

The core owns the frame timing. A trigger counter in core clocks fires the
three sensor trigger outputs every ``FRAME_PERIOD`` clocks (1,250,000 at
60 Hz) for ``TRIGGER_WIDTH`` clocks. The trigger instant is ``t = 0`` of the
frame. Nominal row ``n`` of every sensor completes at
``t = ROW0_DELAY + n * LINE_PERIOD`` (``LINE_PERIOD`` = 2,381 by default).
The nominal row position is

``N(t) = floor((t - ROW0_DELAY) / LINE_PERIOD) + 1``

which is the number of rows an on-time sensor has completed. It is negative
or zero before the first nominal completion.

Trigger enable
~~~~~~~~~~~~~~

``CONTROL`` bit 0 enables the trigger. The first trigger after a core reset
fires in the first clock in which the bit is set. After that, a trigger fires
no earlier than ``FRAME_PERIOD`` clocks after the previous one, with the
period of the set copied at that previous trigger. The counter keeps running
while the bit is clear, so a trigger enabled again fires at the due time of
the running frame period, or at once if that time has passed. Clearing and
setting the bit during a frame therefore changes nothing in that frame: its
rows keep their frame number and register set, and the sensors are not
triggered in the middle of a frame. While the bit is clear no trigger fires
and no frame number is used, so a pending ``COMMIT`` waits for the next
trigger and no frame is counted as lost.

The first trigger after a core reset can find a sensor inside a frame that
an earlier trigger started. The view is then lost for that frame when the
capture saw that frame begin after the reset, and otherwise the rest of that
frame is ignored.

Row slots
~~~~~~~~~

A frame has ``H + 4`` row slots, ``s = 0 .. H + 3``. In slot ``s`` the
rectifiers produce rectified row ``s`` of every view (only while ``s < H``)
and the matching stage produces depth row ``y = s - 4`` (only while
``y >= 0``). Depth row ``y`` uses rectified rows ``y - 3`` to ``y + 3``, the
last of which was finished in slot ``y + 3``.

The per-row delay is ``D(j) = max over views of b_v(j) + 5`` (see Reach).
Slot ``s < H`` starts at the first clock at which ``N(t) >= s + D(s)`` and at
least ``SLOT_CLOCKS`` clocks have passed since the start of slot ``s - 1``.
Slots ``s >= H`` start ``SLOT_CLOCKS`` clocks after the previous slot. The
schedule depends only on the trigger and the registers, never on a sensor, so
a late or lost view never stalls it.

The calibration tool simulates this schedule clock by clock and rejects a
register set for which the raw buffer, the latency limit or the frame period
would be broken (see Budgets).

Reference rows
~~~~~~~~~~~~~~

The cost volume keeps eight rectified rows of every view in block RAM, two
rows to a word, and reads a column of all eight at once. A write and a read
of the same word in one clock would return undefined data. The partner rows
are read at columns that follow ``o_k`` and ``s_k``, so a partner write
waits in its register while it meets a read. The reference rows have no
such wait, because the schedule never lets a read meet the reference write
column.

* Inside a slot. ``row_start`` and ``depth_start`` are asserted in the same
  clock. Reference pixel ``x`` of row ``s`` reaches the rows ``45 + 3x``
  clocks later, and depth row ``y = s - 4`` reads reference column ``x``
  ``86 + 3x`` clocks later (``80 + 3x`` at 64 hypotheses). Both move one
  column every 3 clocks, so every column is written 41 clocks (35) before
  it is read. The write goes to the slot of row ``y + 4``, which the read
  drops.
* Between slots. The reads of a depth row end by clock 2,034 (2,028), and
  the next slot starts 2,160 clocks or more after this one.
* Slots 0 to 3 have no depth row. Under the frame period rule (see Budgets)
  the last depth row of the previous frame has ended before the next
  trigger.
  A trigger that is disabled and enabled again never shortens a frame (see
  Trigger enable), so this holds at a re-arm too.

The cost volume testbench feeds the rows with this timing, measures the
lead of 35 (41) clocks and fails if a reference write meets a read.

Sensor capture and view state
-----------------------------

Each sensor delivers 10-bit pixels with frame valid (FV) and line valid (LV)
on the rising edge of its PCLK. The raw pixel is ``data[9:2]``. A line must
carry exactly 640 pixels and a frame exactly ``H`` lines. Pixels cross into
the core through an asynchronous FIFO per view and are written into that
view's raw buffer. The completed row count ``C_v`` of a view is the number of
rows of the current frame whose 640 pixels have all been written.

A view is in one of three states per frame.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - waiting
     - from the trigger until the view completes its row 0
   * - live
     - its rows are written into the raw buffer
   * - lost
     - nothing more is written until the next trigger

At every trigger each view enters ``waiting``. A view becomes ``live`` when it
completes row 0 at a moment with ``-1 <= N(t) <= 3``, which is a frame start
within two rows of nominal. A lost view therefore rejoins at its next clean
frame start without any reset. A view is declared ``lost`` when any of the
following holds.

* Its PCLK shows no edge for 150 core clocks (2 us).
* A line has other than 640 pixels, LV is seen outside FV, or the frame has
  more or fewer than ``H`` lines (torn stream).
* It completes row 0 outside ``-1 <= N(t) <= 3``.
* While ``C_v < H``, ``C_v > N(t) + 3`` or ``C_v < N(t) - 3``.
* At the start of slot ``s < H`` it has not completed row
  ``min(H - 1, s + b_v(s) + 1)``. This cannot happen to a view that obeys the
  previous rule, and it settles the case where both fire together.

A line of more than 640 pixels never counts as complete. The view ends with
``U_v`` at that row.

The usable row count of a view for a frame is ``U_v``, the value of ``C_v``
when the view was declared lost, ``H`` when it stayed live, and 0 when it never
became live. Raw rows ``0 .. U_v - 1`` are usable. Because ``U_v`` is decided
by which rows arrived whole, not by when a loss was noticed, the model and the
RTL agree on a view dropped mid-frame.

Usability
~~~~~~~~~

Rectified row ``j`` of view ``v`` is usable when ``0 <= j < H`` and
``min(H - 1, j + b_v(j) + 1) < U_v``. Depth row ``y`` has a usable reference
when rectified rows ``y - 3`` to ``y + 3`` of the reference are all usable,
and pair ``k`` is usable when the reference is usable and rectified rows
``y - 3`` to ``y + 3`` of partner ``k`` are all usable. A row with a usable
reference and exactly one usable pair is degraded.

Rectifier
---------

Every view has its own rectifier and calibration set (registers are listed in
the interface specification). For rectified pixel ``(x, y)`` of view ``v``:

Ray and rotation
~~~~~~~~~~~~~~~~

``M`` is the 3x3 product of the raw camera's rotation and the inverse
rectified camera matrix, with entries ``m_ij`` as signed 32-bit integers
scaled by ``2^-26``::

   X = m00*x + m01*y + m02
   Y = m10*x + m11*y + m12
   Z = m20*x + m21*y + m22

Each is exact in 32 bits (the calibration tool checks that no sum overflows),
so the RTL may accumulate along the row.

Reciprocal
~~~~~~~~~~

::

   zq = Z >> 10                      # 16 fractional bits
   valid only when 2^15 < zq < 3 * 2^15   (0.5 < Z < 1.5)
   i  = zq >> 9                      # 64 .. 191
   r0 = floor(2^32 / (i * 512 + 256))   # seed table, 128 entries, 17 bits
   e  = (2^32 - zq * r0) >> 8
   r1 = clamp(r0 + ((r0 * e) >> 24), 0, 2^17 - 1)   # 1/Z, 16 fractional bits

Normalized coordinates
~~~~~~~~~~~~~~~~~~~~~~

::

   xs = X >> 10 ; ys = Y >> 10       # 16 fractional bits
   valid only when |xs| < 2^17 and |ys| < 2^17
   xn = (xs * r1) >> 16 ; yn = (ys * r1) >> 16
   valid only when |xn| < 2^16 and |yn| < 2^16

Lens model
~~~~~~~~~~

The radial and tangential model of the reference paper (Section 3.1) with
three radial and two tangential terms. ``k1``, ``k2``, ``k3``, ``p1`` and
``p2`` are signed 18-bit values with 16 fractional bits::

   x2 = (xn * xn) >> 16 ; y2 = (yn * yn) >> 16 ; xy = (xn * yn) >> 16
   r2 = x2 + y2
   valid only when r2 < 2^16          (inside the unit radius)
   r4 = (r2 * r2) >> 16 ; r6 = (r4 * r2) >> 16
   radial = 2^16 + ((k1 * r2 + k2 * r4 + k3 * r6) >> 16)
   xd = ((xn * radial) >> 16) + ((2 * p1 * xy + p2 * (r2 + 2 * x2)) >> 16)
   yd = ((yn * radial) >> 16) + ((p1 * (r2 + 2 * y2) + 2 * p2 * xy) >> 16)

Projection
~~~~~~~~~~

``fx`` and ``fy`` are unsigned 16-bit values with 6 fractional bits, ``cx``
and ``cy`` unsigned 14-bit values with 4 fractional bits::

   u = ((fx * xd) >> 18) + cx        # raw column, 4 fractional bits
   w = ((fy * yd) >> 18) + cy        # raw row, 4 fractional bits

Bilinear gather
~~~~~~~~~~~~~~~

::

   u0 = u >> 4 ; fu = u & 15 ; v0 = w >> 4 ; fv = w & 15
   inside when 0 <= u0 <= W - 2 and 0 <= v0 <= H - 2
   in reach when j - a_v(j) <= v0 and v0 + 1 <= j + b_v(j) + 1   (j = y)
   value = ((16-fu)*(16-fv)*P[v0][u0] + fu*(16-fv)*P[v0][u0+1]
            + (16-fu)*fv*P[v0+1][u0] + fu*fv*P[v0+1][u0+1] + 128) >> 8

The rectified pixel is valid when every "valid only when" above holds, it is
inside and in reach, and its rectified row is usable. An invalid pixel has
value 0. A pixel that is inside the raw image but outside the promised reach
also sets the view's sticky calibration error bit. Virtual rows ``j >= H``
consist of invalid pixels.

Raw buffer and reach
~~~~~~~~~~~~~~~~~~~~

Each view's raw buffer holds 50 rows of 640 8-bit pixels in four banks,
selected by row parity and column parity, so the four neighbours of a
bilinear gather are read in one clock. Raw row ``r`` lives in row slot
``(r >> 1) mod 25`` of bank ``(r & 1, u & 1)``, at address
``slot * 320 + (u >> 1)`` (8,000 bytes per bank in four EBRs).

Calibration gives every view a reach table with an upward reach ``a_v(j)``
and a downward reach ``b_v(j)`` for every rectified row, 6 bits each. Row
``j`` reads only raw rows ``j - a_v(j)`` to ``j + b_v(j) + 1``. The table is
computed offline from the full distortion model, conservatively over the
whole row. The calibration tool widens the table to its monotone envelope,
so that ``j - a_v(j)`` and ``j + b_v(j)`` never decrease with ``j``, before it
checks the limits.

Pair cost
---------

For partner ``k`` (narrow or wide), ``o_k`` is a signed 16-bit offset with 8
fractional bits and ``s_k`` an unsigned 9-bit step magnitude with 8
fractional bits, ``1 <= s_k <= 256``. The sign of the step is fixed by the
rig, ``sigma = +1`` for the narrow and ``-1`` for the wide partner. The
partner position of hypothesis ``h`` is, in 1/256 pixel,

``p_k(h) = o_k + sigma * s_k * h``

with nearest integer shift and signed offset

::

   m_k(h) = (p_k(h) + 128) >> 8
   t_k(h) = (p_k(h) - 256 * m_k(h) + 8) >> 4        # -8 .. 8, 1/16 pixel

Because ``s_k <= 256``, consecutive hypotheses use the same or the next
integer shift, and the shifts used by one partner run from one below the
smallest to one above the largest ``m_k(h)`` (``m_k(0) - 1 .. m_k(NH-1) + 1``
for the narrow partner, ``m_k(NH-1) - 1 .. m_k(0) + 1`` for the wide one; at
most ``NH + 2`` values, ``NH + 3`` counting the widest rounding case).

Integer SAD
~~~~~~~~~~~

``R`` is the rectified reference and ``P_k`` the rectified partner. For
reference pixel ``(x, y)`` and integer shift ``d``::

   SAD_k(x, d) = sum over i, j in -3..3 of |R(x+j, y+i) - P_k(x+d+j, y+i)|
   sad_k(x, d) = min(255, SAD_k(x, d) >> COST_SHIFT)

Reference pixels outside the image or invalid take the value 0 in the sum
(their depth is rejected anyway). ``sad_k(x, d)`` is available only when all
49 partner pixels lie inside the image and are valid.

Parabolic interpolation
~~~~~~~~~~~~~~~~~~~~~~~

With ``c_m = sad_k(x, m - 1)``, ``c_0 = sad_k(x, m)``, ``c_p = sad_k(x, m + 1)``,
``m = m_k(h)`` and ``t = t_k(h)``::

   A   = c_p - c_m
   B   = c_p + c_m - 2 * c_0
   num = 512 * c_0 + 16 * t * A + t * t * B
   C_k(x, h) = clamp((num + 256) >> 9, 0, 255)

This is the parabola through the three SADs evaluated at ``t / 16``. It is
available only when all three SADs are available and pair ``k`` is usable
for the row. Linear interpolation is not used because it leaves the narrow
pair's cost flat over about ``1 / s_k`` hypotheses near a half-pixel match.

Cost combination
----------------

The narrow cost enters the combination raised by the register
``NARROW_BIAS`` (8 bits)::

   Cb(x, h) = min(255, C_narrow(x, h) + NARROW_BIAS)
   C(x, h) = min of the available Cb(x, h) and C_wide(x, h)
   pair(x, h) = 1 when the wide cost is available and the narrow cost is
                unavailable or Cb(x, h) > C_wide(x, h), else 0
   avail(x, h) = 1 when at least one C_k(x, h) is available
   C(x, h) = 255 and pair(x, h) = 0 when none is available

A lost view's pair is never usable and so never wins.

One narrow partner pixel spans ``256 / s_narrow`` hypotheses, so the narrow
curve is nearly flat for a step or two either side of its minimum. On a
weakly textured slope it is also the lower curve, because the slope shears
each partner's window in proportion to its baseline. The bias leaves such
near ties to the wide pair, whose minimum is sharp, while a partner that is
occluded still drops out wherever its mismatch costs more than the bias.
``NARROW_BIAS = 0`` gives the plain lower of the two pair costs.

Aggregation
-----------

Four paths ``r`` run in raster order with predecessor ``q`` of pixel
``p = (x, y)``:

.. list-table::
   :header-rows: 1

   * - r
     - Direction
     - q
   * - 0
     - left to right
     - ``(x - 1, y)``
   * - 1
     - down-right
     - ``(x - 1, y - 1)``
   * - 2
     - down
     - ``(x, y - 1)``
   * - 3
     - down-left
     - ``(x + 1, y - 1)``

When ``q`` lies outside ``0 <= x < W``, ``0 <= y < H`` the path restarts with
``L_r(p, d) = C(p, d)``. Otherwise, with the stored normalized values
``Ln_r(q, d) = L_r(q, d) - min over d' of L_r(q, d')``::

   L_r(p, d) = C(p, d) + min(Ln_r(q, d),
                             Ln_r(q, d - 1) + P1,     # absent at d = 0
                             Ln_r(q, d + 1) + P1,     # absent at d = NH-1
                             P2)

``P1`` and ``P2`` are registers with ``1 <= P1 < P2 <= 256``, so ``L_r`` never
exceeds 511 and fits 9 bits. The aggregate is the sum of the four paths
before normalization,

``S(p, d) = L_0(p, d) + L_1(p, d) + L_2(p, d) + L_3(p, d)``  (11 bits)

Summing normalized values would make ``S`` zero at the winner wherever the
paths agree, which would disable the uniqueness test and the injective
comparison.

Every depth row ``0 .. H - 1`` goes through the SGM, including rows whose
pixels are all invalid, so the path state is defined everywhere.

Winner and validity
-------------------

::

   w = smallest h with S(h) = min over h of S(h)
   if 0 < w < NH - 1:
      num = S(w - 1) - S(w + 1)
      den = S(w - 1) + S(w + 1) - 2 * S(w)
      off = 0 if den == 0 else floor((16 * num + den) / (2 * den))   # -8 .. 8
   else:
      off = 0
   inverse depth = 16 * w + off          # 1/16 hypothesis step

``k = pair(x, w)`` is the pair that supplied the winner's cost. A pixel is
invalid when any of the following holds.

1. The reference window is not usable. This covers ``x < 3``,
   ``x > W - 4``, ``y < 3``, ``y > H - 4``, a reference row that is not
   usable, and any invalid rectified reference pixel in the 7x7 window.
2. ``avail(x, w) = 0``. Every pixel that fails this check also fails
   check 3, so the RTL has no logic of its own for it.
3. Short range. ``avail(x, h) = 0`` for some hypothesis ``h`` of
   ``0 .. NH - 1`` (see Full range).
4. ``w = 0`` or ``w = NH - 1``.
5. Uniqueness. With ``e = EXCL_k`` (a per-pair register that the calibration
   tool sets to ``min(255, ceil(256 / s_k))``, the number of hypotheses per
   partner pixel), ``S2`` is the minimum of ``S(h)`` over ``|h - w| > e``
   (2047 when no such ``h`` exists).
   The pixel fails when ``64 * S2 <= UNIQ_RATIO * S(w)``.
6. Injective check, below.

Full range
~~~~~~~~~~

A hypothesis that no usable pair can score carries ``C = 255`` into the
SGM. Where such hypotheses exist at a pixel, the argmin can only choose among
the others, and a near object whose true hypothesis is missing would leave
valid at a false, usually far, match. For the robot's stop logic that is the
worst outcome, so check 3 rejects every pixel whose range is not complete:

::

   full_range(x, y) = AND over h = 0 .. NH - 1 of avail(x, y, h)

``avail`` is the bit of the cost combination, so a hypothesis counts as
available when either usable pair has all three SADs of it. The rule covers
every cause of a missing hypothesis in the same way:

* the partner window of a far-shifted hypothesis leaves the image near an
  edge,
* the partner window touches a rectified partner pixel that is invalid,
  because its raw coordinate lies outside the raw image or the promised
  reach,
* the pair is not usable for the row (a lost partner, or partner rows that
  are not usable).

The cost volume forms the bit. In each of the three clocks of a pixel it
ANDs the ``avail`` lanes of that clock's group of hypotheses, and it ANDs
the three groups into ``full_range``, which leaves with the pixel's cost.
The bit travels beside the cost through the SGM on its side band, delayed by
exactly the SGM's latency, and the winner takes it into the pixel's context
with the window bit of check 1. Per-hypothesis ``avail`` does not go past
the cost volume.

A pixel rejected by check 3 is an ordinary invalid pixel. Its depth word
has the valid bit clear (the degraded bit still follows the row), it makes
no claim in the injective check, and it counts in the row header's invalid
count, in the trailer and in ``INVALID_PIXELS`` like every other invalid
pixel. No register, field or flag is added for it.

Release 2.0 decided check 3 from two column limits per usable pair, the
geometric reach below. That rule missed the second cause above: inside the
limits a hypothesis can still be unavailable, and with the other partner
lost, or unavailable at the same hypothesis, a far false match stayed
valid. Compared with release 2.0 the host therefore sees more invalid pixels
where a partner window touches an invalid rectified pixel of a pair that
would otherwise carry the hypothesis. That happens with strong distortion,
with a cropped partner image and in short frames, whose rectified rows near
the top and bottom map partly outside the raw rows of the frame. A pixel
that now fails check 3 makes no claim, so a pixel that lost its column to
it in release 2.0 can now stay valid. With the
production rig at full height every rectified pixel of the three views lies
inside its raw image, and the invalid pixels do not change. Availability is
also taken per hypothesis over both pairs, so a column at which each pair
covers part of the range and the two together cover all of it now keeps its
depth, where release 2.0 rejected it. With the offset signs that the
calibration tool enforces (below) no such column exists, so both rules agree
wherever every rectified partner pixel is valid.

Geometric reach
~~~~~~~~~~~~~~~

When every rectified partner pixel is valid, pair ``k`` is available at
every hypothesis at column ``x`` exactly when the three SADs of every
hypothesis lie inside the image, which is the case for

``x_lo_k <= x <= x_hi_k`` with ``x_lo_k = 4 - min over h of m_k(h)`` and
``x_hi_k = W - 5 - max over h of m_k(h)``

The minimum and maximum are ``m_k(0)`` and ``m_k(NH - 1)`` in the order set
by ``sigma``. The engine does not use these limits. The calibration tool
computes them to predict the band that check 3 rejects when a partner is
lost, and the testbenches use them to find the band.

With both pairs usable and calibrated offsets (``o_narrow >= 0 >= o_wide``)
the narrow pair reaches every hypothesis near the left edge and the wide pair
near the right edge, so check 3 removes at most the border columns
``x = 3`` (when ``m_narrow(0) = 0``, that is ``o_narrow < 128``) and
``x = W - 4`` (when ``m_wide(0) = 0``, that is ``o_wide >= -128``). When one
partner is lost, the band at the edge towards which the remaining partner
shifts is invalid. Inside the 3-column border it holds
``1 + |m_k(NH - 1)|`` columns, 70 at ``o_k = 0`` and ``s_k = 256``, and 75
for a wide pair at ``o_wide = -1404`` and ``s_wide = 256`` (64 and 69 at 64
hypotheses). At the other edge the border column is lost as well when
``m_k(0) = 0``. The calibration tool refuses ``o_narrow < 0`` or
``o_wide > 0`` (a negative ``rho0``), because the edge coverage with both
pairs live and the band figures above assume these signs.

Injective check
~~~~~~~~~~~~~~~

Every pixel that passes checks 1 to 5 claims one column of its winning
partner. In 1/4096 pixel the claim is
``delta = 16 * o_k + sigma * s_k * (16 * w + off)``, the claimed column is
``col = x + ((delta + 2048) >> 12)``, and its disparity in 1/16 pixel is
``dsp = delta >> 8``.

Each partner has a claim table, cleared at the start of every row. An entry
holds a group of pixels whose claims agree, with the ``dsp`` of its first
pixel (``dsp_e``) and the lowest ``S(w)`` of the group (``S_e``). The pixels
of a row are taken in increasing ``x``:

* When ``col`` has no entry, the pixel starts a group in it.
* When ``|dsp - dsp_e| <= INJ_TOL`` the pixel agrees with the group and joins
  it. Every pixel of the group stays valid, and ``S_e`` becomes the lower of
  ``S_e`` and the pixel's ``S(w)``.
* Otherwise they conflict. When the new pixel's ``S(w)`` is strictly lower
  than ``S_e``, every pixel of the group becomes invalid and the new pixel
  starts a new group in the entry. Otherwise the new pixel becomes invalid.

For one column ``dsp`` lies in ``16 * (col - x) - 8 .. 16 * (col - x) + 7``,
so it falls strictly with ``x``. The first pixel of a group therefore has
the largest ``dsp``, a pixel that agrees with it agrees with every pixel of
the group, and two valid pixels that claim one column are never more than
``INJ_TOL`` apart. The pixels of a group lie at most
``(INJ_TOL + 15) / 16`` columns apart, 16 at most.

An invalidated pixel never releases its claim to a third pixel. The tolerance
keeps neighbouring pixels on a smooth surface, whose subpixel claims round to
the same column, from rejecting each other. ``INJ_TOL`` defaults to 24
(1.5 partner pixels). Because ``|s_k| <= 1``, only pixels at most ``NH + 1`` columns
apart can meet in a table entry, so a pixel's result is final ``NH + 2``
pixels after it and the unit delays its output by ``NH + 8`` pixels. This
validity delay is 78 pixels (234 clocks), and 72 pixels (216 clocks) at
64 hypotheses.

This is the asymmetric injective check of the reference paper (Section 3.4)
with the subpixel claim and a disparity tolerance.

Depth word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - inverse depth in 1/16 hypothesis step, 0 when invalid
   * - 11
     - valid
   * - 12
     - degraded (row attribute, set on every pixel of a degraded row)
   * - 13
     - pair that supplied the winner (0 narrow, 1 wide), 0 when invalid
   * - 15:14
     - 0

Output rows
-----------

Each depth row becomes a row record of 488 32-bit words: an 8-word header,
320 words of depth (two pixels a word, lower ``x`` in bits 15:0), and 160
words of the rectified reference row (four pixels a word, lower ``x`` in bits
7:0). The header is specified in the interface specification. After the last
row of a frame the engine emits a frame trailer record with the final torn
status and the frame's counts, because the host may already have read the
header of every row when a later row is dropped.

The frame writer stores every record in the ring page of its row (or the
trailer page) in the slot of its frame. Before it stores a row, every row
page of that slot between the last stored row and the new one (from page 0
for the first stored row of the frame) gets a skip mark that no header
matches, so the reader only ever meets pages written for the frame that holds
the slot. Pages left by an earlier frame, or by an earlier
session after a board reset, are never sent.

The output row FIFO between the winner and the frame writer is where the
latency limit is measured. The winner never waits on it. When a row does not
fit whole, or the sdram side is in reset, the row is dropped whole and
counted, and the frame is marked torn in every later header and in the
trailer.

Register sets
-------------

Every register that the pixel pipeline or the frame timing uses is written to
a staging copy. Writing 1 to ``COMMIT`` marks the staged set pending; at the
next trigger the whole set, reach tables included, is copied into the active
set, the active sequence number increments and pending clears. Every row
header carries the sequence number of the set it was computed with. A frame
is always computed with one set, because the set changes only at a trigger
and the calibration tool requires every frame to finish before the next
trigger.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset, and every asynchronous FIFO and handshake between two domains is
flushed on both sides while either side is in reset.

An asynchronous FIFO closes the port of the side in reset at once and the
other port within three clocks of that port, so the other side learns of
the reset through a synchronizer. Every word not read by then is
discarded. Both ports stay closed until both sides are out of reset and
have cleared their pointers, and the first word read afterwards is the
first word written after the write port reopened. The handshake and its
timing are given in the clock and reset plan.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - sensor (one view, from its PCLK FIFO)
     - the view is lost for the rest of the frame and rejoins at a clean
       frame start
   * - core
     - the frame in progress is abandoned; registers return to defaults with
       an empty active set; the frame writer sees the row FIFO flushed and
       abandons any partial page; register requests from the host get error
       responses until the core is out of reset
   * - sdram
     - the ring is emptied, and rows that arrive meanwhile are dropped and
       counted without stalling the core pipeline. The frame writer then
       discards every record up to row 0 of a new frame, so the frame in
       progress never delivers its trailer. The pages stay in the SDRAM but
       are never sent again.
   * - usb
     - host packets in flight are lost, the register handshake is cleared on
       both sides and frames keep filling the ring. The IN stream then
       discards every record up to row 0 of a new frame, so the frame in
       progress never delivers its trailer.

Every frame that one of these resets loses, including frames stored whole
in the ring and a trailer that had left the ring but not reached the bridge,
counts once in ``DROPPED_FRAMES`` by the rule of the interface
specification (Lost frames). The rule needs no state of the sdram or usb
domain, so neither reset can clear or repeat a count.

Budgets
-------

Row rate
~~~~~~~~

640 pixels x 3 clocks = 1,920 clocks of work in a 2,160-clock slot against a
2,381-clock line.

Raw buffer
~~~~~~~~~~

While slot ``s`` runs, view ``v`` still needs raw rows from ``s - a_v(s)``.
A live view may be 3 rows ahead of nominal and the slot lasts less than a
line, so the newest row any live view can have started writing is
``N_end + 3``, where ``N_end`` is the nominal position at the end of the
slot. The 50 row slots suffice when
``(N_end + 3) - (s - a_v(s)) + 1 <= 50`` for every view and slot. On an
on-time schedule the slot starts as ``N`` reaches ``s + D(s)`` and ends
before the next line, so ``N_end = s + D(s)`` and the condition is
``a_v(s) + max_u b_u(s) <= 41``. A late schedule (after ``D`` falls) adds its
lateness to the left side. The calibration tool checks the exact condition on
the simulated schedule for every view, so views with unequal reaches are
judged against the slowest one.

Latency
~~~~~~~

The last pixel of reference raw row ``y`` arrives nominally when ``N``
becomes ``y + 1``, or three lines earlier for a reference that is three rows
early. Depth row ``y`` is produced in slot ``y + 4``, which on an on-time
schedule starts when ``N = y + 4 + D(y + 4)``, and it enters the output row
FIFO at most ``SLOT_CLOCKS`` plus the validity delay of ``3 * (NH + 8)``
clocks after the slot starts. The latency is therefore at most
``(6 + D) * 31.746 us + 28.8 us + 3 * (NH + 8) / 75 MHz``, where the last
term is 3.1 us (2.9 us at 64 hypotheses). With ``D = 39`` (``b = 34``)
this is 1.429 ms + 31.7 us = 1.460 ms at either count, under the 1.5 ms
limit, and ``b = 35`` would give 1.492 ms. The calibration tool checks the
exact figure, late schedules included, on the simulated schedule with the
validity delay of the set's ``NH``, and rejects any set above 1.5 ms. A set
at the limit of the 64-hypothesis build is therefore refused at 70, 18
clocks over.

Frame period
~~~~~~~~~~~~

Slot ``H + 3`` must finish, its last row leave the validity delay and the
frame trailer (64 clocks) follow it, before the register copy 12 clocks ahead
of the next trigger, so that the active set never changes under a frame.
At full height with ``D(H - 1) = 39`` slot ``H - 1`` starts at ``N = 518``,
and the four slots after it end by about ``N = 522``, inside the 525-line
frame. The validity delay adds 234 clocks (216 at 64 hypotheses), a tenth
of a line either way. The calibration tool checks this too, with the
delay of the set's ``NH``.

SDRAM ring
~~~~~~~~~~

A row record is 488 words (1,952 bytes) and takes one 2 KB page (512 words,
one SDRAM row of the 32-bit 64 MB part). A frame takes 481 pages, 480 rows
and the trailer. The 32,768 pages hold 68 frames (32,708 pages), 1.13 s at
60 frames/s, while the host stalls.

Writes are 1,952 bytes x 480 rows x 60 frames/s = 56.2 MB/s. The host's drain
of 200 MB/s is an assumed figure. The engine loses one clock per ready
stretch of the bridge (interface specification, section IN rate), so with
the assumed 16-clock stretches it reads at up to 187.5 MB/s after a stall,
131.3 MB/s net of the rows still arriving, and the SDRAM carries at most
244 MB/s against 350 MB/s available (500 MB/s peak at an assumed 70%
efficiency after refresh, activation and turnaround).

Host link
~~~~~~~~~

The bridge moves 32 bits per 100 MHz clock, 400 MB/s peak. The steady load is
56.2 MB/s of rows plus register traffic, so even the assumed 200 MB/s host
drain leaves 3.5 times the steady load.

Hypothesis count
----------------

The package parameter ``NUM_HYPOTHESES`` sets ``NH``, and every width
below follows from it. This image is built at 70, the near-field image of
release 2.0, and 64 is kept as a build option that lint and the unit and
top-level testbenches still build. Against the 64-hypothesis image of
release 1 the range grows by six steps at the near end: hypothesis ``h``
stays ``rho0 + h * drho`` with the same step and runs to 69. A register set
calibrated for 64 hypotheses therefore keeps its ``o_k``, ``s_k`` and
``EXCL_k`` at 70, and ``p_k(h)`` simply continues to ``h = 69``, as long as
the calibration tool's checks below pass at 70. The pixel
period, the row slot, the raw buffer, the rectifiers, the view states, the
depth word format and the SDRAM and host traffic do not change.

The calibration tool checks at the set's ``NH`` that the shifts
``m_k(h) - 1 .. m_k(h) + 1`` of every hypothesis lie within the ``NH + 3``
shifts of the pair unit, and that the hypotheses of one clock phase need no
more than its ``L`` shifts. With ``1 <= s_k <= 256`` both always hold, so
these checks back up the step rule rather than add to it.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - 64
     - 70
   * - Hypotheses per clock in a pair unit
     - ``(NH + 2 - g) / 3`` in clock phase ``g``
     - 22, 21, 21
     - 24, 23, 23
   * - Interpolation lanes ``HL`` of a pair unit (one MULT18X18D each)
     - ``ceil(NH / 3)``
     - 22
     - 24
   * - SAD lanes ``L`` of a clock phase
     - ``HL + 2``
     - 24
     - 26
   * - Integer shifts of one partner, used and held
     - at most ``NH + 2`` used, ``NH + 3`` held
     - 66, 67
     - 72, 73
   * - Window offset of a clock phase
     - ``ceil(log2(NH - HL + 1))`` bits
     - 6
     - 6
   * - Control word of a clock phase
     - ``5 * HL`` code bits plus ``HL - 2^b`` expansion bits for each
       ``b < ceil(log2 HL)``
     - 189
     - 209
   * - Column history word of a pair unit
     - ``11 * L`` bits
     - 264
     - 286
   * - Hypothesis index
     - ``ceil(log2 NH)`` bits
     - 6
     - 7
   * - ``C``, ``L_r`` and ``S`` of one pixel
     - ``8 * NH``, ``9 * NH`` and ``11 * NH`` bits
     - 512, 576, 704
     - 560, 630, 770
   * - SGM lanes and previous-row block RAMs (2048x9)
     - ``NH``
     - 64
     - 70
   * - Horizontal minimum, inputs and candidates of its last step
     - ``NH + ceil(NH / 64)``, ``ceil((ceil(NH / 4) + ceil(NH / 64)) / 4)``
     - 65, 5
     - 72, 5
   * - Penalty copies and the delay of a penalty change
     - ``ceil(NH / 8)``, 2 clocks per copy
     - 8, 16 clocks
     - 9, 18 clocks
   * - Winner lanes per clock and argmin register levels
     - ``(NH + 2) / 3``
     - 22, 4
     - 24, 4
   * - Winner at an end of the range (check 4)
     - ``w = 0`` or ``w = NH - 1``
     - 0, 63
     - 0, 69
   * - Measurable range
     - ``0.5`` to ``NH - 1.5`` steps
     - 0.5 to 62.5
     - 0.5 to 68.5
   * - Largest valid inverse depth (11-bit field)
     - ``16 * (NH - 2) + 8``
     - 1,000
     - 1,096
   * - ``EXCL_k`` that excludes every other hypothesis (8-bit field)
     - ``NH - 1`` or more
     - 63
     - 69
   * - Check 3 band with one partner lost (geometric reach)
     - ``1 + |m_k(NH - 1)|`` columns, at ``o_k = 0``, ``s_k = 256`` and at
       ``o_wide = -1404``, ``s_wide = 256``
     - 64, 69
     - 70, 75
   * - Claim reach and finality of the injective check
     - ``NH + 1`` and ``NH + 2`` pixels
     - 65, 66
     - 71, 72
   * - Validity delay
     - ``NH + 8`` pixels, ``3 * (NH + 8)`` clocks
     - 72, 216
     - 78, 234
   * - Reference column read after ``depth_start``, and its write lead
     - Reference rows
     - ``80 + 3x``, 35 clocks
     - ``86 + 3x``, 41 clocks
   * - Reads of a depth row end by
     - Reference rows
     - clock 2,028
     - clock 2,034
   * - Latency bound at ``D = 39``
     - Latency
     - 1.460 ms
     - 1.460 ms
   * - ``VERSION`` register, bits 7:0 the hypothesis count
     - ``0x0100 + NH``
     - 0x0140
     - 0x0146

The production rig of the model (``s_narrow = 64``, ``s_wide = 256``)
calibrates to the same registers at either count. On the simulated schedule
its worst latency is 88,092 clocks at 64 hypotheses and 88,110 at 70 (1.175
ms), and its last row leaves at clock 1,165,539 and 1,165,557, against the
register copy at clock 1,249,988.
