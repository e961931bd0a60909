"""Plan and result check of one top-level testbench case."""
import argparse
import bisect
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from alphard import NUM_HYPOTHESES  # noqa: E402
from alphard.case import load_case, case_registers, case_rig, VIEW_NAMES  # noqa: E402
from alphard.calib import nominal_row, schedule  # noqa: E402
from alphard.frame import SENSOR_LINE_CLOCKS  # noqa: E402
from alphard.rectify import coordinates  # noqa: E402
from alphard.regs import Registers  # noqa: E402
from alphard.render import build_scene, panels, ground_truth  # noqa: E402

CORE_PS = 1e6 / 75.0
PCLK_CLOCKS = 75.0 / 25.2
MAGIC = 0xA1F5_0000
ROW_WORDS = 488
TRAILER_WORDS = 8
ID_VALUE = 0x414C5048

# Sensor row 0 completes this many core clocks after its delayed trigger:
# half a PCLK to sample the trigger, 16 PCLKs of FV lead, 640 pixels, the I/O
# register, and the capture FIFO crossing. Measured on the smoke case.
SENSOR_CLOCKS = 1 + 658.5 * PCLK_CLOCKS + 6
MARGIN_CLOCKS = 300

# sensor_model frame shape in PCLKs
LINE = 800
FV_LEAD = 16
FV_TAIL = 16
DROP_GAP_CLOCKS = 100e3 / (1e3 / 75.0)

PLAN_HEIGHT = 1
PLAN_FRAMES = 3
PLAN_VIEW = 4
PLAN_WRITE = 5
PLAN_ACTION = 6
PLAN_TRAILERS = 7
PLAN_DEADLINE = 8
PLAN_WIDTH = 9
PLAN_FAULT = 10
PLAN_I2C = 11
PLAN_HYPOTHESES = 12
PLAN_HOST = 13
PLAN_POWERUP_RESET = 14
RESETS = {"core": 1, "sdram": 2, "usb": 3, "sensor": 4}
RESET_MASK = 5
HOST_STALL = 6
REARM = 7
CONTROL_WRITE = 8
BOARD_RESET = 9
DOMAIN_BITS = {"core": 1, "sdram": 2, "usb": 4}

FAULT_LINE_LENGTH = 1
FAULT_LONG_ROW = 2
FAULT_LAST_LINE = 3
FAULT_STRAY_LV = 4
FAULT_PAUSE = 5
FAULT_DROP_GAP = 6
TORN_KINDS = ("short_line", "long_line", "missing_lines", "lv_outside_fv")

# SDRAM power-up wait of sdram_ctrl (T_POWERUP_PS)
POWERUP_NS = 200_000

# Clearance that every row completion keeps from a nominal step or slot start,
# on the model's side before and on the bench's side after, because the RTL
# sees the completion MARGIN_CLOCKS later and a few clocks of crossing delay.
EVENT_CLEARANCE = 16


class CaseError(Exception):
    pass


def frame_list(case):
    if "frames" in case:
        return [frame.get("events", {}) for frame in case["frames"]]
    return [case.get("events", {})]


def actions(case):
    return case.get("bench", {}).get("actions", [])


def build_variant(case):
    """Name of the bench build a case needs, main for the production design.

    A case at another hypothesis count than the package default adds nhN, and a case on a ring
    of fewer frame slots adds ringN, joined by an underscore.
    """
    parts = []
    hypotheses = case.get("hypotheses", NUM_HYPOTHESES)
    if hypotheses != NUM_HYPOTHESES:
        parts.append(f"nh{int(hypotheses)}")
    slots = case.get("bench", {}).get("ring_slots")
    if slots:
        parts.append(f"ring{int(slots)}")
    return "_".join(parts) or "main"


def reset_domains(action):
    return set(action["reset"].split("+")) if "reset" in action else set()


def output_enabled(case, count):
    """CONTROL bit 1 at each trigger, which holds for the whole frame.

    The bench sets it at power-up and after every core or board reset, and a control action in
    frame n ends before trigger n + 1, so it decides the frames from n + 1 on.
    """
    changes = {}
    for action in actions(case):
        if "control" in action:
            value = bool(int(action["control"]) & 2)
        elif "board_reset" in action or "core" in reset_domains(action):
            value = True
        else:
            continue
        if action["frame"] in changes:
            raise CaseError(f"frame {action['frame']}: more than one action sets the depth output enable")
        changes[action["frame"]] = value
    enabled, level = [], True
    for n in range(count):
        enabled.append(level)
        level = changes.get(n, level)
    return enabled


def frame_modes(case, count):
    """How each frame is judged.

    exact: every record; abandoned: a core reset in the frame; cut: an sdram or usb reset in the
    frame; dropped: the frame found the ring full and must not appear at all; disabled: the depth
    output was off at the frame's trigger, so the frame has no record and counts as lost. A reset
    action with "judge": "exact" falls between a trailer and the next row 0, where nothing is
    discarded.
    """
    modes = ["exact"] * count
    for n in case.get("bench", {}).get("ring_full_drops", []):
        modes[n] = "dropped"
    for n, enabled in enumerate(output_enabled(case, count)):
        if not enabled:
            modes[n] = "disabled"
    for action in actions(case):
        domains = reset_domains(action)
        if not domains or action.get("judge") == "exact":
            continue
        if "core" in domains:
            modes[action["frame"]] = "abandoned"
        elif domains & {"sdram", "usb"} and modes[action["frame"]] == "exact":
            modes[action["frame"]] = "cut"
    return modes


def numbering_restarts(case, modes):
    """Frames after which the frame numbers start again at 1: a core reset in the frame, or a board
    reset after its trailer."""
    board = {action["frame"] for action in actions(case) if "board_reset" in action}
    return [mode == "abandoned" or n in board for n, mode in enumerate(modes)]


def cut_before(modes, restarts, n):
    """Frames before frame n that DROPPED_FRAMES still counts, i.e. with no core or board reset after them.

    A frame abandoned by a core reset is not counted, even when an sdram or usb reset came with it,
    because the count runs from the core reset and that frame began before it. A board reset comes
    after its frame's trailer, so in the last frame of the range it has not cleared the count yet.
    """
    count = 0
    for m in range(n):
        if modes[m] == "abandoned":
            count = 0
        elif modes[m] in ("cut", "dropped", "disabled"):
            count += 1
        if restarts[m] and m < n - 1:
            count = 0
    return count


# SPECIFICATION RULES THE MODEL DOES NOT REPORT
def row_times(regs, event, stop):
    """Row completion clocks of one view as the model places them."""
    first = regs.row0_delay + event.get("start_offset", 0.0) * regs.line_period
    line = event.get("line_clocks", SENSOR_LINE_CLOCKS)
    return [int(math.floor(first + r * line)) for r in range(stop)]


