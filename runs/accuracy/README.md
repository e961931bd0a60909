# Accuracy at full size

We ran the six proof scenes through the model at 640x480 with 64 hypotheses,
the production rig (f = 457 px, k1 = -0.10, about 1 degree of roll per view)
and the register defaults of the model documentation (P1 10, P2 60,
COST_SHIFT 2, UNIQ_RATIO 68, INJ_TOL 24). Both bars were met on the first run,
so no register, calibration or algorithm change followed.
The narrow bias added later for the weakly textured floor (below) moved
these figures by at most 0.3 points, and its table gives both.

- Command: `PYTHONPATH=model python3 -m alphard.accuracy --out build/model/accuracy`
- Source: a working tree whose model matched commit 2c23f25, the "before" column of the bias table below; the release figures are at the end
- Time: 2 min 30 s for the six frames, about 20 s of it per frame

The scene with the wide view lost was called `narrow_lost` when these runs
were made and is `wide_lost` below. Its figures here come from the wall
alone, before a near panel was placed in the narrow pair's edge band, and
the name `narrow_lost` now belongs to a scene with the narrow view lost.

Bars: at least 95% of valid, non-occluded pixels within one hypothesis step of
ground truth, and under 8% of all pixels invalid.

| Scene | Usable rows (ref, narrow, wide) | Invalid | Within one step | Scored pixels |
|---|---|---|---|---|
| floor_boxes | 480, 480, 480 | 2.31% | 98.59% | 300,046 |
| poles | 480, 480, 480 | 2.45% | 98.84% | 299,661 |
| narrow_only | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| narrow_only, narrow-only strip | | 0.00% | 100.00% | 25,596 |
| wide_lost | 480, 480, 0 | 3.41% | 99.84% | 296,715 |
| between_steps | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| collisions | 480, 480, 480 | 2.24% | 99.86% | 300,329 |
| overall | | 2.46% | 99.52% | 1,797,783 |

The frame border (3 pixels each side) alone makes 2.18% of a frame invalid,
so the validity checks rejected very little beyond it. In `wide_lost` the
right-hand columns whose narrow partner leaves the image add the other 1.2%.
The narrow-only strip is the part of the `narrow_only` wall, off the border,
whose wide partner lies outside the image. There the narrow pair works alone
at a half-pixel phase (13.5 pixels) and every pixel is valid and within one
step. The wrong pixels of `floor_boxes` and `poles` lie along depth edges,
where the 7x7 window straddles two surfaces. No reach error was raised in any
scene.

## Extra runs (not bars)

The scenes above are strongly textured. Two further runs on copies of the
cases under `build/model/stress/` show where the margin is.

| Run | Change | Invalid | Within one step |
|---|---|---|---|
| noise8_floor_boxes | noise 8 counts instead of 2 | 2.31% | 98.42% |
| noise8_poles | noise 8 counts | 2.45% | 98.64% |
| noise8_wide_lost | noise 8 counts | 3.41% | 99.84% |
| contrast12_floor_boxes | texture contrast 0.12 | 2.46% | 82.44% |
| contrast12_poles | texture contrast 0.12 | 2.65% | 84.16% |

At a texture contrast of 0.12 (about 10 grey levels of 8-bit amplitude) the
slanted floor fails. The wrong pixels are near misses (median error 1.6
steps) and 98% of them take their cost from the narrow pair, whose cost is
lower on the slanted floor but spread over four hypotheses per partner pixel.
The uniqueness test does not catch them, because the cost curve has one
minimum that is merely displaced. Raising UNIQ_RATIO from 68 to 96 removed 4%
of them while rejecting 3% of the good pixels, so it is not a fix. The floor
at this contrast is now a field scene of `make accuracy` (below).

## Weakly textured floor

`accuracy_weak_floor` is `floor_boxes` at a texture contrast of 0.12, which
leaves the rectified floor with a standard deviation of 2.6 grey levels
(20.8 at full contrast) against 0.5 grey levels of sensor noise. It is a field scene: `make accuracy` judges it
against both bars and keeps it out of the overall figure of the proof scenes.

- Command: `make accuracy` at commit 2c23f25 (exit status 2, a bar is missed)

| Scene | Invalid | Within one step | Scored pixels |
|---|---|---|---|
| weak_floor | 2.46% | 82.44% | 299,573 |
| weak_floor, narrow-only region | 0.00% | 49.59% | 8,331 |
| weak_floor, floor pixels with both pair costs available | | 42.79% | 64,320 |

