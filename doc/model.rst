Python model
============

The model is a numpy package, ``alphard``, under ``model/``. It follows the
arithmetic of the engine specification stage by stage, on whole frames, and
every RTL unit is compared with the array that the matching stage returns.
Integers stay in ``int64`` until a stage hands its result on, so every shift
is a floor shift as the specification requires. The same package calibrates a
rig, renders test scenes through it and measures accuracy against ground
truth.

Stages
------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Result
   * - ``regs``
     - ``Registers``, ``staged_writes()``, ``write(address, value)``
     - every staged register, reach tables included, in address order
   * - ``rectify``
     - ``rectify_view(raw, U_v, regs, v)``, ``rectify_pixel(regs, v, x, y)``
     - rectified value and valid bit per pixel, reach error per row, every
       intermediate of one pixel
   * - ``cost``
     - ``cost_volume(values, valid, depth_rows, regs)``, ``sad_volume``,
       ``hypothesis_table``, ``interpolate``
     - ``C``, ``pair``, ``avail`` as (H, W, NH) and ``refwin``
   * - ``sgm``
     - ``aggregate(C, P1, P2)``, ``paths``
     - ``S`` (H, W, NH), or the four ``L_r``
   * - ``winner``
     - ``select(S, pair, avail, refwin, depth_rows, regs)``
     - depth word per pixel
   * - ``frame``
     - ``usable_rows``, ``rect_rows``, ``depth_rows``, ``run_frame``,
       ``records``, ``Session``
     - ``U_v`` from sensor events, usability, row records and trailer,
       register commits across triggers
   * - ``ring``
     - ``FrameRing``, ``dropped_frames(delivered, epoch)``
     - records that the frame ring sends, with skip marks for rows that never
       arrived, and the lost-frame count from the trailers the bridge took
   * - ``calib``
     - ``calibrate(rig)``, ``check(regs)``, ``schedule(regs)``,
       ``reach_limits(regs, pair)``, ``lost_partner_bands(regs)``
     - register set from a rig, refusal of a set that breaks a rule, the
       geometric reach of a pair and the band that check 3 rejects with a
       partner lost
   * - ``render``
     - ``render(rig, scene, H)``
     - three 10-bit raw frames, ground truth and occlusion mask
   * - ``vectors``, ``accuracy``
     - command lines
     - vector sets and accuracy figures

The whole pipeline runs a 640x480 frame at 70 hypotheses in about 20 s on one
machine, most of it in the SAD box filters and the SGM row loops. The
injective check runs per row in plain Python.

Commands
--------

All commands run from the repository root with ``PYTHONPATH=model``.

.. list-table::
   :header-rows: 1

   * - Command
     - Purpose
   * - ``python3 -m alphard.vectors --case tests/cases/NAME.json --out DIR [--hypotheses NH]``
     - one vector set (formats in the verification plan); ``--hypotheses``
       replaces the case's count, for benches built at the 64-hypothesis
       option
   * - ``python3 -m alphard.calib RIG.json --out regs.json [--height H --crop-top R] [--hypotheses NH]``
     - register set from a rig; exit status 1 and a message on refusal.
       The summary line gives the columns that check 3 rejects with the
       narrow or the wide view lost
   * - ``python3 -m alphard.accuracy [CASES] --out build/model/accuracy [--set NAME=VALUE] [--hypotheses 64]``
     - full-size accuracy runs at 70 hypotheses, the docking scenes included
       (``make accuracy``); exit status 1 when any scene misses a bar.
       ``--set`` overrides a register after calibration for a trial run.
       ``--hypotheses 64`` runs every scene at 64 hypotheses and leaves the
       docking scenes out (``make accuracy-64``)
   * - ``python3 -m alphard.curves CASE [--surface N] [--save FILE.npz]``
     - pair, combined and aggregated cost curves of the failing pixels of one
       case, with statistics of both pairs around the truth
   * - ``python3 -m pytest -q model/tests``
     - unit tests (about 10 s)

A case with a ``frames`` list writes one vector set per frame under
``DIR/frameN/``, the first frame's register image in ``regs.hex``, every host
write in ``writes.hex`` (``NN AAAA VVVVVVVV``, written before trigger ``NN``,
``COMMIT`` included) and the records of all frames in ``records.hex``. Every
vector directory also gets ``summary.json`` with ``U_v`` and the frame counts.

Cases
-----

