import os

import numpy as np
import pytest

from conftest import CASES
from alphard.case import load_case, run_case
from alphard.check import compare, read_hex
from alphard.vectors import main as vectors_main


@pytest.fixture(scope="module")
def smoke(tmp_path_factory):
    out = tmp_path_factory.mktemp("smoke")
    assert vectors_main(["--case", os.path.join(CASES, "smoke_h16.json"), "--out", str(out)]) == 0
    return out, run_case(load_case(os.path.join(CASES, "smoke_h16.json")))


def test_files_and_line_counts(smoke):
    out, result = smoke
    height = 16
    lines = dict(regs=1511, raw0=height * 640, usable=3, rect_rows=height, rect1=height * 640, reach_error=height,
                 depth_rows=height, cost=height * 640, pair=height * 640, avail=height * 640, refwin=height * 640,
                 sum=height * 640, depth=height * 640, records=height * 488 + 8)
    for name, count in lines.items():
        with open(out / f"{name}.hex") as f:
            assert sum(1 for _ in f) == count, name


def test_vectors_match_model(smoke):
    out, result = smoke
    assert compare("depth", result["depth"].ravel(), read_hex(out / "depth.hex")) == []
    assert compare("records", result["records"], read_hex(out / "records.hex")) == []
    cost = read_hex(out / "cost.hex")
    assert compare("cost h5", result["cost"][..., 5].ravel(), [(c >> 40) & 255 for c in cost]) == []
    total = read_hex(out / "sum.hex")
    assert compare("sum h63", result["sum"][..., 63].ravel(), [(s >> (12 * 63)) & 4095 for s in total]) == []
    avail = read_hex(out / "avail.hex")
    assert compare("avail h1", result["avail"][..., 1].ravel(), [(a >> 1) & 1 for a in avail]) == []


def test_smoke_runs_at_70_by_default(smoke):
    out, result = smoke
    assert result["regs"].num_hypotheses == 70
    with open(out / "cost.hex") as f:
        assert len(f.readline().strip()) == 2 * 70


def test_hypotheses_option_overrides_the_case(tmp_path):
    case = os.path.join(CASES, "smoke_h16.json")
    assert vectors_main(["--case", case, "--out", str(tmp_path), "--hypotheses", "64"]) == 0
    with open(tmp_path / "cost.hex") as f:
        assert len(f.readline().strip()) == 2 * 64
    at64 = run_case({**load_case(case), "hypotheses": 64})
    assert compare("depth", at64["depth"].ravel(), read_hex(tmp_path / "depth.hex")) == []


def test_smoke_depth_is_sane(smoke):
    _, result = smoke
    valid = (result["depth"] >> 11) & 1 == 1
    assert valid[3:13].mean() > 0.8 and not valid[:3].any() and not valid[13:].any()
    error = np.abs((result["depth"] & 0x7FF) / 16 - result["truth"])
    assert (error[valid] <= 1).mean() > 0.95


def test_comparison_catches_a_wrong_value(smoke):
    out, result = smoke
    expected = result["depth"].ravel().copy()
    expected[3 * 640 + 200] ^= 1
    report = compare("depth", expected, read_hex(out / "depth.hex"))
    assert report == [f"depth(2120,): {result['depth'].ravel()[2120]}, expected {expected[2120]}"]


def test_drop_case_degrades_rows():
    result = run_case(load_case(os.path.join(CASES, "drop_h24.json")))
    assert result["usable"] == [24, 24, 12]
    rows = result["depth_rows"]
    assert (rows[3:8] == 7).all() and (rows[8:21] == 3).all()
    degraded = (result["depth"] >> 12) & 1 == 1
    assert degraded[8:21].all() and not degraded[:8].any()
    assert result["counts"]["degraded"] == 13 * 640
