import json
import os

import numpy as np
import pytest

from conftest import CASES
from alphard import calib
from alphard.calib import CalibrationError, calibrate, check, load_rig, budgets, reach_tables
from alphard.regs import MATCHING


def production(**view_changes):
    rig = load_rig(os.path.join(CASES, "rig_production.json"))
    for v, changes in view_changes.items():
        rig["views"][int(v[1:])].update(changes)
    return rig


@pytest.fixture(scope="module")
def regs():
    return calibrate(production())


def test_production_rig(regs):
    assert (regs.offset_narrow, regs.step_narrow) == (351, 64)
    assert (regs.offset_wide, regs.step_wide) == (-1404, 256)
    assert (regs.excl_narrow, regs.excl_wide) == (4, 1)
    figures = budgets(regs)
    assert figures["raw_rows"] <= 50 and figures["latency_clocks"] <= 112_500
    assert (regs.reach_a + regs.reach_b).max() <= 33


def test_reach_covers_every_gather(regs):
    from alphard.rectify import coordinates
    for v in range(3):
        for j in (0, 1, 100, 239, 400, 479):
            c = coordinates(regs.views[v], np.arange(640), np.full(640, j))
            inside = c["ok"] & (c["u0"] >= 0) & (c["u0"] <= 638) & (c["v0"] >= 0) & (c["v0"] <= 478)
            v0 = c["v0"][inside]
            assert (v0 >= j - regs.reach_a[v, j]).all() and (v0 + 1 <= j + regs.reach_b[v, j] + 1).all()


def test_production_reach_needs_no_widening(regs):
    a, b = reach_tables(regs)
    assert (regs.reach_a == a).all() and (regs.reach_b == b).all()


def test_pincushion_lens_widened():
    rig = production(v0={"k1": 0.05}, v1={"k1": 0.05}, v2={"k1": 0.05})
    pincushion = calibrate(rig)
    a, b = reach_tables(pincushion)
    j = np.arange(480)
    assert (np.diff(j - a[0]) < 0).any()
    for v in range(3):
        assert (np.diff(j - pincushion.reach_a[v]) >= 0).all()
        assert (np.diff(j + pincushion.reach_b[v]) >= 0).all()
        assert (pincushion.reach_a[v] >= a[v]).all() and (pincushion.reach_b[v] >= b[v]).all()
    assert budgets(pincushion)["raw_rows"] == 29


def test_exclusion_clamped_at_unit_step():
    rig = production()
    rig["rho_max"] = 0.118
    unit = calibrate(rig)
    assert (unit.step_narrow, unit.excl_narrow) == (1, 255)
    address = next(a for a, (name, _, _) in MATCHING.items() if name == "excl_narrow")
    assert dict(unit.staged_writes())[address] == 255


def test_schedule_on_time(regs):
    starts = calib.schedule(regs)
    d0 = calib.row_delay(regs, 0)
    assert starts[0] == regs.row0_delay + (d0 - 1) * regs.line_period
    assert all(b - a >= calib.SLOT_CLOCKS for a, b in zip(starts, starts[1:]))
    assert calib.nominal_row(regs, starts[0]) == d0 and calib.nominal_row(regs, starts[0] - 1) == d0 - 1


def test_refuses_step_above_one_pixel():
    rig = production()
    rig["views"][2]["position"][0] = 0.2
    with pytest.raises(CalibrationError, match="s_k"):
        calibrate(rig)


def test_refuses_reach_field_overflow():
    rig = production(v2={"rotation_deg": [1.0, 5.0, -0.5]})
    with pytest.raises(CalibrationError, match="6-bit"):
        calibrate(rig)


def test_refuses_ray_overflow():
    rig = production()
    rig["rectified"]["f"] = 20.0
    with pytest.raises(CalibrationError, match="32 bits"):
        calibrate(rig)