def schedule_error(regs, view, event):
    """True when a slot start finds this view live but without the slot's last raw row.

    On an on-time schedule a slot starts in the clock in which the nominal row steps, so the lag
    rule and the slot rule can fire together, and the engine specification has the slot rule
    settle that case. The model stops at the lag rule and does not report it, so it is worked out
    here from the same row times.
    """
    height = regs.frame_height
    if event.get("never_starts"):
        return False
    stop = min([height] + [int(event[key]) for key in ("drop_row", "torn_row") if key in event])
    if stop == 0:
        return False
    done = row_times(regs, event, stop)
    if not -1 <= nominal_row(regs, done[0]) <= 3:
        return False
    line = event.get("line_clocks", SENSOR_LINE_CLOCKS)
    end = math.inf if stop == height else done[0] + (stop - 0.5) * line
    lost = min(lag_loss(regs, done, height), end)
    for s, t in enumerate(schedule(regs)[:height]):
        if t < done[0] or t > lost:
            continue
        completed = bisect.bisect_right(done, t)
        if completed >= height:
            return False
        if completed < min(height - 1, s + int(regs.reach_b[view, s]) + 1) + 1:
            return True
    return False


def lag_loss(regs, done, height):
    """First clock at which the lead or lag rule loses the view, completions first on a tie."""
    steps = [regs.row0_delay + (n - 1) * regs.line_period
             for n in range(nominal_row(regs, done[0]) + 1, nominal_row(regs, done[-1]) + 8)]
    events = sorted([(t, 0, r + 1) for r, t in enumerate(done)] + [(t, 1, 0) for t in steps])
    completed, nominal = 0, nominal_row(regs, done[0])
    for t, kind, value in events:
        if kind == 0:
            completed = value
            if completed == height:
                return math.inf
        else:
            nominal += 1
        if completed > nominal + 3 or completed < nominal - 3:
            return t
    return math.inf


def view_lost(event, usable, height):
    """The view is declared lost in the frame; an extra line loses it after every row arrived."""
    return usable < height or int(event.get("torn_row", -1)) >= height


def range_limits(regs, pair):
    """Columns at which one pair reaches every hypothesis: the three SADs of each lie in the image."""
    sigma = 1 if pair == 0 else -1
    m = [(regs.offset(pair) + sigma * regs.step(pair) * h + 128) >> 8 for h in range(regs.num_hypotheses)]
    return 4 - min(m), 640 - 5 - max(m)


def row_depth(record):
    depth = []
    for word in record[8:8 + 320]:
        depth += [word & 0xFFFF, word >> 16]
    return depth


def in_limits(flags, limits, x):
    """Column x lies inside the limits of some pair that the row header marks as used."""
    return any((flags >> (pair + 1)) & 1 and lo <= x <= hi for pair, (lo, hi) in enumerate(limits))


def fail_if_valid(check, where, depth, columns, what):
    left = [x for x in columns if (depth[x] >> 11) & 1]
    if left:
        check.fail(f"{where}: {len(left)} {what}, columns {left[0]} to {left[-1]}")


def check_range_band(check, case, sets, per_frame):
    """Pixels that no usable pair reaches at every hypothesis leave invalid and are counted.

    This judges the RTL's rows without the model, which has the same rule. A case that opts in
    names how many rows must carry such a band, so that it cannot pass without one.
    """
    wanted = case.get("range_band", {}).get("rows")
    if wanted is None:
        return
    banded = 0
    for n, records in enumerate(per_frame):
        limits = [range_limits(sets[n], pair) for pair in (0, 1)]
        for r in records:
            if r[0] & 0xFF != 1 or len(r) != ROW_WORDS:
                continue
            y, flags = r[2] & 0xFFFF, (r[3] >> 16) & 7
            depth = row_depth(r)
            invalid = sum(1 for d in depth if not (d >> 11) & 1)
            if r[4] & 0xFFFF != invalid:
                check.fail(f"frame {n} row {y}: header counts {r[4] & 0xFFFF} invalid pixels, the row has {invalid}")
            if not flags & 1:
                continue
            band = [x for x in range(3, 637) if not in_limits(flags, limits, x)]
            banded += bool(band)
            fail_if_valid(check, f"frame {n} row {y}", depth, band, "pixels outside the range limits left valid")
    check.note(f"range limits checked on {banded} rows with a band")
    if banded < wanted:
        check.fail(f"range limits: {banded} rows with a band, the case needs {wanted}")


def pair_coverage(regs):
    """Per pair, whether each hypothesis of each pixel meets only partner pixels inside the raw image.

    A partner pixel carries data when its raw coordinate lies inside the raw image and within the
    promised reach. Row usability is left to the row header, whose pair bit already requires rows
    y - 3 to y + 3 of the partner.
    """
    height, nh = regs.frame_height, regs.num_hypotheses
    y, x = np.mgrid[0:height, 0:640]
    covered = []
    for pair in (0, 1):
        view = pair + 1
        c = coordinates(regs.views[view], x, y)
        good = c["ok"] & (c["u0"] >= 0) & (c["u0"] <= 638) & (c["v0"] >= 0) & (c["v0"] <= height - 2)
        good &= (y - regs.reach_a[view, :height][:, None] <= c["v0"]) & (c["v0"] <= y + regs.reach_b[view, :height][:, None])

        # 7 rows by 9 columns around each partner column, so the SADs at m - 1, m and m + 1 all fit
        padded = np.zeros((height + 6, 640 + 8), bool)
        padded[3:-3, 4:-4] = good
        window = np.ones((height, 640), bool)
        for dy in range(7):
            for dx in range(9):
                window &= padded[dy:dy + height, dx:dx + 640]

        sigma = 1 if pair == 0 else -1
        wide = np.zeros((height, 3 * 640), bool)
        wide[:, 640:1280] = window
        every = np.zeros((height, 640, nh), bool)
        for h in range(nh):
            m = (regs.offset(pair) + sigma * regs.step(pair) * h + 128) >> 8
            every[:, :, h] = wide[:, 640 + m:1280 + m]
        covered.append(every)
    return covered