The proof scenes gave the figures of the first table unchanged.

### Cause

We dumped the curves of both pairs, the combination and the aggregate for the
failing floor pixels with
`python3 -m alphard.curves tests/cases/accuracy_weak_floor.json --surface 1`.
Averaged over the floor pixels that both partners see, the two pairs compare
as follows (cost units are `SAD >> COST_SHIFT` after the parabola).

| Failing floor pixels (36,796) | Narrow | Wide |
|---|---|---|
| cost at the true hypothesis | 14.3 | 19.5 |
| rise at 1, 2 and 4 steps from it | 0.4, 1.4, 5.1 | 4.0, 11.3, 17.5 |
| own minimum within one step of truth | 35.3% | 89.5% |
| supplies the winner | 98.8% | 1.2% |

One narrow partner pixel spans four hypotheses (`s_k` = 64), so the narrow
curve is nearly flat over two steps either side of its minimum, while the
wide curve rises by 4 cost units a step. The wide cost at the truth is still
the higher one in 73% of the failing pixels, by about 5 units, because its
window is sheared by the floor's slope. The floor rises by 0.2 step per row,
which is 0.2 wide pixel but only 0.05 narrow pixel. On a fronto-parallel wall
at the same contrast and at a whole hypothesis (20.0 steps) the two pairs
cost 14.5 and 14.9 at the truth (a scratch run of the model, not kept). The combination keeps the lower cost, so on
the floor the flat narrow curve wins.

With P1 = 10 the narrow curve's rise of 1.4 over two steps is far below one
penalty, so the winner is set by the aggregation rather than by the data.
Three of the four paths come down from the rows above, where the floor is
farther, and 97% of the failing pixels lie below the truth (median error
-1.50 steps). A typical failing pixel (truth 32.02, depth 30.25):

    h      27   28   29   30   31   32   33   34   35
    Cn     25   22   15   13   11   11   13   14   16
    Cw     24   26   28   29   23   16   20   32   39
    C      24   22   15   13   11   11   13   14   16
    S     241  169   98   72   80  100  148  202  268

The uniqueness test does not see these pixels. Their curve has a single
minimum, and the median of `64 * S2 / S(w)` is 211 for failing and for good
pixels alike, against UNIQ_RATIO 68.

### Register-only trials

Every run below is `make accuracy` on the weak floor alone with one register
overridden (`--set`), at commit 2c23f25. No register value within the
specification reaches the bar.

| Override | Invalid | Within one step | Narrow-only region |
|---|---|---|---|
| none | 2.46% | 82.44% | 49.59% |
| P1 = 5 | 2.43% | 89.16% | 66.49% |
| P1 = 3 | 2.45% | 90.51% | 73.50% |
| COST_SHIFT = 0 | 2.48% | 90.78% | 77.03% |
| UNIQ_RATIO = 96 | 5.33% | 82.56% | 49.57% |

A smaller P1 or a finer cost scale lets the data move the winner further, but
the narrow curve stays the flatter one and keeps winning the combination.

### Fix: narrow bias in the cost combination

The engine specification (Cost combination) now raises every narrow cost by
the register `NARROW_BIAS` before the lower of the two costs is kept,
saturating at 255. The model default, which the calibration tool keeps, is
12, about one grey level per window pixel. Near ties then go to the wide pair, whose minimum
is sharp, while a pair that is occluded still drops out because its mismatch
costs more. The register resets to 0 like the other matching registers, and
0 gives the former combination.

We tried per-pair changes of the cost before the minimum on a patched copy of
the model (not kept), which gave every figure of the gain rows and the proof
scenes of the bias rows. The weak-floor figures of the bias rows come from
the committed tool (`--set narrow_bias=N` at commit 1197c45) and agree with
the patched copy.

| Change before the minimum | Weak floor invalid | Weak floor within one step | Lowest proof scene |
|---|---|---|---|
| none | 2.46% | 82.44% | floor_boxes 98.59% |
| narrow cost times 1.5 | 2.49% | 96.27% | floor_boxes 99.05% |
| narrow cost times 2 (COST_SHIFT 1 for the narrow pair) | 2.92% | 97.11% | wide_lost 96.31% |
| COST_SHIFT 0 narrow, 1 wide | 3.37% | 97.39% | wide_lost 42.54% |
| NARROW_BIAS 8 | 2.46% | 96.30% | floor_boxes 98.69% |
| NARROW_BIAS 12 | 2.64% | 96.56% | floor_boxes 98.76% |
| NARROW_BIAS 16 | 3.12% | 96.70% | floor_boxes 98.84% |

