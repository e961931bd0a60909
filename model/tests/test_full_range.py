import os

import numpy as np
import pytest

from conftest import CASES
from alphard.case import load_case, run_sequence
from alphard.rectify import coordinates

WIDTH = 640
SIGMA = (1, -1)
NEAR = 60.0


# AVAILABILITY FROM THE RECTIFICATION MAPS
def partner_map(regs, view, usable):
    """Rectified pixels of one view that carry data: inside the raw image, within the reach, on usable rows."""
    height = regs.frame_height
    y, x = np.mgrid[0:height, 0:WIDTH]
    c = coordinates(regs.views[view], x, y)
    inside = c["ok"] & (c["u0"] >= 0) & (c["u0"] <= WIDTH - 2) & (c["v0"] >= 0) & (c["v0"] <= height - 2)
    a = regs.reach_a[view, :height][:, None]
    b = regs.reach_b[view, :height][:, None]
    reach = (y - a <= c["v0"]) & (c["v0"] <= y + b)
    rows = np.minimum(height - 1, np.arange(height) + regs.reach_b[view, :height] + 1) < usable
    return inside & reach & rows[:, None]


def window_counts(valid, rows, columns):
    """Valid pixels in the rows x columns window centred on every pixel, outside the image counted invalid."""
    height = valid.shape[0]
    dy, dx = rows // 2, columns // 2
    padded = np.zeros((height + 2 * dy + 1, WIDTH + 2 * dx + 1), np.int64)
    padded[dy + 1:dy + 1 + height, dx + 1:dx + 1 + WIDTH] = valid
    total = padded.cumsum(0).cumsum(1)
    return (total[rows:, columns:] - total[:-rows, columns:] - total[rows:, :-columns] + total[:-rows, :-columns])


def available(regs, usable):
    """avail(x, h): some live pair has the 7x7 windows of its SADs at m - 1, m and m + 1 on valid pixels."""
    height, nh = regs.frame_height, regs.num_hypotheses
    out = np.zeros((height, WIDTH, nh), bool)
    for pair in (0, 1):
        full = window_counts(partner_map(regs, pair + 1, usable[pair + 1]), 7, 9) == 63
        padded = np.zeros((height, 3 * WIDTH), bool)
        padded[:, WIDTH:2 * WIDTH] = full
        for h in range(nh):
            m = (regs.offset(pair) + SIGMA[pair] * regs.step(pair) * h + 128) >> 8
            out[:, :, h] |= padded[:, WIDTH + m:2 * WIDTH + m]
    return out


def reference_window(regs, usable):
    return window_counts(partner_map(regs, 0, usable[0]), 7, 7) == 49


def geometric(regs, usable):
    """Pixels inside the column limits of some live pair, the release 2.0 range rule."""
    x = np.arange(WIDTH)
    ok = np.zeros(WIDTH, bool)
    for pair in (0, 1):
        if usable[pair + 1] == 0:
            continue
        m = [(regs.offset(pair) + SIGMA[pair] * regs.step(pair) * h + 128) >> 8 for h in range(regs.num_hypotheses)]
        ok |= (x >= 4 - min(m)) & (x <= WIDTH - 5 - max(m))
    return ok


# ROLLED WIDE VIEW
# The wide view is rolled by 2 degrees against the others, so on a 24-row frame its rectified rows
# leave the raw image across a diagonal band. With the narrow view lost, a near panel's own
# hypotheses fall into that band for pixels well inside the wide pair's column limits.
@pytest.fixture(scope="module", params=[70, 64], ids=lambda nh: f"nh{nh}")
def rolled(request):
    case = load_case(os.path.join(CASES, "top_rolled_range_h24.json"))
    case["hypotheses"] = request.param
    results, _ = run_sequence(case)
    frames = []
    for result in results:
        regs, usable = result["regs"], result["usable"]
        full = available(regs, usable).all(axis=2)
        window = reference_window(regs, usable)
        frames.append(dict(result=result, full=full, window=window, geometric=geometric(regs, usable)))
    return frames


def valid_bits(depth):
    return ((depth >> 11) & 1) == 1


def steps(depth):
    return (depth & 0x7FF) / 16.0


def test_maps_agree_with_the_rectifier(rolled):
    for frame in rolled:
        result = frame["result"]
        for view in range(3):
            assert (partner_map(result["regs"], view, result["usable"][view]) == result["rect_valid"][view]).all()


def test_band_lies_inside_the_column_limits(rolled):
    lost = rolled[0]
    result, full, window = lost["result"], lost["full"], lost["window"]
    assert result["usable"][1] == 0 and result["usable"][2] == result["regs"].frame_height
    partial = window & ~full & lost["geometric"][None, :]
    near = result["truth"] >= NEAR
    assert partial.any(axis=1).sum() >= 10
    assert (partial & near).sum() >= 300


def test_valid_pixels_have_every_hypothesis(rolled):
    for n, frame in enumerate(rolled):
        valid = valid_bits(frame["result"]["depth"])
        left = valid & ~frame["full"]
        rows = np.nonzero(left.any(axis=1))[0].tolist()
        count = int(left.sum())
        assert count == 0, f"frame {n}: {count} valid pixels miss some hypothesis, rows {rows}"


def test_near_panel_never_reads_far(rolled):
    for n, frame in enumerate(rolled):
        result = frame["result"]
        depth, truth = result["depth"], result["truth"]
        near = (truth >= NEAR) & ~result["occluded"] & valid_bits(depth)
        far = near & (steps(depth) < truth - 1)
        assert near.sum() >= 1000
        count = int(far.sum())
        assert count == 0, (f"frame {n}: {count} valid near-panel pixels read farther than one step, "
                            f"down to {steps(depth)[far].min():.1f} steps for {truth[far].max():.1f}")


def test_partial_range_is_counted_invalid(rolled):
    for frame in rolled:
        result = frame["result"]
        invalid = ~valid_bits(result["depth"])
        assert result["counts"]["invalid"] == int(invalid.sum())
        missing = int((~frame["full"]).sum())
        assert result["counts"]["invalid"] >= missing, f"{result['counts']['invalid']} invalid, {missing} miss a hypothesis"


def test_full_range_pixels_stay_valid(rolled):
    """The rule takes only pixels that miss a hypothesis: the near panel elsewhere keeps its depth."""
    for frame in rolled:
        result = frame["result"]
        depth, truth = result["depth"], result["truth"]
        kept = frame["full"] & frame["window"] & (truth >= NEAR) & ~result["occluded"]
        assert kept.sum() >= 1000
        valid = valid_bits(depth)[kept]
        assert valid.mean() >= 0.85
        assert (np.abs(steps(depth) - truth)[kept][valid] <= 1).mean() >= 0.95