def check_full_range(check, case, sets, per_frame):
    """A valid pixel has every hypothesis available from some pair that its row uses.

    Availability comes from the rectification coordinates of each frame's set, not from the model,
    and the case names how many rows must hold a pixel that misses some hypothesis.
    """
    wanted = case.get("full_range", {}).get("rows")
    if wanted is None:
        return
    partial_rows = 0
    for n, records in enumerate(per_frame):
        covered = pair_coverage(sets[n])
        limits = [range_limits(sets[n], pair) for pair in (0, 1)]
        for r in records:
            if r[0] & 0xFF != 1 or len(r) != ROW_WORDS:
                continue
            y, flags = r[2] & 0xFFFF, (r[3] >> 16) & 7
            if not flags & 1:
                continue
            available = np.zeros((640, sets[n].num_hypotheses), bool)
            for pair in (0, 1):
                if (flags >> (pair + 1)) & 1:
                    available |= covered[pair][y]
            full = available.all(axis=1)
            missing = [x for x in range(3, 637) if not full[x]]
            partial_rows += any(in_limits(flags, limits, x) for x in missing)
            fail_if_valid(check, f"frame {n} row {y}", row_depth(r), missing, "valid pixels miss some hypothesis")
    check.note(f"full range: {partial_rows} rows miss hypotheses inside the column limits")
    if partial_rows < wanted:
        check.fail(f"full range: {partial_rows} rows miss hypotheses inside the column limits, the case needs {wanted}")


def check_near_surface(check, case, per_frame):
    """No valid pixel of a near surface reads more than one step farther than the scene's truth."""
    spec = case.get("near_surface")
    if spec is None:
        return
    rig = case_rig(case)
    truth, occluded = ground_truth(rig, build_scene(rig, case["scene"]) + panels(rig, case["scene"]), rig["height"])
    seen = 0
    for n, records in enumerate(per_frame):
        for r in records:
            if r[0] & 0xFF != 1 or len(r) != ROW_WORDS:
                continue
            y = r[2] & 0xFFFF
            far = []
            for x, word in enumerate(row_depth(r)):
                if not (word >> 11) & 1 or occluded[y, x] or truth[y, x] < spec["h"]:
                    continue
                seen += 1
                if (word & 0x7FF) / 16.0 < truth[y, x] - 1:
                    far.append(x)
            if far:
                check.fail(f"frame {n} row {y}: {len(far)} near pixels read more than a step far, "
                           f"column {far[0]} at {(row_depth(r)[far[0]] & 0x7FF) / 16.0:.1f} steps "
                           f"for {truth[y, far[0]]:.1f}")
    check.note(f"near surface: {seen} valid pixels at {spec['h']} steps or nearer")
    if seen < spec["pixels"]:
        check.fail(f"near surface: {seen} valid pixels checked, the case needs {spec['pixels']}")


# PLAN
def check_clearance(regs, frame, name, model_times, bench_times):
    """Every row completion keeps off the nominal steps and slot starts on both sides."""
    boundaries = sorted(set(schedule(regs)[:regs.frame_height]
                            + [regs.row0_delay + n * regs.line_period for n in range(-8, 2 * regs.frame_height + 60)]))
    for r, (model, bench) in enumerate(zip(model_times, bench_times)):
        i = bisect.bisect_left(boundaries, model - EVENT_CLEARANCE)
        if i < len(boundaries) and boundaries[i] <= bench + EVENT_CLEARANCE:
            raise CaseError(f"frame {frame} {name}: row {r} completes at clock {model:.0f} in the model and "
                            f"{bench:.0f} on the bench, across the boundary at {boundaries[i]}")


def sensor_faults(frame, view, event):
    """Fault lines of the plan for one view and frame, and the torn row the sensor ports get."""
    faults = []
    torn = int(event.get("torn_row", -1))
    kind = event.get("torn_kind", "short_line")
    if kind not in TORN_KINDS:
        raise CaseError(f"frame {frame}: torn_kind {kind} unknown")
    if torn >= 0 and kind != "short_line":
        if kind == "long_line":
            pixels = int(event.get("long_pixels", 680))
            if not 640 < pixels < event.get("line_clocks", LINE * PCLK_CLOCKS) / PCLK_CLOCKS:
                raise CaseError(f"frame {frame}: a long line of {pixels} pixels is not above 640 and inside the line")
            faults.append((FAULT_LONG_ROW, torn, pixels))
        elif kind == "missing_lines":
            faults.append((FAULT_LAST_LINE, torn, 0))
        elif torn != 0:
            raise CaseError(f"frame {frame}: an LV pulse outside FV comes before row 0, so torn_row must be 0")
        else:
            faults.append((FAULT_STRAY_LV, 1, 0))
        torn = -1
    if "line_clocks" in event:
        pclks = round(event["line_clocks"] / PCLK_CLOCKS)
        if abs(pclks * PCLK_CLOCKS - event["line_clocks"]) > 1e-6 or pclks < 700:
            raise CaseError(f"frame {frame}: line_clocks {event['line_clocks']} is not a whole line of "
                            f"at least 700 PCLKs")
        faults.append((FAULT_LINE_LENGTH, pclks, 0))
    if "pause_row" in event:
        faults.append((FAULT_PAUSE, int(event["pause_row"]), int(round(event["pause_ns"] * 1000))))
    if "drop_gap_ns" in event:
        faults.append((FAULT_DROP_GAP, int(round(event["drop_gap_ns"] * 1000)), 0))
    return [(PLAN_FAULT, frame, view) + fault for fault in faults], torn


def action_clocks(action, sets):
    """Core clocks from the frame's trigger to an action, given as such or as clocks into a depth row's slot."""
    if "depth_row" in action:
        return schedule(sets[action["frame"]])[action["depth_row"] + 4] + action.get("into_row", 0)
    return action["at"]


def commit_pending(out, frame, count):
    """COMMIT as read after the next frame's writes went out during this frame: its sequence, and pending."""
    if frame + 1 >= count:
        raise CaseError(f"frame {frame}: a re-armed trigger needs a next frame")
    with open(os.path.join(out, "summary.json")) as f:
        sequences = [entry["sequence"] for entry in json.load(f)["frames"]]
    return (sequences[frame] << 16) | int(sequences[frame + 1] != sequences[frame])