A gain steepens the narrow curve against P1 and P2 and so changes the narrow
pair where it works alone, which is why `wide_lost` drops. A bias is the
same constant at every hypothesis of such a pixel, which the aggregation and
the winner ignore apart from the uniqueness ratio and the injective
comparison of `S(w)`. A gain of 1.5 needs the same adder per narrow lane as
the bias and a gain of 2 only a saturating shift, but neither is a register.
We took 12 from the middle of the range that passes.

- Command: `make accuracy` at commit 1197c45 (exit status 0, bars met)
- Time: 3 min 34 s for the seven frames, beside a unit bench

| Scene | Invalid before (2c23f25) | Within before | Invalid after (1197c45) | Within after |
|---|---|---|---|---|
| floor_boxes | 2.31% | 98.59% | 2.33% | 98.76% |
| poles | 2.45% | 98.84% | 2.48% | 99.13% |
| narrow_only | 2.18% | 100.00% | 2.18% | 100.00% |
| narrow_only, narrow-only strip | 0.00% | 100.00% | 0.00% | 100.00% |
| wide_lost | 3.41% | 99.84% | 3.41% | 99.84% |
| between_steps | 2.18% | 100.00% | 2.18% | 100.00% |
| collisions | 2.24% | 99.86% | 2.24% | 99.87% |
| overall, proof scenes | 2.46% | 99.52% | 2.47% | 99.60% |
| weak_floor (field) | 2.46% | 82.44% | 2.64% | 96.56% |
| weak_floor, narrow-only strip | 0.00% | 49.59% | 0.28% | 49.83% |

In the cost volume the bias is a 9-bit add and a saturation per narrow lane
in the combination clock, ahead of the existing compare. Out of context
(`scripts/ooc.sh cost_volume 100 1` with the cost files, commit 1197c45,
seed 1) the unit counts 33,426 TRELLIS_COMB against 32,730 for run 10 of the
cost volume record, and reaches 99.38 MHz. Its critical path stays in the wide
pair's SAD (`cost_shift_held` to `g_sad[8]`), not in the combination:

```
Info:   clk-to-q  0.46  0.46 Source u_wide.cost_shift_held_TRELLIS_FF_Q.Q
Info:      setup  0.36  10.06 Source u_wide.g_sad[8].u_sad.sad_TRELLIS_FF_Q_3.LSR
Warning: Max frequency for clock 'clk': 99.38 MHz (FAIL at 100.00 MHz)
```

