import argparse
import json
import math
import sys

import numpy as np

from . import WIDTH, MAX_HEIGHT, NUM_VIEWS, NUM_HYPOTHESES
from .cost import SIGMA, hypothesis_table
from .regs import Registers, ViewCalibration
from .rectify import coordinates

SLOT_CLOCKS = 2160
PIXEL_CLOCKS = 3
RIG_STEPS = 63  # hypothesis steps from rho_min to rho_max
RAW_ROWS = 50
LATENCY_LIMIT = 112_500  # 1.5 ms of 75 MHz clocks
TRAILER_CLOCKS = 64
COPY_LEAD = 12  # register copy ahead of the trigger
EXCL_MAX = 255
CORE_HZ = 75e6


class CalibrationError(Exception):
    pass


# RIG GEOMETRY
def rotation(roll_deg=0.0, pitch_deg=0.0, yaw_deg=0.0):
    r, p, y = (math.radians(a) for a in (roll_deg, pitch_deg, yaw_deg))
    rz = np.array([[math.cos(r), -math.sin(r), 0], [math.sin(r), math.cos(r), 0], [0, 0, 1]])
    rx = np.array([[1, 0, 0], [0, math.cos(p), -math.sin(p)], [0, math.sin(p), math.cos(p)]])
    ry = np.array([[math.cos(y), 0, math.sin(y)], [0, 1, 0], [-math.sin(y), 0, math.cos(y)]])
    return rz @ rx @ ry


def load_rig(rig, height=None, crop_top=0):
    """Rig dictionary with a frame window applied: rows crop_top .. crop_top + height - 1 of the sensor."""
    if isinstance(rig, str):
        with open(rig) as f:
            rig = json.load(f)
    rig = json.loads(json.dumps(rig))
    rig["height"] = int(height or rig.get("height", MAX_HEIGHT))
    rig["rectified"]["cy"] -= crop_top
    for view in rig["views"]:
        view["cy"] -= crop_top
    return rig


def view_rotation(view):
    return rotation(*view.get("rotation_deg", [0.0, 0.0, 0.0]))


def rectified_matrix(rig):
    r = rig["rectified"]
    return np.array([[r["f"], 0, r["cx"]], [0, r["f"], r["cy"]], [0, 0, 1.0]])


def baselines(rig):
    return [abs(rig["views"][v]["position"][0] - rig["views"][0]["position"][0]) for v in (1, 2)]


def hypothesis_geometry(rig):
    """o_k and s_k per pair, and the inverse depth of hypothesis 0 and its step as seen by the wide pair.

    The rig's range spans the 64 hypotheses of the first image. A larger hypothesis count keeps the
    step and carries the range on past rho_max, so a scene's steps mean the same at 64 and at 70.
    """
    f = rig["rectified"]["f"]
    rho0, rho_max = rig["rho_min"], rig["rho_max"]
    step = (rho_max - rho0) / RIG_STEPS
    offsets, steps = [], []
    for sigma, base in zip((1, -1), baselines(rig)):
        offsets.append(int(round(256 * sigma * f * base * rho0)))
        steps.append(int(round(256 * f * base * step)))
    wide = baselines(rig)[1]
    return offsets, steps, -offsets[1] / (256 * f * wide), steps[1] / (256 * f * wide)


def _fixed(value, frac, bits, signed, name):
    q = int(round(value * (1 << frac)))
    lo, hi = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not lo <= q <= hi:
        raise CalibrationError(f"{name} = {value} does not fit its {bits}-bit register")
    return q