# PLAN
def plan(case_path, out):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    events = frame_list(case)
    bench = case.get("bench", {})
    lines = [(PLAN_HEIGHT, height), (PLAN_FRAMES, len(events)), (PLAN_WIDTH, regs.trigger_width),
             (PLAN_I2C, int(bench.get("i2c") == "device")), (PLAN_HYPOTHESES, regs.num_hypotheses),
             (PLAN_HOST, int(bool(bench.get("host_ready"))))]
    if "powerup_reset" in bench:
        pulse = bench["powerup_reset"]
        if not 0 < pulse["after_ns"] < POWERUP_NS or pulse["low_ns"] <= 0:
            raise CaseError("powerup_reset must come inside the SDRAM power-up wait and last a while")
        lines.append((PLAN_POWERUP_RESET, int(pulse["after_ns"] * 1000), int(pulse["low_ns"] * 1000)))
    sensor_resets = []
    for frame, frame_events in enumerate(events):
        for view, name in enumerate(VIEW_NAMES):
            event = frame_events.get(name, {})
            offset = float(event.get("start_offset", 0.0))
            # keep the bench's margin from moving a row across a nominal boundary
            if (offset - math.floor(offset)) + MARGIN_CLOCKS / regs.line_period >= 1.0:
                raise CaseError(f"frame {frame} {name}: start offset {offset} too close to the next line")
            row0 = regs.row0_delay + offset * regs.line_period + MARGIN_CLOCKS
            delay = row0 - SENSOR_CLOCKS
            if delay < 0:
                raise CaseError(f"frame {frame} {name}: ROW0_DELAY {regs.row0_delay} too short for offset {offset}")
            drop = int(event.get("drop_row", -1))
            line = event.get("line_clocks", LINE * PCLK_CLOCKS)
            if event.get("by") == "sensor_reset":
                # reset the sensor FIFO this many clocks before the row would complete
                at = row0 + drop * line - float(event.get("reset_lead", 950))
                sensor_resets.append(dict(frame=frame, reset="sensor", view=name, at=at))
                drop = -1
            faults, torn = sensor_faults(frame, view, event)
            never = int(bool(event.get("never_starts", False)))

            # Rows that a slower line or a pause moves must stay as clear of the boundaries as row 0.
            stop = min([height] + [int(event[key]) for key in ("drop_row", "torn_row") if key in event])
            if "line_clocks" in event or "pause_row" in event:
                pause = event.get("pause_ns", 0.0) * 1000 / CORE_PS
                model_times = row_times(regs, event, stop)
                bench_times = [t + MARGIN_CLOCKS + (pause if r >= event.get("pause_row", height) else 0)
                               for r, t in enumerate(model_times)]
                check_clearance(regs, frame, name, model_times, bench_times)

            # the sensor must be idle again before the next trigger reaches it
            blank = (45 * height + 479) // 480
            lines_sent = height + (1 if torn == height else 0)
            gap = event.get("drop_gap_ns", 100e3) * 1e3 / CORE_PS
            if never:
                end = 0
            elif drop >= 0:
                end = row0 + drop * line + gap
            else:
                end = (delay + (FV_LEAD + 16 + lines_sent * line / PCLK_CLOCKS + FV_TAIL) * PCLK_CLOCKS
                       + blank * line + event.get("pause_ns", 0.0) * 1000 / CORE_PS)
            if end + 2 * LINE * PCLK_CLOCKS > regs.frame_period:
                raise CaseError(f"frame {frame} {name}: sensor busy until clock {end:.0f}, "
                                f"FRAME_PERIOD {regs.frame_period}")
            lines.append((PLAN_VIEW, frame, view, int(round(delay * CORE_PS)), drop, torn, never))
            lines += faults

    writes = []
    if "frames" in case:
        with open(os.path.join(out, "writes.hex")) as f:
            for line in f:
                frame, address, value = line.split()
                writes.append((int(frame, 16), int(address, 16), int(value, 16)))
    else:
        with open(os.path.join(out, "regs.hex")) as f:
            for line in f:
                address, value = line.split()
                writes.append((0, int(address, 16), int(value, 16)))
        writes.append((0, 0x0010, 1))
    for frame, address, value in writes:
        lines.append((PLAN_WRITE, frame, address, value))

    sets = active_sets(case, out, len(events))
    for action in actions(case) + sensor_resets:
        view = VIEW_NAMES.index(action["view"]) if "view" in action else 0
        align = action.get("align", {})
        align_view = VIEW_NAMES.index(align["view"]) + 1 if align else 0
        extra = int(round(align.get("after_fall_ns", 0) * 1000))
        if "stall" in action:
            kind, argument, extra = HOST_STALL, 0, int(round(action["stall"] * CORE_PS))
        elif action.get("rearm"):
            kind, argument = REARM, commit_pending(out, action["frame"], len(events))
        elif "control" in action:
            kind, argument = CONTROL_WRITE, int(action["control"])
        elif "board_reset" in action:
            kind = BOARD_RESET
            argument = int(action["board_reset"]) | (0x100 if action.get("usb_clock_stopped") else 0)
        elif "+" in action["reset"]:
            kind = RESET_MASK
            argument = sum(DOMAIN_BITS[d] for d in reset_domains(action))
        else:
            kind, argument = RESETS[action["reset"]], view
        clocks = action_clocks(action, sets)
        if kind in (CONTROL_WRITE, BOARD_RESET) and clocks >= sets[action["frame"]].frame_period:
            raise CaseError(f"frame {action['frame']}: a control write or board reset at clock {clocks} "
                            f"must begin before the next trigger")
        lines.append((PLAN_ACTION, action["frame"], kind, argument, int(round(clocks * CORE_PS)), align_view, extra))

    modes = frame_modes(case, len(events))
    lines.append((PLAN_TRAILERS, sum(1 for mode in modes if mode == "exact")))
    lines.append((PLAN_DEADLINE, int(round((regs.frame_period + 40_000) * CORE_PS))))
    with open(os.path.join(out, "plan.txt"), "w") as f:
        for line in lines:
            f.write(" ".join(str(x) for x in line + (0,) * (7 - len(line))) + "\n")
    with open(os.path.join(out, "variant.txt"), "w") as f:
        f.write(build_variant(case) + "\n")


# RESULT FILES
def split_records(words):
    records = []
    i = 0
    while i < len(words):
        if words[i] >> 16 != MAGIC >> 16:
            raise CaseError(f"expected records: word {i} is not a record header")
        length = ROW_WORDS if words[i] & 0xFF == 1 else TRAILER_WORDS
        records.append(words[i:i + length])
        i += length
    return records


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def expected_frames(case, out):
    with open(os.path.join(out, "summary.json")) as f:
        summary = json.load(f)
    if "frames" in case:
        frames = []
        for n, counts in enumerate(summary["frames"]):
            directory = os.path.join(out, f"frame{n}")
            frames.append(dict(counts, records=split_records(read_hex(os.path.join(directory, "records.hex"))),
                               reach_error=read_hex(os.path.join(directory, "reach_error.hex"))))
        return frames
    return [dict(summary, frame=1, sequence=1, records=split_records(read_hex(os.path.join(out, "records.hex"))),
                 reach_error=read_hex(os.path.join(out, "reach_error.hex")))]