The add has since moved into the last clock of the narrow unit's
interpolation lanes, next to their clamp, with the same result (run 16 of
the cost volume's out-of-context record, commit 60d3995).

On the floor pixels with both pair costs available, 97.70% are now within one
step (42.79% before), and the wide pair supplies the winner of 98.5% of the
good ones. Of the 1,483 floor pixels still wrong, 820 have a wide cost at the
truth more than 30 units above the narrow one (median 95, against 15 on the
good floor pixels). There the wide partner does not see that point of the
floor, and the narrow pair decides alone with its flat curve.

### What is still weak

The bias does nothing where the narrow pair works alone. The narrow-only
strip of the weak floor stays at 49.83%, and a weak floor with the wide view
lost gives 77.2%. A lower P1 helps there: with P1 = 5 and the bias every proof
scene keeps both bars (lowest floor_boxes 98.84%), the weak floor reaches
97.01% and its strip 64.24% (`--set p1=5` at commit 1197c45). We have not
changed the default P1. The runs below used scratch cases under `build/`
that were not kept, all on the production rig with seed 11.

| Run | Invalid, bias 0 | Within, bias 0 | Invalid, bias 12 | Within, bias 12 |
|---|---|---|---|---|
| floor_boxes, contrast 0.08 | 2.79% | 79.99% | 4.05% | 95.00% |
| floor_boxes, contrast 0.20 | 2.35% | 87.23% | 2.38% | 97.63% |
| floor_boxes, contrast 0.30 | 2.30% | 92.30% | 2.35% | 98.15% |
| poles, contrast 0.12 | 2.65% | 84.16% | 3.51% | 96.93% |
| floor_boxes, contrast 0.12, wide view never starts (seed 12) | 3.29% | 77.24% | 3.31% | 77.25% |

At contrast 0.08 the floor is at the bar's edge, and the bias raises the
invalid share of the narrow-only strip from 0.05% to 21.3%. Of its 1,771
invalid pixels, 622 fail the uniqueness test and 799 the injective check
(patched-model count, not kept). The strip was mostly wrong before (42.4%
within one step), and the bias leaves that figure at 40.6%.

## Not run

- Scenes with repetitive or missing texture, weak texture other than the
  floor scene above, specular surfaces or exposure differences above 1%
  between views.
- Frames with a view dropped mid-frame at full size. The short cases
  `drop_h24` and `skew_h24` cover the mechanism.
- The 70-hypothesis configuration in RTL. Its model figures are in the
  section 70 hypotheses (model only) below.

## Release figures

`make accuracy` ran in `make release` from a clean checkout of commit
91495ec (run 6 of the place-and-route record). The model has not changed
since commit 650921d, where the same command gave the same table.

| Scene | Usable views | Invalid | Within one step | Scored pixels |
|---|---|---|---|---|
| floor_boxes | 480, 480, 480 | 2.33% | 98.76% | 299,971 |
| poles | 480, 480, 480 | 2.48% | 99.13% | 299,582 |
| narrow_only | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| wide_lost | 480, 480, 0 | 3.41% | 99.84% | 296,713 |
| between_steps | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| collisions | 480, 480, 480 | 2.24% | 99.87% | 300,320 |
| overall, proof scenes | | 2.47% | 99.60% | 1,797,618 |
| weak_floor (field) | 480, 480, 480 | 2.68% | 96.57% | 298,941 |
| weak_floor, narrow-only region | | 0.35% | 49.87% | 8,302 |

```
accuracy: bars met
```

The weak-floor figures differ slightly from those at 1197c45 (2.64% and
96.56%). The only model change in between is the injective check of groups
of agreeing claims (R12); the difference was not traced further.

## Release 1.1 figures

`make accuracy` ran in `make release` from a clean checkout of commit
48ff2c3. The model now has check 3 of the winner (truncated range), and
the two degraded scenes carry a near panel in the remaining pair's edge
band: `narrow_lost` (narrow view lost, wall at 20.3 steps, panel at 56.3
steps over columns 0 to 79) and `wide_lost` (wide view lost, panel at
60.52 steps over columns 596 to 639). The overall row sums the five scenes
with every view usable; each degraded scene is reported alone.

| Scene | Usable views | Invalid | Within one step | Scored pixels |
|---|---|---|---|---|
| floor_boxes | 480, 480, 480 | 2.33% | 98.76% | 299,971 |
| poles | 480, 480, 480 | 2.48% | 99.13% | 299,582 |
| narrow_only | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| between_steps | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| collisions | 480, 480, 480 | 2.24% | 99.87% | 300,320 |
| overall, proof scenes | | 2.28% | 99.55% | 1,500,905 |
| narrow_lost (degraded) | 480, 0, 480 | 12.91% | 99.89% | 267,546 |
| narrow_lost, edge band out of range | | 100.00% | none scored | 0 |
| wide_lost (degraded) | 480, 480, 0 | 5.00% | 99.78% | 291,827 |
| wide_lost, edge band out of range | | 100.00% | none scored | 0 |
| weak_floor (field) | 480, 480, 480 | 2.68% | 96.57% | 298,941 |
| weak_floor, narrow-only region | | 0.35% | 49.87% | 8,302 |

```
accuracy_narrow_lost: degraded, 12.91% invalid, of which the edge band out of range is 10.65% of the frame (OVER the 8% of the full rig)
accuracy_wide_lost: degraded, 5.00% invalid, of which the edge band out of range is 2.78% of the frame (under the 8% of the full rig)
accuracy: bars met
```

Every pixel of both edge bands is now invalid. Without check 3 (the model
of commit 814b0e1), the short case `range_narrow_lost_h24` of
`model/tests/test_range.py` left 519 of its band pixels valid, 414 of them
more than a step off. With the
narrow view lost, the wide pair cannot reach the near hypotheses in the 69
columns at the left edge, 10.65% of the frame, so that scene is 12.91%
invalid, over the 8% that the proof requires of the full rig. `make
accuracy` therefore judges the invalid bar on scenes with every view usable
and the within-one-step bar on every scene; the degraded invalid share is
reported with its band. The overall figure moved from 2.47% and 99.60% to
2.28% and 99.55% because it no longer includes the degraded scene.

## 70 hypotheses (model only)

We ran every accuracy scene through the model at 70 hypotheses, together with
the two docking scenes that the near-field range is for. Only the model ran.
The RTL is built at 64 hypotheses and no 70-hypothesis image exists yet.

- Command: `make accuracy-70` (`python3 -m alphard.accuracy --hypotheses 70`)
  from a clean export of commit eba6e3b, exit status 0, bars met
- Time: 78 s for the ten frames
- `make accuracy` from the same export still runs the eight 64-hypothesis
  scenes and printed the release 1.1 table above unchanged

The calibration keeps the 64-hypothesis step at 70, so the production rig
calibrates to the same registers (`o_narrow` 351, `s_narrow` 64, `o_wide`
-1404, `s_wide` 256, `EXCL` 4 and 1) and a scene's steps mean the same at
both counts. Steps 64 to 69 reach from 0.80 m to 0.74 m, and a winner at 69
is invalid, so the face lies at 64 to 68 steps.

- `dock`: wall at 6 steps and floor, an upright dock face over columns 250
  to 470 and rows 100 to 380 (20.6% of the frame), at 64 steps on its left
  edge and 68 on its right, and two posts at 30 and 36 steps over columns 50
  to 79 and 560 to 589. The face and the posts hide 3.0% of the frame from
  the narrow partner alone and 11.9% from the wide partner alone, and no
  pixel from both (a count from the renderer, not kept).
- `dock_narrow_lost`: the same dock with the face over columns 0 to 220 and
  the narrow view never starting. At 70 hypotheses the wide pair's edge band
  is 75 columns (`x` = 3 to 77, 69 at 64 hypotheses), and 21,221 pixels of
  the face lie in it.

| Scene | Invalid, 64 | Within, 64 | Invalid, 70 | Within, 70 | Scored pixels, 70 |
|---|---|---|---|---|---|
| floor_boxes | 2.33% | 98.76% | 2.34% | 98.76% | 299,965 |
| poles | 2.48% | 99.13% | 2.48% | 99.13% | 299,581 |
| narrow_only | 2.18% | 100.00% | 2.18% | 100.00% | 300,516 |
| between_steps | 2.18% | 100.00% | 2.18% | 100.00% | 300,516 |
| collisions | 2.24% | 99.87% | 2.24% | 99.87% | 300,317 |
| dock | not run | | 2.53% | 99.03% | 299,439 |
| dock, beyond 62.5 steps | | | 0.33% | 99.49% | 63,173 |
| overall, proof scenes | 2.28% | 99.55% | 2.32% | 99.47% | 1,800,334 |
| narrow_lost (degraded) | 12.91% | 99.89% | 13.83% | 99.89% | 264,702 |
| narrow_lost, edge band out of range | 100.00% | none scored | 100.00% | none scored | 0 |
| wide_lost (degraded) | 5.00% | 99.78% | 5.31% | 99.77% | 290,899 |
| wide_lost, edge band out of range | 100.00% | none scored | 100.00% | none scored | 0 |
| dock_narrow_lost (degraded) | not run | | 17.55% | 99.34% | 253,276 |
| dock_narrow_lost, edge band out of range | | | 100.00% | none scored | 0 |
| dock_narrow_lost, beyond 62.5 steps | | | 35.06% | 99.74% | 41,148 |
| weak_floor (field) | 2.68% | 96.57% | 2.68% | 96.57% | 298,941 |

```
accuracy_dock_narrow_lost: degraded, 17.55% invalid, of which the edge band out of range is 11.57% of the frame (OVER the 8% of the full rig)
accuracy_narrow_lost: degraded, 13.83% invalid, of which the edge band out of range is 11.57% of the frame (OVER the 8% of the full rig)
accuracy_wide_lost: degraded, 5.31% invalid, of which the edge band out of range is 3.09% of the frame (under the 8% of the full rig)
accuracy: bars met
```

The five proof scenes of release 1.1 move by at most 0.01 point, and the
overall row now includes the dock. On the dock face itself, the pixels
beyond 62.5 steps that the 64-hypothesis image cannot measure, 0.33% are
invalid and 99.49% of the valid ones lie within one step.

The edge bands grow by six columns, the wide pair's from 69 to 75 (10.65%
to 11.57% of the frame) and the narrow pair's from 18 to 20 (2.78% to
3.09%). Check 3 rejects every band pixel in all three degraded scenes. In
`dock_narrow_lost` the band holds a third of the face, which is why 35.06%
of the face is invalid. Outside the band 154 face pixels are invalid, and
99.74% of the valid face pixels lie within one step. With check 3 taken out of a scratch copy of the model (not kept),
1,203 of the 21,221 band pixels of the face left valid, 128 of them more
than a step off at a median of 20.9 steps instead of 64 to 66. Over the
whole band 8,583 of 35,550 pixels left valid and 549 of them far. This is
finding N1 of the design review. Both narrow-lost scenes stay over 8%
invalid because the band alone is 11.57% of the frame, as at 64 hypotheses.