def test_refuses_non_monotonic_reach(regs):
    bad = regs.copy()
    bad.reach_a[1, 200] = bad.reach_a[1, 199] + 2
    with pytest.raises(CalibrationError, match="j - a"):
        check(bad)
    bad = regs.copy()
    bad.reach_b[0, 300] = bad.reach_b[0, 301] + 2
    with pytest.raises(CalibrationError, match=r"j \+ b"):
        check(bad)


def test_refuses_raw_buffer(regs):
    bad = regs.copy()
    bad.reach_a[:] = 30
    bad.reach_b[:] = 20
    with pytest.raises(CalibrationError, match="raw buffer"):
        check(bad)


def test_refuses_latency(regs):
    bad = regs.copy()
    bad.reach_a[:] = 0
    bad.reach_b[:] = 40
    with pytest.raises(CalibrationError, match="latency"):
        check(bad)


def test_refuses_frame_period(regs):
    frame_end = budgets(regs)["frame_end"]
    bad = regs.copy()
    bad.frame_period = frame_end + 5
    with pytest.raises(CalibrationError, match="register copy"):
        check(bad)

    # trailer and copy lead, 76 clocks
    bad.frame_period = frame_end + 76
    with pytest.raises(CalibrationError, match="register copy"):
        check(bad)
    good = regs.copy()
    good.frame_period = frame_end + 77
    check(good)


def test_negative_near_end_refused():
    # a range starting behind infinity turns both offsets round, which rule 3 of the winner does not cover
    rig = production()
    rig["rho_min"], rig["rho_max"] = -0.01, 1.14
    with pytest.raises(CalibrationError, match="o_narrow >= 0 >= o_wide"):
        calibrate(rig)
    rig["rho_min"], rig["rho_max"] = 0.0, 1.15
    zero = calibrate(rig)
    assert zero.offset_narrow == 0 and zero.offset_wide == 0


def test_cli_exit_codes(tmp_path, capsys):
    out = tmp_path / "regs.json"
    assert calib.main([os.path.join(CASES, "rig_production.json"), "--out", str(out)]) == 0
    data = json.loads(out.read_text())
    assert data["step_wide"] == 256 and len(data["reach_a"][0]) == 480
    rig = production()
    rig["views"][2]["position"][0] = 0.2
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(rig))
    assert calib.main([str(bad), "--out", str(tmp_path / "x.json")]) == 1
    assert "refused" in capsys.readouterr().err


def test_unequal_reaches_judged_against_slowest_view(regs):
    # each view alone spans at most 28 raw rows, but the reference's upward
    # reach meets the narrow view's downward reach through the shared schedule
    fits = regs.copy()
    fits.reach_a[:] = 4
    fits.reach_b[:] = 4
    fits.reach_a[0], fits.reach_b[0] = 20, 4
    fits.reach_a[1], fits.reach_b[1] = 4, 20
    check(fits)

    bad = fits.copy()
    bad.reach_a[0] = 24
    with pytest.raises(CalibrationError, match="raw buffer"):
        check(bad)


def test_largest_reach_accepted():
    # a = 6 and b = 35 fill the 50-row buffer and leave 1.492 ms of latency at 70 hypotheses
    from alphard.case import case_registers, VIEW_NAMES
    case = {"rig": "rig_mild", "height": 48, "directory": CASES,
            "registers": {"row0_delay": 12000, "frame_period": 230000}}
    for (a, b), refusal in (((6, 35), None), ((7, 35), "raw buffer"), ((6, 36), "raw buffer"),
                            ((0, 36), "latency")):
        case["reach"] = {name: {"a": a, "b": b} for name in VIEW_NAMES}
        if refusal:
            with pytest.raises(CalibrationError, match=refusal):
                case_registers(case)
        else:
            regs = case_registers(case)
            assert (regs.reach_b[:, :48] == b).all() and budgets(regs)["raw_rows"] == 50
            assert budgets(regs)["latency_clocks"] == 111_920
