import os
import re

import pytest

from conftest import CASES
from alphard import accuracy
from alphard.calib import CalibrationError, budgets, calibrate, check, load_rig, shift_windows, validity_delay
from alphard.case import VIEW_NAMES, case_registers
from alphard.regs import FORMAT_VERSION, Registers, version_word

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


def production(nh):
    return calibrate(load_rig(os.path.join(CASES, "rig_production.json")), nh)


# CALIBRATION AT 70
def test_step_kept_at_70():
    near, far = production(70), production(64)
    for name in ("offset_narrow", "step_narrow", "offset_wide", "step_wide", "excl_narrow", "excl_wide"):
        assert getattr(near, name) == getattr(far, name), name
    assert near.num_hypotheses == 70


def test_validity_delay_follows_hypotheses():
    assert validity_delay(64) == 216 and validity_delay(70) == 234
    near, far = budgets(production(70)), budgets(production(64))
    assert near["latency_clocks"] - far["latency_clocks"] == 18
    assert near["frame_end"] - far["frame_end"] == 18


def largest_reach_case(nh, line_period):
    case = {"rig": "rig_mild", "height": 48, "directory": CASES, "hypotheses": nh,
            "registers": {"row0_delay": 12000, "frame_period": 230000, "line_period": line_period}}
    case["reach"] = {name: {"a": 0, "b": 35} for name in VIEW_NAMES}
    return case


def test_latency_check_at_70():
    # b = 35 on a 2,394-clock line meets the 1.5 ms exactly at 64 hypotheses
    assert budgets(case_registers(largest_reach_case(64, 2394)))["latency_clocks"] == 112_500
    with pytest.raises(CalibrationError, match="latency"):
        case_registers(largest_reach_case(70, 2394))
    assert budgets(case_registers(largest_reach_case(70, 2381)))["latency_clocks"] == 111_920


def test_frame_period_check_at_70():
    far = production(64)
    far.frame_period = budgets(far)["frame_end"] + 77
    check(far)
    near = far.copy()
    near.num_hypotheses = 70
    with pytest.raises(CalibrationError, match="register copy"):
        check(near)


# PARTNER SHIFTS
@pytest.mark.parametrize("nh", [64, 70])
def test_production_shifts_fit(nh):
    regs = production(64)
    regs.num_hypotheses = nh
    shift_windows(regs)
    check(regs)


@pytest.mark.parametrize("nh", [64, 70])
@pytest.mark.parametrize("pair, offset, step", [(0, 32767, 256), (1, -32768, 256), (0, 0, 1), (1, 0, 255)])
def test_extreme_legal_shifts_fit(nh, pair, offset, step):
    regs = Registers(num_hypotheses=nh)
    setattr(regs, ("offset_narrow", "offset_wide")[pair], offset)
    setattr(regs, ("step_narrow", "step_wide")[pair], step)
    shift_windows(regs)


@pytest.mark.parametrize("nh", [64, 70])
@pytest.mark.parametrize("pair", [0, 1])
def test_shifts_beyond_the_lanes_refused(nh, pair):
    regs = Registers(num_hypotheses=nh)
    setattr(regs, ("step_narrow", "step_wide")[pair], 300)
    with pytest.raises(CalibrationError, match=("narrow", "wide")[pair] + " pair"):
        shift_windows(regs)


def test_step_above_one_pixel_refused_at_70():
    regs = production(70)
    regs.step_wide = 257
    with pytest.raises(CalibrationError):
        check(regs)


# VERSION WORD
def rtl_version(regfile_text, package_text, nh=None):
    """VERSION as the register file reads it, with NUM_HYPOTHESES from the package or nh."""
    read = re.search(r"A_VERSION:\s*\w+\s*<?=\s*\{16'd0,\s*8'd(\d+),\s*8'\((\w+)\)\};", regfile_text)
    assert read, "no VERSION read in the register file"
    if read.group(2) == "NUM_HYPOTHESES":
        low = nh if nh is not None else int(re.search(r"NUM_HYPOTHESES\s*=\s*(\d+);", package_text).group(1))
    else:
        low = int(re.fullmatch(r"(?:\d+'d)?(\d+)", read.group(2)).group(1))
    return (int(read.group(1)) << 8) | low


def rtl_texts():
    with open(os.path.join(ROOT, "rtl", "regfile.sv")) as f:
        regfile = f.read()
    with open(os.path.join(ROOT, "rtl", "alphard_pkg.sv")) as f:
        package = f.read()
    return regfile, package


def test_version_word():
    assert FORMAT_VERSION == 1
    assert version_word(64) == 0x0140 and version_word(70) == 0x0146
    assert Registers(num_hypotheses=70).version == 0x0146


def test_version_word_matches_rtl():
    regfile, package = rtl_texts()
    assert rtl_version(regfile, package) == Registers().version
    for nh in (64, 70):
        assert rtl_version(regfile, package, nh) == version_word(nh)


def test_version_check_catches_a_fixed_count():
    regfile, package = rtl_texts()
    fixed = regfile.replace("8'(NUM_HYPOTHESES)", "8'(64)")
    assert fixed != regfile
    assert rtl_version(fixed, package, 64) == version_word(64)
    assert rtl_version(fixed, package, 70) != version_word(70)


# ACCURACY RUNS
def test_docking_scenes_only_at_70():
    names = lambda nh: {os.path.basename(p) for p in accuracy.default_cases(nh)}
    docking = {"accuracy_dock.json", "accuracy_dock_narrow_lost.json"}
    assert not names(64) & docking
    assert docking <= names(70)
    assert names(70) - docking == names(64)


def test_docking_scene_refused_at_64(tmp_path, capsys):
    path = os.path.join(CASES, "accuracy_dock.json")
    assert accuracy.main([path, "--hypotheses", "64", "--out", str(tmp_path)]) == 1
    assert "needs 70 hypotheses" in capsys.readouterr().err