Not run at 70: any RTL, the docking scenes at 64 (the tool refuses them
there), a weakly textured dock face, and the face in the narrow pair's
right-hand band with the wide view lost.

## 70 hypotheses as the default (commit 055135a)

`make accuracy` now runs at 70 hypotheses (`make accuracy-64` keeps the
64-hypothesis build option). We ran it at 055135a, the merge of the
70-hypothesis default, the units' timing changes and the docking cases.
Every figure equals the model-only run above to the hundredth of a
point, as expected, since those commits change no model arithmetic.

| Scene | Invalid | Within one step | Scored pixels |
|---|---|---|---|
| floor_boxes | 2.34% | 98.76% | 299,965 |
| poles | 2.48% | 99.13% | 299,581 |
| narrow_only | 2.18% | 100.00% | 300,516 |
| between_steps | 2.18% | 100.00% | 300,516 |
| collisions | 2.24% | 99.87% | 300,317 |
| dock | 2.53% | 99.03% | 299,439 |
| dock, beyond 62.5 steps | 0.33% | 99.49% | 63,173 |
| overall, proof scenes | 2.32% | 99.47% | 1,800,334 |
| narrow_lost (degraded) | 13.83% | 99.89% | 264,702 |
| wide_lost (degraded) | 5.31% | 99.77% | 290,899 |
| dock_narrow_lost (degraded) | 17.55% | 99.34% | 253,276 |
| weak_floor (field) | 2.68% | 96.57% | 298,941 |