def read_bench(out):
    bench = dict(records=[], triggers=[], counters=[], final=None, probes=[], errors=[], done=None,
                 timeout=[], host=None, row0=[], led=None, width=None, closed=[], actions=[], first=[],
                 sticky_clear=None)
    path = os.path.join(out, "bench.out")
    if not os.path.exists(path):
        raise CaseError("bench.out missing")
    with open(path) as f:
        for line in f:
            field = line.split()
            if not field:
                continue
            kind = field[0]
            if kind == "R":
                bench["records"].append((int(field[1]), [int(x, 16) for x in field[3:]]))
            elif kind == "T":
                bench["triggers"].append((int(field[1]), int(field[2]), int(field[3])))
            elif kind in ("C", "F"):
                entry = dict(time=int(field[1]), status=int(field[2]),
                             values=[int(x, 16) for x in field[3:]])
                if kind == "C":
                    bench["counters"].append(entry)
                else:
                    bench["final"] = entry
            elif kind == "P":
                bench["probes"].append(field[1:])
            elif kind == "E":
                bench["errors"].append(" ".join(field[2:]))
            elif kind == "X":
                bench["timeout"].append(" ".join(field[1:]))
            elif kind == "H":
                bench["host"] = [int(x) for x in field[1:]]
            elif kind == "Q":
                bench["closed"].append(dict(time=int(field[1]), number=int(field[2]), torn=int(field[3]),
                                            dropped=int(field[4])))
            elif kind == "K":
                bench["row0"].append((int(field[1]), int(field[2]), int(field[3])))
            elif kind == "Y":
                bench["width"] = int(field[2])
            elif kind == "L":
                bench["led"] = int(field[1], 16)
            elif kind == "A":
                bench["actions"].append(dict(time=int(field[1]), frame=int(field[2]), kind=int(field[3]),
                                             argument=int(field[4])))
            elif kind == "J":
                bench["first"].append(dict(time=int(field[1]), domain=field[2], event=field[3],
                                           delay_ps=int(field[4])))
            elif kind == "G":
                bench["sticky_clear"] = (int(field[1], 16), int(field[2], 16))
            elif kind == "D":
                bench["done"] = [int(x) for x in field[1:]]
    return bench


def active_sets(case, out, count):
    """The register set each frame was computed with, replayed from the model's write script."""
    regs = case_registers(case)
    if "frames" not in case:
        return [regs] * count
    nh = regs.num_hypotheses
    staged, active, pending = Registers(num_hypotheses=nh), Registers(num_hypotheses=nh), False
    script = []
    with open(os.path.join(out, "writes.hex")) as f:
        for line in f:
            frame, address, value = (int(x, 16) for x in line.split())
            script.append((frame, address, value))
    sets = []
    for n in range(count):
        for frame, address, value in script:
            if frame != n:
                continue
            if address == 0x0010:
                pending = pending or bool(value & 1)
            else:
                staged.write(address, value)
        if pending:
            active, pending = staged.copy(), False
        sets.append(active)
    return sets


def check_rearm(check, case, bench, sets, core_ns):
    """A re-arm given by depth row clears and sets CONTROL bit 0 inside that row's slot."""
    for action in actions(case):
        if not action.get("rearm") or "depth_row" not in action:
            continue
        n, y = action["frame"], action["depth_row"]
        where = f"frame {n} re-arm"
        triggers = [t for t in bench["triggers"] if t[1] == n]
        if not triggers:
            check.fail(f"{where}: no trigger of the frame")
            continue
        marks = {}
        for probe in bench["probes"]:
            if probe[1] in ("rearm_clear", "rearm_set") and int(probe[0]) >= triggers[0][0]:
                marks.setdefault(probe[1], (int(probe[0]) - triggers[0][0]) / core_ns)
        if len(marks) != 2:
            check.fail(f"{where}: CONTROL writes not logged")
            continue
        starts = schedule(sets[n])
        clear, armed = marks["rearm_clear"], marks["rearm_set"]
        check.note(f"{where}: bit 0 cleared at clock {clear:.0f} and set by {armed:.0f}, depth row {y} in "
                   f"{starts[y + 4]} to {starts[y + 5]}")
        if not starts[y + 4] <= clear < armed < starts[y + 5]:
            check.fail(f"{where}: bit 0 cleared at clock {clear:.0f} and set by {armed:.0f}, outside depth row {y} "
                       f"({starts[y + 4]} to {starts[y + 5]})")


def action_log(bench, frame, kind):
    """Start time of each logged action of one frame and kind, in ns."""
    return [a["time"] for a in bench["actions"] if a["frame"] == frame and a["kind"] == kind]


def probe_after(bench, name, time):
    return next((int(p[0]) for p in bench["probes"] if p[1] == name and int(p[0]) >= time), None)


def check_control_writes(check, case, bench, sets, core_ns, closed):
    """A control write ends before the next trigger, which takes the enable. Given by clock, it
    begins after the core closed its frame; given by depth row, it lies inside that row's slot."""
    for action in actions(case):
        if "control" not in action:
            continue
        n = action["frame"]
        where = f"frame {n} CONTROL = {action['control']}"
        started = action_log(bench, n, CONTROL_WRITE)
        triggers = [t[0] for t in bench["triggers"] if t[1] in (n, n + 1)]
        if not started or len(triggers) != 2:
            check.fail(f"{where}: write or triggers not logged")
            continue
        written = probe_after(bench, "control_written", started[0])
        if written is None or written >= triggers[1]:
            check.fail(f"{where}: write not done before trigger {n + 1}")
            continue
        begin, end = ((started[0] - triggers[0]) / core_ns, (written - triggers[0]) / core_ns)
        check.note(f"{where}: written from clock {begin:.0f} to {end:.0f} of the frame")
        if "depth_row" in action:
            y = action["depth_row"]
            starts = schedule(sets[n])
            if not starts[y + 4] <= begin < end < starts[y + 5]:
                check.fail(f"{where}: written outside depth row {y} ({starts[y + 4]} to {starts[y + 5]})")
        elif closed[n] is None or closed[n]["time"] >= started[0]:
            check.fail(f"{where}: write began before the core closed the frame")


def check_board_resets(check, case, bench, trailer_seen):
    """A board reset begins after its frame's trailer and the counter read that follows it."""
    for action in actions(case):
        if "board_reset" not in action:
            continue
        n = action["frame"]
        where = f"frame {n} board reset"
        started = action_log(bench, n, BOARD_RESET)
        trailers = [time for time, k in trailer_seen if k == n]
        if not started or not trailers:
            check.fail(f"{where}: reset or trailer not logged")
            continue
        reads = [c["time"] for c in bench["counters"] if c["time"] >= trailers[0]]
        if not reads or reads[0] > started[0]:
            check.fail(f"{where}: began before the counters were read after the trailer")
        ready = probe_after(bench, "board_ready", started[0])
        if ready is None:
            check.fail(f"{where}: the set was not written again")
        else:
            check.note(f"{where}: at {started[0]} ns, set written again by {ready} ns")
