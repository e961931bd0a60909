import json
import os

import numpy as np

from . import MAX_HEIGHT, NUM_VIEWS, NUM_HYPOTHESES
from .calib import load_rig, calibrate, check
from .frame import raw_pixel, usable_rows, run_frame, records, Session, COMMIT
from .render import render

VIEW_NAMES = ("reference", "narrow", "wide")


def load_case(path):
    with open(path) as f:
        case = json.load(f)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    case["directory"] = os.path.dirname(os.path.abspath(path))
    return case


def case_rig(case):
    height = case.get("height", MAX_HEIGHT)
    crop = case.get("crop_top", (MAX_HEIGHT - height) // 2)
    return load_rig(os.path.join(case["directory"], case["rig"] + ".json"), height, crop)


def case_registers(case, rig=None):
    rig = rig or case_rig(case)
    regs = calibrate(rig, case.get("hypotheses", NUM_HYPOTHESES))
    regs = regs.override(case.get("registers", {}))
    for name, reach in case.get("reach", {}).items():
        view = VIEW_NAMES.index(name)
        regs.reach_a[view, :] = reach["a"]
        regs.reach_b[view, :] = reach["b"]
    check(regs)
    return regs


def view_events(case, key="events"):
    events = case.get(key, {})
    return [events.get(name, {}) for name in VIEW_NAMES]


def run_case(case, regs=None):
    """Render the case's scene and run its single frame through the model."""
    rig = case_rig(case)
    regs = regs or case_registers(case, rig)
    raw10, truth, occluded = render(rig, case["scene"], regs.frame_height, case.get("seed", 1),
                                    case.get("noise", 2.0), supersample=case.get("supersample", 2))
    raw = [raw_pixel(r) for r in raw10]
    usable = [usable_rows(regs, v, e) for v, e in enumerate(view_events(case))]
    result = run_frame(raw, usable, regs)
    words, counts = records(result, regs, case.get("frame_number", 1), case.get("sequence", 1),
                            set(case.get("dropped_rows", [])))
    result.update(regs=regs, rig=rig, raw10=raw10, truth=truth, occluded=occluded, records=words, counts=counts)
    return result


def run_sequence(case):
    """Frames of a case with register writes between triggers.

    Every entry of case["frames"] may carry writes ([address, value] pairs applied before its
    trigger, COMMIT included), events and dropped_rows. The calibrated set is written and committed
    before the first frame.
    """
    rig = case_rig(case)
    regs = case_registers(case, rig)
    raw10, truth, occluded = render(rig, case["scene"], regs.frame_height, case.get("seed", 1),
                                    case.get("noise", 2.0), supersample=case.get("supersample", 2))
    raw = [raw_pixel(r) for r in raw10]
    session = Session(num_hypotheses=regs.num_hypotheses)
    script = []
    results = []
    for n, frame in enumerate(case["frames"]):
        batch = [(0, a, v) for a, v in regs.staged_writes()] + [(0, COMMIT, 1)] if n == 0 else []
        batch += [(n, int(str(a), 0), int(str(v), 0)) for a, v in frame.get("writes", [])]
        for _, address, value in batch:
            session.write(address, value)
        script += batch
        events = [frame.get("events", {}).get(name, {}) for name in VIEW_NAMES]
        result = session.trigger(raw, events, frame.get("dropped_rows", []))
        result.update(rig=rig, raw10=raw10, truth=truth, occluded=occluded)
        results.append(result)
    return results, script