```
accuracy: bars met
```

## Check 3 from availability (commit ac3e04e)

Check 3 now rejects a pixel when any hypothesis is unavailable, instead of
comparing its column with two geometric limits per usable pair. We ran
`make accuracy` at ac3e04e (70 hypotheses, 5 min 3 s) and every figure of
the table above came out the same to the hundredth:

```
| overall, proof scenes | | 2.32% | 99.47% | 1800334 |
| accuracy_dock | [480, 480, 480] | 2.53% | 99.03% | 299439 |
| accuracy_dock_narrow_lost (degraded) | [480, 0, 480] | 17.55% | 99.34% | 253276 |
accuracy: bars met
```

Rounded figures could hide a few pixels, so a scratch script (not kept)
ran each of the ten scenes through the model once and decided check 3
both ways on the same cost volume. In every scene the two rules agree on
every pixel, and the invalid counts are equal:

| Scene | Invalid pixels, both rules | Pixels where the rules differ |
|---|---|---|
| floor_boxes | 7,176 | 0 |
| poles | 7,619 | 0 |
| narrow_only | 6,684 | 0 |
| between_steps | 6,684 | 0 |
| collisions | 6,883 | 0 |
| dock | 7,761 | 0 |
| narrow_lost | 42,498 | 0 |
| wide_lost | 16,301 | 0 |
| dock_narrow_lost | 53,917 | 0 |
| weak_floor | 8,220 | 0 |

This is what the production rig at full height should give: every
rectified pixel of the three views lies inside its raw image, so
availability is exactly the geometric reach, and the lost-partner bands
stay 75 columns (narrow lost) and 20 (wide lost), as the calibration tool
now reports. The rules part only where a partner window meets an invalid
rectified pixel. On the short bench frames the same script found such
pixels, among them 43 of `top_smoke_h16` per frame, 174 of `top_dock_h16`
and 107 and 101 in the two frames of `top_dock_lost_h24`. In
`top_dock_h16` three pixels that lost their claimed column to a pixel now
rejected stay valid instead.

Not run: the 64-hypothesis scenes (`make accuracy-64`), and a rig with
stronger distortion or a cropped partner at full height, where the rule
is expected to add invalid pixels.