def check_powerup(check, case, bench):
    """The SDRAM's first command after the last board reset, where the case pulls reset_n during the wait."""
    if "powerup_reset" not in case.get("bench", {}):
        return
    first = [probe for probe in bench["probes"] if probe[1] == "sdram_first_command"]
    if len(first) != 1:
        check.fail(f"board reset: {len(first)} first SDRAM commands logged, expected 1")
        return
    released, running = int(first[0][2]) / 1000, int(first[0][3]) / 1000
    check.note(f"board reset: first SDRAM command {released:.0f} ns after reset_n rose, "
               f"{running:.0f} ns after its clock started")
    if released < POWERUP_NS or running < POWERUP_NS:
        check.fail(f"board reset: first SDRAM command {released:.0f} ns after reset_n rose and {running:.0f} ns "
                   f"after its clock started, the wait is {POWERUP_NS} ns")


def check_first_events(check, case, bench):
    """Delays from a reset release to the first event after it, where the case bounds them."""
    kinds = {"core": 1, "sdram": 2, "usb": 3, "sensor": 4}
    sensor_resets = [dict(frame=n, reset="sensor", view=name, first=event["first"])
                     for n, frame_events in enumerate(frame_list(case))
                     for name, event in frame_events.items() if event.get("by") == "sensor_reset" and "first" in event]
    for action in actions(case) + sensor_resets:
        first = action.get("first")
        if not first:
            continue
        domains = reset_domains(action)
        kind = RESET_MASK if len(domains) > 1 else kinds[action["reset"]]
        started = [a for a in bench["actions"] if a["frame"] == action["frame"] and a["kind"] == kind]
        domain = first.get("domain", action["reset"])
        if domain == "sensor":
            domain = f"sensor{VIEW_NAMES.index(action['view'])}"
        where = f"frame {action['frame']} {action['reset']} reset"
        if not started:
            check.fail(f"{where}: no action logged")
            continue
        releases = [j for j in bench["first"] if j["domain"] == domain and j["event"] == "release"
                    and j["time"] >= started[0]["time"]]
        if not releases:
            check.fail(f"{where}: no release of the {domain} domain logged")
            continue
        release = releases[0]["time"]
        seen = [j for j in bench["first"] if j["domain"] == domain and j["event"] == first["event"]
                and j["time"] >= release]
        if not seen or seen[0]["time"] - seen[0]["delay_ps"] // 1000 > release + 1:
            check.fail(f"{where}: no {first['event']} after the {domain} release")
            continue
        delay = seen[0]["delay_ps"] / 1000.0
        low, high = first["within_ns"]
        check.note(f"{where}: first {first['event']} {delay:.1f} ns after the {domain} domain left reset")
        if not low <= delay <= high:
            check.fail(f"{where}: first {first['event']} {delay:.1f} ns after the {domain} release, "
                       f"the case needs {low} to {high} ns")


# CHECKS
class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def xor(words):
    value = 0
    for word in words:
        value ^= word
    return value


def compare_record(check, where, got, expected):
    if len(got) != len(expected):
        check.fail(f"{where}: {len(got)} words, expected {len(expected)}")
        return False
    if got[7] != xor(got[:7]):
        check.fail(f"{where}: header XOR {got[7]:08x}, words 0 to 6 give {xor(got[:7]):08x}")
    bad = [i for i in range(len(got)) if i != 7 and got[i] != expected[i]]
    if bad:
        i = bad[0]
        check.fail(f"{where}: {len(bad)} words differ, first word {i}: {got[i]:08x}, expected {expected[i]:08x}")
        return False
    return True


def check_rows_before(check, where, rows_got, rows_want):
    """Rows that arrived before a reset: rows 0 upwards, word for word apart from word 5."""
    ys = [r[2] & 0xFFFF for r in rows_got]
    if ys != list(range(len(ys))):
        check.fail(f"{where}: rows before the reset {ys} are not 0 to {len(ys) - 1}")
    for r in rows_got:
        y = r[2] & 0xFFFF
        if y not in rows_want or len(r) != ROW_WORDS:
            check.fail(f"{where}: bad row record for row {y}")
            continue
        fixed = list(r)
        fixed[7] ^= r[5]
        fixed[5] = 0
        compare_record(check, f"{where} row {y}", fixed, rows_want[y])


def renumber(record, number):
    record = list(record)
    record[7] ^= record[1] ^ number
    record[1] = number
    return record