# REACH TABLES
def reach_tables(regs):
    height = regs.frame_height
    a = np.zeros((NUM_VIEWS, MAX_HEIGHT), np.int64)
    b = np.zeros((NUM_VIEWS, MAX_HEIGHT), np.int64)
    x = np.arange(WIDTH)
    for v in range(NUM_VIEWS):
        for j in range(height):
            c = coordinates(regs.views[v], x, np.full(WIDTH, j))
            inside = c["ok"] & (c["u0"] >= 0) & (c["u0"] <= WIDTH - 2) & (c["v0"] >= 0) & (c["v0"] <= height - 2)
            if inside.any():
                a[v, j] = max(0, j - int(c["v0"][inside].min()))
                b[v, j] = max(0, int(c["v0"][inside].max()) - j)
            elif j:
                a[v, j], b[v, j] = a[v, j - 1], b[v, j - 1]
        a[v, height:] = a[v, height - 1]
        b[v, height:] = b[v, height - 1]
    return a, b


def monotone_envelope(a, b, height):
    """Widen the reach of rows 0 .. height - 1 until j - a(j) and j + b(j) never decrease."""
    a = a.copy()
    b = b.copy()
    j = np.arange(height)
    for v in range(a.shape[0]):
        top = np.minimum.accumulate((j - a[v, :height])[::-1])[::-1]
        bottom = np.maximum.accumulate(j + b[v, :height])
        a[v, :height] = j - top
        b[v, :height] = bottom - j
        a[v, height:] = a[v, height - 1]
        b[v, height:] = b[v, height - 1]
    return a, b


# FRAME SCHEDULE
def validity_delay(nh):
    """Clocks from a pixel's SGM result to its depth word: the claim reach NH + 1 and 7 pixels of margin."""
    return PIXEL_CLOCKS * (nh + 8)


def nominal_row(regs, t):
    return (t - regs.row0_delay) // regs.line_period + 1


def row_delay(regs, s):
    return int(max(regs.reach_b[v, s] for v in range(NUM_VIEWS))) + 5


def schedule(regs):
    """Start clock of every row slot 0 .. H + 3."""
    height = regs.frame_height
    starts = []
    for s in range(height + 4):
        if s < height:
            t = max(0, regs.row0_delay + (s + row_delay(regs, s) - 1) * regs.line_period)
            if s:
                t = max(t, starts[-1] + SLOT_CLOCKS)
        else:
            t = starts[-1] + SLOT_CLOCKS
        starts.append(t)
    return starts


def budgets(regs):
    height = regs.frame_height
    starts = schedule(regs)
    raw_rows = 0
    for s in range(height):
        n_end = nominal_row(regs, starts[s] + SLOT_CLOCKS)
        for v in range(NUM_VIEWS):
            raw_rows = max(raw_rows, (n_end + 3) - (s - int(regs.reach_a[v, s])) + 1)
    delay = validity_delay(regs.num_hypotheses)
    latency = 0
    for y in range(height):
        arrival = regs.row0_delay + (y - 3) * regs.line_period
        latency = max(latency, starts[y + 4] + SLOT_CLOCKS + delay - arrival)
    frame_end = starts[height + 3] + SLOT_CLOCKS + delay
    return dict(raw_rows=raw_rows, latency_clocks=latency, latency_ms=latency / CORE_HZ * 1e3,
                frame_end=frame_end, trailer_end=frame_end + TRAILER_CLOCKS,
                max_delay=max(row_delay(regs, s) for s in range(height)))


# PARTNER SHIFTS
def shift_windows(regs):
    """Refuse a pair whose shifts leave the lanes of its cost unit at the set's hypothesis count.

    The unit holds NH + 3 integer shifts from m_min - 1, and one clock phase of ceil(NH / 3)
    hypotheses reads ceil(NH / 3) + 2 of them.
    """
    nh = regs.num_hypotheses
    lanes = (nh + 2) // 3
    for pair, name in enumerate(("narrow", "wide")):
        m, _ = hypothesis_table(regs.offset(pair), regs.step(pair), SIGMA[pair], nh)
        needed = int(m.max() - m.min()) + 3
        if needed > nh + 3:
            raise CalibrationError(f"{name} pair needs {needed} shifts at {nh} hypotheses, "
                                   f"its unit holds {nh + 3}")
        phase = int(np.abs(m[lanes - 1:] - m[:nh - lanes + 1]).max()) + 3
        if phase > lanes + 2:
            raise CalibrationError(f"{name} pair: {lanes} hypotheses of one clock need {phase} shifts "
                                   f"at {nh} hypotheses, a clock phase reads {lanes + 2}")


