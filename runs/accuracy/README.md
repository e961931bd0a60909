# Accuracy at full size

We ran the six proof scenes through the model at 640x480 with 64 hypotheses,
the production rig (f = 457 px, k1 = -0.10, about 1 degree of roll per view)
and the register defaults of the model documentation (P1 10, P2 60,
COST_SHIFT 2, UNIQ_RATIO 68, INJ_TOL 24). Both bars were met on the first run,
so no register, calibration or algorithm change followed.

- Command: `PYTHONPATH=model python3 -m alphard.accuracy --out build/model/accuracy`
- Source: working tree
- Time: 2 min 30 s for the six frames, about 20 s of it per frame

Bars: at least 95% of valid, non-occluded pixels within one hypothesis step of
ground truth, and under 8% of all pixels invalid.

| Scene | Usable rows (ref, narrow, wide) | Invalid | Within one step | Scored pixels |
|---|---|---|---|---|
| floor_boxes | 480, 480, 480 | 2.31% | 98.59% | 300,046 |
| poles | 480, 480, 480 | 2.45% | 98.84% | 299,661 |
| narrow_only | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| narrow_only, narrow-only strip | | 0.00% | 100.00% | 25,596 |
| narrow_lost | 480, 480, 0 | 3.41% | 99.84% | 296,715 |
| between_steps | 480, 480, 480 | 2.18% | 100.00% | 300,516 |
| collisions | 480, 480, 480 | 2.24% | 99.86% | 300,329 |
| overall | | 2.46% | 99.52% | 1,797,783 |

The frame border (3 pixels each side) alone makes 2.18% of a frame invalid,
so the validity checks rejected very little beyond it. In `narrow_lost` the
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
| noise8_narrow_lost | noise 8 counts | 3.41% | 99.84% |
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
leaves the floor with a grey-level spread of 2.6 (20.8 at full contrast)
against sensor noise of 0.5. It is a field scene: `make accuracy` judges it
against both bars and keeps it out of the overall figure of the proof scenes.

- Command: `make accuracy` at commit 2c23f25 (exit status 2, a bar is missed)

| Scene | Invalid | Within one step | Scored pixels |
|---|---|---|---|
| weak_floor | 2.46% | 82.44% | 299,573 |
| weak_floor, narrow-only region | 0.00% | 49.59% | 8,331 |
| weak_floor, floor pixels seen by both partners | | 42.79% | 64,320 |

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

One narrow partner pixel spans four hypotheses (``s_k`` = 64), so the narrow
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
minimum, and the median of ``64 * S2 / S(w)`` is 211 for failing and for good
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

## Not run

- Scenes with repetitive or missing texture, weak texture other than the
  floor scene above, specular surfaces or exposure differences above 1%
  between views.
- Frames with a view dropped mid-frame at full size. The short cases
  `drop_h24` and `skew_h24` cover the mechanism.
- The 70-hypothesis configuration.
