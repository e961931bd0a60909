import os

import numpy as np
import pytest

from conftest import CASES
from alphard.calib import calibrate, load_rig
from alphard.frame import (usable_rows, rect_rows, depth_rows, records, xor, raw_pixel, Session, COMMIT,
                           run_frame)
from alphard.regs import Registers


@pytest.fixture(scope="module")
def regs():
    return calibrate(load_rig(os.path.join(CASES, "rig_production.json")))


def test_raw_pixel():
    assert raw_pixel(np.array([0, 3, 4, 1023])).tolist() == [0, 0, 1, 255]


def test_usable_rows_events(regs):
    assert usable_rows(regs, 2, {}) == 480
    assert usable_rows(regs, 2, {"drop_row": 300}) == 300
    assert usable_rows(regs, 1, {"torn_row": 12}) == 12
    assert usable_rows(regs, 0, {"never_starts": True}) == 0
    assert usable_rows(regs, 1, {"start_offset": -1.9}) == 480
    assert usable_rows(regs, 1, {"start_offset": 1.9}) == 480
    assert usable_rows(regs, 1, {"start_offset": -3.2}) == 0
    assert usable_rows(regs, 1, {"start_offset": 3.2}) == 0


def test_usable_rows_drift(regs):
    fast = usable_rows(regs, 2, {"line_clocks": 2381 * 0.98})
    slow = usable_rows(regs, 2, {"line_clocks": 2381 * 1.02})
    assert 100 < fast < 480 and 100 < slow < 480
    # the view is dropped as soon as it is more than three rows off nominal
    assert fast in range(150, 220) and slow in range(150, 220)


def test_mid_frame_drop_usability(regs):
    usable = [480, 480, 300]
    rows = rect_rows(regs, usable)
    j = np.arange(480)
    expected = np.minimum(479, j + regs.reach_b[2] + 1) < 300
    assert (rows[2] == expected).all() and rows[0].all()
    last = int(np.nonzero(rows[2])[0].max())
    d = depth_rows(regs, usable)
    assert (d[3:last - 2] == 7).all()
    assert d[last - 2] == 3 and (d[last - 2:477] == 3).all()
    assert (d[:3] == 0).all() and (d[477:] == 0).all()


def test_lost_reference_rows(regs):
    d = depth_rows(regs, [0, 480, 480])
    assert (d == 0).all()


def small_result(height=8):
    depth = np.zeros((height, 640), np.uint16)
    depth[3, :] = 0x0800 | 100
    depth[3, 5] = 0
    depth[4, :] = 0x1000
    ref = np.arange(height * 640, dtype=np.int64).reshape(height, 640) & 255
    rows = np.array([0, 0, 0, 7, 3, 0, 0, 0][:height], np.uint8)
    return dict(depth=depth, rect_value=[ref.astype(np.uint8)], depth_rows=rows)


def test_row_record_and_trailer():
    regs = Registers(frame_height=8)
    words, counts = records(small_result(), regs, frame_number=7, sequence=2)
    assert len(words) == 8 * 488 + 8
    row3 = words[3 * 488:4 * 488]
    assert row3[0] == 0xA1F50001 and row3[1] == 7 and row3[2] == 3 | (8 << 16)
    assert row3[3] == 2 | (7 << 16)
    assert row3[4] == 1
    assert row3[7] == xor(row3[:7])
    assert row3[8] == (0x0800 | 100) | ((0x0800 | 100) << 16)
    assert row3[8 + 2] == 0x0800 | 100
    assert row3[328] == (3 * 640 & 255) | ((3 * 640 + 1) & 255) << 8 | ((3 * 640 + 2) & 255) << 16 | ((3 * 640 + 3) & 255) << 24
    row4 = words[4 * 488:5 * 488]
    assert row4[3] == 2 | (3 << 16) | (1 << 19)
    trailer = words[-8:]
    assert trailer[:5] == [0xA1F50002, 7, 8 | (8 << 16), 2, 0]
    assert trailer[5] == 7 * 640 + 1 and trailer[6] == 640
    assert trailer[7] == xor(trailer[:7])
    assert counts == dict(invalid=7 * 640 + 1, degraded=640, dropped=0, torn=False)


def test_dropped_row_marks_torn():
    regs = Registers(frame_height=8)
    words, counts = records(small_result(), regs, frame_number=1, sequence=1, dropped={2})
    assert len(words) == 7 * 488 + 8
    row3 = words[2 * 488:3 * 488]
    assert row3[2] & 0xFFFF == 3 and row3[3] >> 20 & 1 and row3[4] >> 16 == 1
    assert words[0 * 488 + 3] >> 20 & 1 == 0
    trailer = words[-8:]
    assert trailer[2] == 7 | (8 << 16) and trailer[3] >> 20 & 1 and trailer[4] == 1


def test_commit_applies_at_next_trigger():
    rng = np.random.default_rng(4)
    staged = Registers(frame_height=16)
    raw = [rng.integers(0, 256, (16, 640), dtype=np.uint8) for _ in range(3)]
    session = Session(staged)
    session.write(COMMIT, 1)
    first = session.trigger(raw, [{}] * 3)
    assert first["sequence"] == 1 and first["regs"].p1 == staged.p1
    session.write(0x0200, 3)
    second = session.trigger(raw, [{}] * 3)
    assert second["sequence"] == 1 and second["regs"].p1 == staged.p1
    session.write(COMMIT, 1)
    session.write(COMMIT, 1)
    third = session.trigger(raw, [{}] * 3)
    assert third["sequence"] == 2 and third["regs"].p1 == 3
    assert third["frame_number"] == 3
    assert (third["records"][3] & 0xFFFF) == 2


def test_session_keeps_hypothesis_count():
    rng = np.random.default_rng(5)
    raw = [rng.integers(0, 256, (16, 640), dtype=np.uint8) for _ in range(3)]
    session = Session(Registers(frame_height=16, num_hypotheses=70))
    assert session.active.num_hypotheses == 70
    session.write(COMMIT, 1)
    first = session.trigger(raw, [{}] * 3)
    session.write(0x0200, 3)
    session.write(COMMIT, 1)
    second = session.trigger(raw, [{}] * 3)
    assert first["regs"].num_hypotheses == second["regs"].num_hypotheses == 70
    assert Session(num_hypotheses=70).staged.num_hypotheses == 70


def test_staged_writes_round_trip(regs):
    writes = regs.staged_writes()
    assert writes == sorted(writes)
    assert len(writes) == 5 + 12 + 3 * 18 + 3 * 480
    again = Registers.from_writes(writes)
    assert again.staged_writes() == writes
    assert again.offset_wide == -1404 and again.views[2].m == regs.views[2].m
