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
of them while rejecting 3% of the good pixels, so it is not a fix. A remedy
would have to change how the two pair costs are combined, which affects the
engine specification and the RTL, and we have not attempted it because the
required scenes meet their bars.

## Not run

- Scenes with weak, repetitive or missing texture, specular surfaces or
  exposure differences above 1% between views.
- Frames with a view dropped mid-frame at full size. The short cases
  `drop_h24` and `skew_h24` cover the mechanism.
- The 70-hypothesis configuration.