A case is a JSON file in ``tests/cases/``. The rig files in the same folder
(``rig_*.json``) are not cases.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``rig``
     - rig file name without ``.json``
   * - ``height``
     - frame height ``H``
   * - ``crop_top``
     - first sensor row of the frame window, default ``(480 - H) / 2``
   * - ``scene``
     - scene name and its parameters, ``contrast`` scales the texture (1.0),
       ``panels`` adds near panels (Scenes and ground truth)
   * - ``seed``, ``noise``, ``supersample``
     - sensor noise seed, noise in 10-bit counts (2.0), samples per raw pixel
       side (2)
   * - ``hypotheses``
     - hypothesis count ``NH`` (70, the package default of the RTL). A
       top-level case that names 64 runs on the 64-hypothesis build option.
       An accuracy scene names the count it needs, and the default set of a
       run at fewer leaves it out
   * - ``registers``
     - overrides of register fields after calibration
   * - ``events``
     - per view (``reference``, ``narrow``, ``wide``): ``start_offset`` in
       rows, ``line_clocks``, ``drop_row``, ``torn_row``, ``never_starts``
   * - ``dropped_rows``
     - depth rows that the output FIFO drops
   * - ``proof``
     - ``false`` for a field scene, which is judged against the bars but kept
       out of the overall figure of the proof scenes (default ``true``)
   * - ``frames``
     - list of frames, each with ``writes``, ``events`` and ``dropped_rows``
   * - ``range_band``
     - top-level cases only: ``rows``, the number of depth rows with pixels
       outside the geometric reach of the usable pairs that the testbench
       check must find
   * - ``full_range``
     - top-level cases only: ``rows``, the number of depth rows with pixels
       that miss some hypothesis inside the range limits, which the
       testbench check must find. Every valid pixel must have every
       hypothesis available
   * - ``near_surface``
     - top-level cases only: ``h`` and ``pixels``. No valid, non-occluded
       pixel whose truth is at ``h`` steps or nearer may read more than a
       step farther, and at least ``pixels`` such pixels must be checked
   * - ``bench``
     - testbench settings. A top-level action starts ``at`` clocks after its
       frame's trigger, or ``into_row`` clocks into the slot of
       ``depth_row``. A re-arm action (``"rearm": true``) clears ``CONTROL``
       bit 0, sends the next frame's writes and sets the bit again, and the
       check requires both writes inside that slot

.. list-table::
   :header-rows: 1

   * - Case
     - H
     - Content
   * - ``smoke_h16``
     - 16
     - fronto-parallel wall at 20.3 steps, mild lens, all views live
   * - ``drop_h24``
     - 24
     - wall at 33.6 steps, wide partner drops inside raw row 12
   * - ``commit_h16``
     - 16
     - four frames: staged writes without a commit, then a commit, then a
       narrow line torn at row 9
   * - ``lens_h32``
     - 32
     - production rig at the top of the sensor, where the reach is largest
   * - ``skew_h24``
     - 24
     - reference 1.6 rows early, narrow 1.7 rows late, wide 4.2 rows late
       (lost)
   * - ``lost_reference_h16``
     - 16
     - reference never starts, every row invalid
   * - ``range_narrow_lost_h24``
     - 24
     - wall at 8.2 steps, a panel at 56.3 steps over columns 0 to 65 in the
       wide pair's edge band, narrow view never starts
   * - ``range_wide_lost_h24``
     - 24
     - wall at 8.2 steps, a panel at 56.3 steps over columns 600 to 639 in
       the narrow pair's edge band, wide view never starts
   * - ``accuracy_*``
     - 480
     - accuracy scenes below, production rig

Rig and calibration
-------------------

A rig file gives the rectified camera (``f``, ``cx``, ``cy``), the inverse
depth range ``rho_min`` to ``rho_max`` in 1/m, and per view its position in
metres, its rotation (roll, pitch, yaw in degrees, applied as
``Rz Rx Ry``), ``fx``, ``fy``, ``cx``, ``cy`` in pixels and the lens terms
``k1``, ``k2``, ``k3``, ``p1``, ``p2``. Pixel centres are at integer
coordinates. Views are listed as reference, narrow, wide.

The calibration tool forms ``M = R_v K_rect^-1`` and rounds every field to
its register format. The rig's range spans the 64 hypotheses of the first
image, so ``drho = (rho_max - rho_min) / 63``. At 70 hypotheses the step is
the same and the range runs six steps past ``rho_max``. With the baseline
``B_k`` of pair ``k``,

* ``o_k = round(256 * sigma_k * f * B_k * rho_min)``,
* ``s_k = round(256 * f * B_k * drho)``,
* ``EXCL_k = min(255, ceil(256 / s_k))``.

The clamp keeps ``EXCL_k`` inside its 8-bit register at ``s_k = 1``, where
256 would be stored as 0. Any value of at least ``NH - 1`` excludes every
other hypothesis, so 255 behaves as 256 would.