def reach_limits(regs, pair, width=WIDTH, nh=None):
    """Columns x_lo .. x_hi at which the pair has all three SADs of every hypothesis inside the image."""
    m, _ = hypothesis_table(regs.offset(pair), regs.step(pair), SIGMA[pair], nh or regs.num_hypotheses)
    return 4 - int(m.min()), width - 5 - int(m.max())


def lost_partner_bands(regs):
    """Columns inside the 3-column border that the remaining pair leaves short of the full range,
    per lost partner. The rectified partner pixels are taken as all valid."""
    x = np.arange(3, WIDTH - 3)
    bands = {}
    for lost, remaining in (("narrow", 1), ("wide", 0)):
        lo, hi = reach_limits(regs, remaining)
        bands[lost] = int(np.count_nonzero((x < lo) | (x > hi)))
    return bands


def check(regs):
    """Raise CalibrationError when a register set breaks a rule of the specification."""
    height = regs.frame_height
    if not 8 <= height <= MAX_HEIGHT:
        raise CalibrationError(f"frame height {height} outside 8 .. 480")
    for name in ("step_narrow", "step_wide"):
        if not 1 <= getattr(regs, name) <= 256:
            raise CalibrationError(f"{name} = {getattr(regs, name)} breaks 1 <= s_k <= 256 (|s_k| <= 1 pixel)")
    for name in ("offset_narrow", "offset_wide"):
        if not -32768 <= getattr(regs, name) <= 32767:
            raise CalibrationError(f"{name} = {getattr(regs, name)} does not fit 16 bits")
    if not 1 <= regs.p1 < regs.p2 <= 256:
        raise CalibrationError(f"P1 = {regs.p1}, P2 = {regs.p2} break 1 <= P1 < P2 <= 256")
    shift_windows(regs)

    # 32-bit ray sums
    corners = [(x, y) for x in (0, WIDTH - 1) for y in (0, height - 1)]
    for v, view in enumerate(regs.views):
        for row in range(3):
            m0, m1, m2 = view.m[3 * row:3 * row + 3]
            for x, y in corners:
                for partial in (m0 * x, m1 * y, m0 * x + m1 * y, m0 * x + m2, m1 * y + m2, m0 * x + m1 * y + m2):
                    if not -(1 << 31) <= partial < (1 << 31):
                        raise CalibrationError(f"view {v}: ray sum of row {row} overflows 32 bits at ({x}, {y})")

    # reach tables
    for v in range(NUM_VIEWS):
        a = regs.reach_a[v]
        b = regs.reach_b[v]
        if (a > 63).any() or (b > 63).any() or (a < 0).any() or (b < 0).any():
            raise CalibrationError(f"view {v}: reach exceeds the 6-bit field (a up to {a.max()}, b up to {b.max()})")
        j = np.arange(MAX_HEIGHT)
        if (np.diff(j - a) < 0).any():
            raise CalibrationError(f"view {v}: j - a(j) decreases at row {int(np.argmax(np.diff(j - a) < 0)) + 1}")
        if (np.diff(j + b) < 0).any():
            raise CalibrationError(f"view {v}: j + b(j) decreases at row {int(np.argmax(np.diff(j + b) < 0)) + 1}")

    # schedule
    figures = budgets(regs)
    if figures["raw_rows"] > RAW_ROWS:
        raise CalibrationError(f"raw buffer needs {figures['raw_rows']} rows, {RAW_ROWS} available")
    if figures["latency_clocks"] > LATENCY_LIMIT:
        raise CalibrationError(f"latency {figures['latency_ms']:.3f} ms above the 1.5 ms limit")
    copy_clock = regs.frame_period - COPY_LEAD
    if figures["trailer_end"] >= copy_clock:
        raise CalibrationError(f"frame trailer leaves at clock {figures['trailer_end']}, not before the "
                               f"register copy at {copy_clock}")
    return figures