def check_case(case_path, out):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    check = Checker(case["name"])
    expected = expected_frames(case, out)
    bench = read_bench(out)
    modes = frame_modes(case, len(expected))
    restarts = numbering_restarts(case, modes)

    if bench["done"] is None:
        check.fail("bench did not finish (no final line in bench.out)")
    for text in bench["errors"]:
        check.fail(f"bench: {text}")
    for text in bench["timeout"]:
        check.fail(f"bench: {text}")
    if len(bench["triggers"]) != len(expected):
        check.fail(f"{len(bench['triggers'])} triggers, the plan has {len(expected)} frames")

    # row 0 completion against the model's timing
    for time, view, clocks in bench["row0"]:
        check.note(f"row 0 of view {view} complete at clock {clocks}")

    # triggers FRAME_PERIOD apart, except where a core or board reset stopped them
    core_ns = bench["width"] / regs.trigger_width / 1000 if bench["width"] else CORE_PS / 1000
    for (before, n, _), (after, _, _) in zip(bench["triggers"], bench["triggers"][1:]):
        if n < len(modes) and not restarts[n]:
            clocks = (after - before) / core_ns
            if abs(clocks - regs.frame_period) > 1.5:
                check.fail(f"triggers {n} and {n + 1} are {clocks:.1f} clocks apart, "
                           f"FRAME_PERIOD {regs.frame_period}")

    # records and closed frames to frames of the plan by the latest trigger with their frame number
    def owner_of(time, number):
        owner = None
        for trigger_time, index, trigger_number in bench["triggers"]:
            if trigger_time <= time and trigger_number == number:
                owner = index
        return owner if owner is not None and owner < len(expected) else None

    per_frame = [[] for _ in expected]
    trailer_seen = []
    for time, words in bench["records"]:
        if len(words) < 2:
            check.fail(f"record of {len(words)} words at {time} ns")
            continue
        owner = owner_of(time, words[1])
        if owner is None:
            check.fail(f"record with frame number {words[1]} at {time} ns matches no trigger")
            continue
        per_frame[owner].append(words)
        if words[0] & 0xFF == 2:
            trailer_seen.append((time, owner))

    # the core's own frame results, for cut frames whose trailer never arrives
    closed = [None] * len(expected)
    for entry in bench["closed"]:
        owner = owner_of(entry["time"], entry["number"])
        if owner is not None:
            closed[owner] = entry

    # frame numbers restart at 1 after a core or board reset
    number = [None] * len(expected)
    count = 0
    for n in range(len(expected)):
        count += 1
        number[n] = count
        if restarts[n]:
            count = 0
    renumbered = [number[n] != expected[n]["frame"] for n in range(len(expected))]

    # per-frame outcomes that the model does not report
    events = frame_list(case)
    sets = active_sets(case, out, len(expected))
    lost_views = []
    scheduled = []
    for n, frame in enumerate(expected):
        frame_events = [events[n].get(name, {}) for name in VIEW_NAMES]
        lost_views.append(sum(1 << v for v in range(3) if view_lost(frame_events[v], frame["usable"][v], height)))
        scheduled.append(any(schedule_error(sets[n], v, frame_events[v]) for v in range(3)))
        if scheduled[-1]:
            check.note(f"frame {n}: a slot start finds a live view without its rows (schedule error)")

    # A board reset comes after its frame's trailer, so it does not reach that frame's counter read.
    def since_core_reset(m):
        return max([k + 1 for k in range(m + 1) if modes[k] == "abandoned" or (restarts[k] and k < m)], default=0)

    counters = list(bench["counters"])
    for n, frame in enumerate(expected):
        got = per_frame[n]
        want = [renumber(r, number[n]) if renumbered[n] else r for r in frame["records"]]
        rows_want = {r[2] & 0xFFFF: r for r in want if r[0] & 0xFF == 1}
        rows_got = [r for r in got if r[0] & 0xFF == 1]
        trailers_got = [r for r in got if r[0] & 0xFF == 2]
        where = f"frame {n}"

        # header word 5: clocks from the trigger, rising along the frame
        last_clocks = 0
        for r in rows_got:
            if len(r) == ROW_WORDS and not last_clocks < r[5] < regs.frame_period:
                check.fail(f"{where} row {r[2] & 0xFFFF}: header word 5 = {r[5]} out of order or range")
            last_clocks = r[5] if len(r) == ROW_WORDS else last_clocks

        if modes[n] == "exact":
            if len(got) != len(want):
                check.fail(f"{where}: {len(rows_got)} rows and {len(trailers_got)} trailers, "
                           f"expected {len(want) - 1} rows and 1 trailer")
            for i, (g, w) in enumerate(zip(got, want)):
                label = f"{where} row {w[2] & 0xFFFF}" if w[0] & 0xFF == 1 else f"{where} trailer"
                fixed = list(g)
                if w[0] & 0xFF == 1 and len(g) == ROW_WORDS:
                    fixed[7] ^= g[5]
                    fixed[5] = 0
                compare_record(check, label, fixed, w)

        elif modes[n] == "dropped":
            if got:
                check.fail(f"{where}: {len(got)} records of a frame that found the ring full")
            else:
                check.note(f"{where}: dropped whole, no record arrived")
            if closed[n] is None:
                check.fail(f"{where}: the core did not close the frame")

        elif modes[n] == "disabled":
            if got:
                check.fail(f"{where}: {len(rows_got)} rows and {len(trailers_got)} trailers of a frame triggered "
                           f"with the depth output disabled")
            else:
                check.note(f"{where}: depth output disabled at the trigger, no record arrived")
            if closed[n] is None:
                check.fail(f"{where}: the core did not close the frame")

        elif modes[n] == "abandoned":
            if trailers_got:
                check.fail(f"{where}: trailer of a frame abandoned by a core reset")
            check_rows_before(check, where, rows_got, rows_want)
            check.note(f"{where}: {len(rows_got)} rows arrived before the core reset")

        else:
            # an sdram or usb reset discards the rest of the frame, its trailer too
            if trailers_got:
                check.fail(f"{where}: trailer of a frame cut by a reset")
            check_rows_before(check, where, rows_got, rows_want)
            if closed[n] is None:
                check.fail(f"{where}: the core did not close the frame")
            else:
                check.note(f"{where}: {len(rows_got)} rows arrived before the reset, the core closed the frame "
                           f"with {closed[n]['dropped']} rows dropped, torn {closed[n]['torn']}")

        # Counters read after the trailer. A trailer held back by the host can arrive after later
        # frames have completed, so the counters are judged against the frame that FRAME_NUMBER names.
        for t in trailers_got:
            if not counters:
                check.fail(f"{where}: no counter read after the trailer")
                break
            c = counters.pop(0)
            frame_number, invalid, degraded, dropped = c["values"][:4]
            if c["status"] != 0:
                check.fail(f"{where}: counter read status {c['status']}")
            m = n
            if frame_number != t[1]:
                later = owner_of(c["time"], frame_number)
                if later is not None and later > n and closed[later] is not None and closed[later]["time"] <= c["time"]:
                    m = later
                    check.note(f"{where}: trailer arrived after frame {m} completed, counters judged against it")
            judged = expected[m]
            want_counts = (number[m], judged["invalid"], judged["degraded"],
                           t[4] & 0xFFFF if m == n else judged["dropped"])
            if (frame_number, invalid, degraded, dropped) != want_counts:
                check.fail(f"{where}: FRAME_NUMBER, INVALID_PIXELS, DEGRADED_PIXELS, DROPPED_ROWS = "
                           f"{(frame_number, invalid, degraded, dropped)}, expected {want_counts}")
            # DROPPED_FRAMES moves when the bridge takes a trailer, so a read that follows this
            # trailer may already count the frames skipped by later trailers sent before its reply
            latest = max([k for time, k in trailer_seen if time <= c["time"]] + [n])
            fewest, most = sorted((cut_before(modes, restarts, n + 1), cut_before(modes, restarts, latest + 1)))
            if not fewest <= c["values"][5] <= most:
                check.fail(f"{where}: DROPPED_FRAMES {c['values'][5]} after the trailer, expected "
                           f"{fewest} to {most} frames lost before the trailers taken by then")
            if fewest > 0 and not (c["values"][6] >> 7) & 1:
                check.fail(f"{where}: STICKY frame dropped bit clear after the trailer, with {fewest} frames lost")
            # view states and lost bits, while no later trigger has started the next frame
            if m + 1 >= len(bench["triggers"]) or c["time"] < bench["triggers"][m + 1][0]:
                status_now, sticky_now = c["values"][7], c["values"][6]
                states = [(status_now >> (2 * v)) & 3 for v in range(3)]
                want_states = [2 if (lost_views[m] >> v) & 1 else 1 for v in range(3)]
                if states != want_states:
                    check.fail(f"{where}: STATUS view states {states} after the trailer, expected {want_states}")
                want_lost = 0
                for k in range(since_core_reset(m), m + 1):
                    want_lost |= lost_views[k]
                if (sticky_now >> 3) & 7 != want_lost:
                    check.fail(f"{where}: STICKY view lost bits {(sticky_now >> 3) & 7:03b} after the trailer, "
                               f"expected {want_lost:03b}")
            want_schedule = any(scheduled[since_core_reset(m):m + 1])
            if (c["values"][6] >> 8) & 1 != want_schedule:
                check.fail(f"{where}: STICKY schedule error bit {(c['values'][6] >> 8) & 1} after the trailer, "
                           f"expected {int(want_schedule)}")

    # final registers: only frames after the last core reset count
    final = bench["final"]
    if final is None:
        check.fail("no final register read")
    else:
        start = max([n + 1 for n in range(len(expected)) if restarts[n]], default=0)
        values = final["values"]
        sticky, status, commit, control = values[6], values[7], values[8], values[9]
        reach = 0
        lost = 0
        for n in range(start, len(expected)):
            for bits in expected[n]["reach_error"]:
                reach |= bits
            lost |= lost_views[n]
        if sticky & 7 != reach:
            check.fail(f"STICKY reach error bits {sticky & 7:03b}, model {reach:03b}")
        if (sticky >> 3) & 7 != lost:
            check.fail(f"STICKY view lost bits {(sticky >> 3) & 7:03b}, model {lost:03b}")
        # a cut frame has no trailer, so the core's own result stands in for it
        trailers = [r for r in sum(per_frame[start:], []) if r[0] & 0xFF == 2]
        cut = [closed[n] for n in range(start, len(expected))
               if modes[n] in ("cut", "dropped", "disabled") and closed[n] is not None]
        dropped_any = any(t[4] & 0xFFFF for t in trailers) or any(c["dropped"] for c in cut)
        torn_frames = sum((t[3] >> 20) & 1 for t in trailers) + sum(c["torn"] for c in cut)
        if (sticky >> 6) & 1 != int(bool(dropped_any)):
            check.fail(f"STICKY row dropped bit {(sticky >> 6) & 1} although {'some' if dropped_any else 'no'} "
                       f"frame counts a dropped row")
        if bench["led"] is not None:
            led = bench["led"]
            want_error = int(bool(sticky & 0x1FF))
            if (led >> 3) & 1 != want_error:
                check.fail(f"LED 3 is {(led >> 3) & 1} with STICKY {sticky:03x}")
            if (led >> 1) & 1 != int(status & 3 == 1):
                check.fail(f"LED 1 is {(led >> 1) & 1} with the reference state {status & 3}")
        cut_frames = cut_before(modes, restarts, len(expected))
        if (sticky >> 7) & 1 != int(cut_frames > 0):
            check.fail(f"STICKY frame dropped bit {(sticky >> 7) & 1} with {cut_frames} frames lost")
        want_schedule = any(scheduled[start:])
        if (sticky >> 8) & 1 != want_schedule:
            check.fail(f"STICKY schedule error bit {(sticky >> 8) & 1}, expected {int(want_schedule)}")
        last = expected[-1]
        for v, u in enumerate(last["usable"]):
            state = (status >> (2 * v)) & 3
            if state != (2 if (lost_views[-1] >> v) & 1 else 1):
                check.fail(f"STATUS view {v} state {state} after a frame with U = {u}")
        if (status >> 8) & 3 != 3:
            check.fail(f"STATUS {status:03x}: PLL or SDRAM not ready at the end")
        if commit != (last["sequence"] << 16):
            check.fail(f"COMMIT reads {commit:08x}, expected sequence {last['sequence']} and nothing pending")
        if control != 2:
            check.fail(f"CONTROL reads {control:x} at the end, expected 2")
        if values[5] != cut_frames:
            check.fail(f"DROPPED_FRAMES {values[5]}, {cut_frames} frames lost since the last core or board reset")
        if values[4] != torn_frames:
            check.fail(f"TORN_FRAMES {values[4]}, {torn_frames} frames torn")
    if bench["done"] is not None and bench["sticky_clear"] is None:
        check.fail("no STICKY clear logged")
    check_first_events(check, case, bench)
    check_rearm(check, case, bench, sets, core_ns)
    check_control_writes(check, case, bench, sets, core_ns, closed)
    check_board_resets(check, case, bench, trailer_seen)
    check_powerup(check, case, bench)
    check_range_band(check, case, sets, per_frame)
    check_full_range(check, case, sets, per_frame)
    check_near_surface(check, case, per_frame)
    return check


