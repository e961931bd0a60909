import os

import numpy as np
import pytest

from conftest import CASES
from alphard import winner
from alphard.calib import COPY_LEAD, budgets, reach_limits
from alphard.case import load_case, run_sequence

WIDTH = 640
ROW_WORDS = 488


def run(name):
    results, _ = run_sequence(load_case(os.path.join(CASES, name + ".json")))
    return results


def valid_bits(depth):
    return ((depth >> 11) & 1) == 1


def steps(depth):
    return (depth & 0x7FF) / 16.0


def without_range_rule(result, monkeypatch):
    """Depth of the same frame with check 3 of the winner switched off."""
    with monkeypatch.context() as patch:
        patch.setattr(winner, "full_range", lambda avail: np.ones(np.shape(avail)[:2], bool))
        return winner.select(result["sum"], result["pair"], result["avail"], result["refwin"],
                             result["depth_rows"], result["regs"])


# DOCK FACE, ALL VIEWS LIVE
@pytest.fixture(scope="module")
def dock():
    return run("top_dock_h16")


def test_dock_runs_at_70(dock):
    for result in dock:
        regs = result["regs"]
        assert regs.num_hypotheses == 70
        assert budgets(regs)["trailer_end"] < regs.frame_period - COPY_LEAD
        assert result["usable"] == [regs.frame_height] * 3


def test_dock_face_wins_in_the_near_lanes(dock):
    # the six hypotheses beyond 63 carry the face
    for result in dock:
        depth, truth = result["depth"], result["truth"]
        valid = valid_bits(depth)
        face = valid & (truth >= 64)
        near = valid & ((depth & 0x7FF) >> 4 >= 64)
        assert face.sum() >= 1000
        assert near.sum() >= 1000
        assert (np.abs(steps(depth) - truth)[face] <= 1).mean() >= 0.85


def test_dock_panels_in_front_of_the_far_wall(dock):
    result = dock[0]
    truth = result["truth"]
    middle = truth.shape[0] // 2
    assert np.allclose(truth[middle, 55:75], 30.0, atol=0.5)
    assert np.allclose(truth[middle, 565:585], 36.0, atol=0.5)
    assert np.median(truth[middle, 100:200]) < 8


# NARROW VIEW LOST WITH THE FACE IN THE WIDE EDGE BAND
@pytest.fixture(scope="module")
def lost():
    frames = run("top_dock_lost_h24")
    result = frames[0]
    regs = result["regs"]
    lo, hi = reach_limits(regs, 1, WIDTH, regs.num_hypotheses)
    x = np.arange(WIDTH)
    band = (x >= 3) & (x < lo)
    rows = (np.asarray(result["depth_rows"], np.int64) & 7) == 5
    return dict(frames=frames, result=result, band=band, rows=rows, lo=lo, hi=hi)


def test_narrow_drop_degrades_the_lower_rows(lost):
    result, rows = lost["result"], lost["rows"]
    assert result["usable"][1] == 12
    assert rows.sum() == 16
    assert (lost["lo"], lost["hi"]) == (78, WIDTH)
    truth = result["truth"][np.ix_(rows, lost["band"])]
    assert (truth >= 64).mean() >= 0.9


def test_band_is_invalid_and_counted(lost):
    result, rows, band = lost["result"], lost["rows"], lost["band"]
    depth = result["depth"]
    assert not valid_bits(depth)[np.ix_(rows, band)].any()
    invalid = ~valid_bits(depth)
    words = result["records"]
    for y in np.nonzero(rows)[0]:
        header = words[ROW_WORDS * y:ROW_WORDS * y + 8]
        assert header[2] & 0xFFFF == y
        assert header[4] & 0xFFFF == int(invalid[y].sum())
    assert result["counts"]["invalid"] == int(invalid.sum())


def test_band_has_pixels_only_the_range_rule_rejects(lost, monkeypatch):
    # Without the rule some band pixels leave valid, a few of them at a false far match.
    result, rows, band = lost["result"], lost["rows"], lost["band"]
    depth = without_range_rule(result, monkeypatch)
    valid = valid_bits(depth)
    inside = np.ix_(rows, band)
    far = np.abs(steps(depth) - result["truth"]) > 1
    assert valid[inside].sum() >= 40
    assert (valid & far)[inside].sum() >= 1
    assert (steps(depth)[inside][(valid & far)[inside]] < 40).all()

    # Outside the band the rule only rejects pixels short of the full range, which the rows
    # near the bottom of the short frame have where the wide window meets invalid partner pixels.
    outside = np.ones_like(valid)
    outside[inside] = False
    full = np.asarray(result["avail"]).all(axis=2)
    changed = depth != result["depth"]
    assert (changed & outside).any()
    assert not (changed & outside & full).any()


def test_face_beside_the_band_stays_valid(lost):
    result, rows, lo = lost["result"], lost["rows"], lost["lo"]
    depth = result["depth"][np.ix_(rows, np.arange(lo, lo + 40))]
    truth = result["truth"][np.ix_(rows, np.arange(lo, lo + 40))]
    valid = valid_bits(depth) & (truth >= 64)
    assert valid.sum() >= 200
    assert (np.abs(steps(depth) - truth)[valid] <= 1).all()


def test_narrow_rejoins_and_carries_the_band(lost):
    result, band = lost["frames"][1], lost["band"]
    assert result["usable"] == [24, 24, 24]
    rows = (np.asarray(result["depth_rows"], np.int64) & 7) == 7
    depth, truth = result["depth"], result["truth"]
    valid = valid_bits(depth)[np.ix_(rows, band)]
    assert valid.sum() >= 500
    assert (np.abs(steps(depth) - truth)[np.ix_(rows, band)][valid] <= 1).mean() >= 0.95