# CALIBRATION
def calibrate(rig, nh=NUM_HYPOTHESES, registers=None):
    regs = Registers(num_hypotheses=nh)
    regs.frame_height = rig["height"]
    for key, value in rig.get("timing", {}).items():
        setattr(regs, key, value)
    for key, value in (registers or {}).items():
        setattr(regs, key, value)

    k_inv = np.linalg.inv(rectified_matrix(rig))
    views = []
    for v, view in enumerate(rig["views"]):
        m = view_rotation(view) @ k_inv
        views.append(ViewCalibration(
            m=[_fixed(value, 26, 32, True, f"view {v} M") for value in m.ravel()],
            k1=_fixed(view.get("k1", 0.0), 16, 18, True, f"view {v} k1"),
            k2=_fixed(view.get("k2", 0.0), 16, 18, True, f"view {v} k2"),
            k3=_fixed(view.get("k3", 0.0), 16, 18, True, f"view {v} k3"),
            tangential1=_fixed(view.get("p1", 0.0), 16, 18, True, f"view {v} p1"),
            tangential2=_fixed(view.get("p2", 0.0), 16, 18, True, f"view {v} p2"),
            fx=_fixed(view["fx"], 6, 16, False, f"view {v} fx"),
            fy=_fixed(view["fy"], 6, 16, False, f"view {v} fy"),
            cx=_fixed(view["cx"], 4, 14, False, f"view {v} cx"),
            cy=_fixed(view["cy"], 4, 14, False, f"view {v} cy")))
    regs.views = views

    offsets, steps, _, _ = hypothesis_geometry(rig)
    if offsets[0] < 0 or offsets[1] > 0:
        raise CalibrationError(f"rho_min = {rig['rho_min']} gives offsets {offsets[0]} (narrow) and {offsets[1]} "
                               f"(wide), the full range at the image edges needs o_narrow >= 0 >= o_wide")
    regs.offset_narrow, regs.offset_wide = offsets
    regs.step_narrow, regs.step_wide = steps
    for name, step in (("step_narrow", steps[0]), ("step_wide", steps[1])):
        if not 1 <= step <= 256:
            raise CalibrationError(f"{name} = {step} breaks 1 <= s_k <= 256 (|s_k| <= 1 pixel)")

    # Clamp the exclusion to its 8-bit field. At s_k = 1 the exact 256 would read as 0, and
    # 255 excludes every other hypothesis just the same.
    regs.excl_narrow = min(EXCL_MAX, -(-256 // steps[0]))
    regs.excl_wide = min(EXCL_MAX, -(-256 // steps[1]))

    regs.reach_a, regs.reach_b = monotone_envelope(*reach_tables(regs), regs.frame_height)
    check(regs)
    return regs


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m alphard.calib")
    parser.add_argument("rig")
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int)
    parser.add_argument("--crop-top", type=int, default=0)
    parser.add_argument("--hypotheses", type=int, default=NUM_HYPOTHESES)
    args = parser.parse_args(argv)
    try:
        rig = load_rig(args.rig, args.height, args.crop_top)
        regs = calibrate(rig, args.hypotheses)
    except (CalibrationError, KeyError, ValueError) as error:
        print(f"calib: rig refused: {error}", file=sys.stderr)
        return 1
    figures = budgets(regs)
    bands = lost_partner_bands(regs)
    with open(args.out, "w") as f:
        json.dump(regs.to_dict(), f, indent=1)
    print(f"calib: {regs.num_hypotheses} hypotheses, D up to {figures['max_delay']}, "
          f"raw buffer {figures['raw_rows']} of {RAW_ROWS} rows, latency {figures['latency_ms']:.3f} ms, last row at clock {figures['frame_end']}, "
          f"trailer at clock {figures['trailer_end']}, "
          f"invalid band {bands['narrow']} columns with the narrow view lost, {bands['wide']} with the wide view lost")
    return 0


if __name__ == "__main__":
    sys.exit(main())