def listed_misses(name):
    """Failures this case is known to show, from misses.tsv: case, start of the failure text, reason."""
    misses = []
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "misses.tsv")
    with open(path) as f:
        rows = f.read().splitlines()
    if not rows or rows[0].split("\t") != ["case", "failure", "reason"]:
        raise CaseError(f"{path} does not start with the header case, failure, reason")
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CaseError(f"{path}:{number} has {len(fields)} fields, expected 3")
        if fields[0] == name:
            misses.append((fields[1], fields[2]))
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scenario.py")
    parser.add_argument("command", choices=("plan", "check"))
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args(argv)
    try:
        if args.command == "plan":
            plan(args.case, args.out)
            return 0
        check = check_case(args.case, args.out)
        misses = listed_misses(check.name)
    except (CaseError, OSError, ValueError, KeyError) as error:
        print(f"{os.path.basename(args.case)}: FAIL {error}")
        return 1
    # A listed miss is reported but does not fail the run; one that is no longer seen does.
    seen = [(text, reason) for text, reason in misses if any(f.startswith(text) for f in check.failures)]
    failures = [f for f in check.failures if not any(f.startswith(text) for text, _ in misses)]
    failures += [f"listed miss no longer seen: {text}" for text, _ in misses if (text, _) not in seen]
    with open(os.path.join(args.out, "check.txt"), "w") as f:
        for text in check.notes:
            f.write(f"note: {text}\n")
        for text, reason in seen:
            f.write(f"MISS: {text} ({reason})\n")
        for text in failures:
            f.write(f"FAIL: {text}\n")
    for text, reason in seen:
        print(f"{check.name}: MISS {text} (listed: {reason})")
    for text in failures[:20]:
        print(f"{check.name}: FAIL {text}")
    verdict = "FAIL" if failures else ("PASS with listed misses" if seen else "PASS")
    print(f"{check.name}: {verdict} ({len(failures)} failures, {len(seen)} listed misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