The reach tables come from the fixed-point rectifier itself. For every row we
evaluate all 640 pixels, keep those that pass the range checks and lie inside
the raw frame, and set ``a(j) = max(0, j - min v0)`` and
``b(j) = max(0, max v0 - j)``, so the bilinear row ``v0 + 1`` is covered by
``j + b(j) + 1``. A pincushion lens brings the corner pixels of a row into
the raw image, so ``j - a(j)`` can step back near the top of the frame. We
therefore widen each table to its monotone envelope over rows ``0 .. H - 1``.
The top edge ``j - a(j)`` becomes its running minimum taken from row
``H - 1`` upwards, the bottom edge ``j + b(j)`` its running maximum taken from
row 0 downwards, and ``a`` and ``b`` are recomputed from the two edges. A
table that is already monotone is left as it is. Rows at and beyond ``H``
repeat the last row's reach. The tool then refuses the set when any of these
holds:

* ``s_k`` outside 1 to 256, or ``o_k`` outside 16 bits;
* a partial sum of ``X``, ``Y`` or ``Z`` outside 32 bits at a frame corner;
* a reach above 63, or ``j - a(j)`` or ``j + b(j)`` decreasing;
* a hypothesis whose shifts ``m_k(h) - 1 .. m_k(h) + 1`` leave the
  ``NH + 3`` shifts of its pair unit or the ``ceil(NH / 3) + 2`` shifts of
  its clock phase;
* more than 50 raw rows in use at the end of any slot, or latency above
  112,500 core clocks;
* the frame trailer not leaving before the register copy, that is
  ``exit + 64 + 12 >= FRAME_PERIOD``.

The schedule follows the frame timing of the engine specification. Slot
``s < H`` starts at ``max(ROW0_DELAY + (s + D(s) - 1) * LINE_PERIOD,
start(s - 1) + 2160)``, which is the first clock meeting both conditions.
The raw rows in use are ``(N_end + 3) - (s - a_v(s)) + 1`` with ``N_end``
taken at ``start(s) + 2160``. The latency of depth row ``y`` runs from
``ROW0_DELAY + (y - 3) * LINE_PERIOD`` (a reference three rows early) to
``start(y + 4) + 2160 + 3 * (NH + 8)``, the validity delay being 234 clocks
(216 at 64 hypotheses). The last row exits at
``exit = start(H + 3) + 2160 + 3 * (NH + 8)``. We allow 64 clocks after it for the
frame trailer, and the register copy for the next frame takes place 12
clocks before the trigger, at ``FRAME_PERIOD - 12``.

.. list-table::
   :header-rows: 1

   * - ``alphard.calib tests/cases/rig_production.json``
     - Value
   * - largest ``D``
     - 30
   * - largest ``a + b``
     - 25
   * - raw rows in use
     - 34 of 50
   * - latency
     - 88,092 clocks (1.175 ms)
   * - last row leaves
     - clock 1,165,539
   * - trailer leaves
     - clock 1,165,603, register copy at 1,249,988

The same rig with ``k1 = +0.05`` on every view (the pincushion test in
``model/tests/test_calib.py``) is widened at rows 1 and 2 of
the reference and rows 1 to 3 of the narrow view, by up to 3 rows of upward
reach. It then needs 29 of 50 raw rows, a largest ``a + b`` of 17 and a
latency of 0.889 ms, and its trailer leaves at clock 1,199,942.

Register defaults
-----------------

``Registers()`` holds the interface specification's reset values for the
frame timing and the following defaults for the rest. The pair fields are
those the production rig calibrates to.

.. list-table::
   :header-rows: 1

   * - Register
     - Default
   * - ``P1``, ``P2``
     - 10, 60
   * - ``COST_SHIFT``
     - 2
   * - ``UNIQ_RATIO``
     - 68 (1.0625)
   * - ``INJ_TOL``
     - 24
   * - ``EXCL_NARROW``, ``EXCL_WIDE``
     - 4, 1
   * - ``NARROW_BIAS``
     - 12
   * - ``OFFSET_NARROW``, ``STEP_NARROW``
     - 351, 64
   * - ``OFFSET_WIDE``, ``STEP_WIDE``
     - -1404, 256
   * - ``M`` of every view
     - inverse of a camera with ``f = 457`` and the centre at (319.5, 239.5)
   * - lens terms, ``FX``, ``FY``, ``CX``, ``CY``
     - 0, 29248, 29248, 5112, 3832
   * - reach tables
     - ``a = b = 2``

Sensor events
-------------

``usable_rows`` walks the row completions of one view, the steps of the
nominal row position and the slot starts in time order, and returns ``C_v``
at the first rule that declares the view lost. Row ``r`` of a view completes
at ``ROW0_DELAY + start_offset * LINE_PERIOD + r * line_clocks`` with
``line_clocks`` 2,380.95 by default. A drop or torn line at row ``r`` ends the
rows at ``r``, so ``U_v = r`` whichever rule fires first. Equal times are
taken in the order row completion, nominal step, slot start, and the cases
keep their events clear of such ties.

Interpretations
---------------

The engine specification leaves a few choices open. The model takes these.

* A pixel sets its view's reach error only when every range check has passed,
  it lies inside the raw frame and it is outside the reach. Row usability
  does not mask the error.
* The trailer counts invalid and degraded pixels over all ``H`` rows, dropped
  rows included. A degraded pixel is one whose depth word has bit 12 set.
* Frames are numbered from 1 after reset. The active set has sequence 0 until
  the first commit.

Scenes and ground truth
-----------------------

The renderer casts rays from every raw pixel of every view (2x2 samples per
pixel) through the floating-point lens and rotation of the rig into a scene
of textured rectangles, adds Gaussian noise of 2 counts and a gain of 1.00,
0.99 and 1.01 per view, and rounds to 10 bits. Each rectangle carries its own
two-octave value-noise texture, indexed by the point's projection into the
rectified reference, so the reference sees every surface at the same texture
scale whatever its slant.

Ground truth is taken per rectified reference pixel from the ray through that
pixel: ``h = (1/Z - rho_0) / drho`` with ``rho_0 = -o_w / (256 f B_w)`` and
``drho = s_w / (256 f B_w)``, the hypotheses as the wide pair places them. A
reference pixel is occluded when no partner sees its surface point. A partner
sees the point when the segment from the partner's centre to the point meets
no other surface, the point projects inside that partner's raw frame
(``0 <= u <= W - 2``, ``0 <= w <= H - 2``) and its rectified partner column
lies in ``3 .. W - 4``. A point hidden from one partner only is not occluded,
because the other pair can match it. Pixels whose ray meets no surface count
as occluded.

.. list-table::
   :header-rows: 1

   * - Scene
     - Content
     - Purpose
   * - ``floor_boxes``
     - floor 0.6 m below the rig, back wall at 4 steps, five boxes at 8 to 50
       steps
     - slanted surface and depth edges
   * - ``poles``
     - wall at 12 steps, a pole at 56 steps left of the rig (narrow side), a
       pole at 50 steps right of it (wide side), a panel at 30 steps
     - background hidden from one partner only
   * - ``narrow_only``
     - wall at 48.52 steps, narrow disparity 13.5 pixels
     - narrow pair alone at a half-pixel phase, in the strip where the wide
       partner is outside its image
   * - ``wide_lost``
     - wall at 28.52 steps (narrow disparity 8.5 pixels), wide view never
       starts, a panel at 60.52 steps over columns 596 to 639
     - the same on a whole degraded frame, and a near surface where the
       narrow pair cannot reach every hypothesis
   * - ``narrow_lost``
     - wall at 20.3 steps, narrow view never starts, a panel at 56.3 steps
       over columns 0 to 79
     - the wide pair alone, with a near surface in its edge band at the left
   * - ``between_steps``
     - wall at 20.5 steps
     - winners alternate between two hypotheses
   * - ``collisions``
     - left half a wall at a wide disparity of 30.5 pixels, right half an
       oblique wall from 45 to 8 steps
     - rounding collisions of the injective claims
   * - ``weak_floor`` (field)
     - ``floor_boxes`` at a texture contrast of 0.12
     - weakly textured warehouse floor
   * - ``dock`` (70 hypotheses)
     - wall at 6 steps and floor, an upright dock face over columns 250 to
       470 and rows 100 to 380 running from 64 steps at its left edge to 68
       at its right, posts at 30 and 36 steps over columns 50 to 79 and 560
       to 589
     - near field beyond the 64-hypothesis range, with a near object left
       and right of the rig
   * - ``dock_narrow_lost`` (70 hypotheses)
     - ``dock`` with the face over columns 0 to 220, narrow view never
       starts
     - the wide pair alone, with the face in its 75-column edge band

A scene may add ``panels``, each a fronto-parallel rectangle at a given
step over whole reference columns, in front of the named scene.

The hypotheses reach from 10 m (step 0) to 0.80 m (step 63), and to 0.74 m
(step 69) at 70 hypotheses. The poles stand as close to the rig as the
64-hypothesis range allows, and the dock face lies inside the measurable
range at 70, which ends at 68.5 steps. Accuracy is the fraction of
valid, non-occluded pixels within one step of ground truth
(``|depth / 16 - h| <= 1``), and the invalid fraction is taken over all
pixels of the frame, borders included. Scenes with a partner lost are
judged alone against both bars and kept out of the overall figure of the
proof scenes. Each has a further row for its edge band, the pixels off the
border outside the geometric reach of every usable pair. A scene with more
than 1,000 pixels beyond 62.5 steps, where the 64-hypothesis range ends, gets
a row for them as well.
