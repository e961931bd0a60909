"""Stimulus and expected view results for the sequencer and capture testbench."""
import argparse
import os
import random
import sys

import numpy as np

HEIGHT = 16
LINE_PERIOD = 2381
ROW0_DELAY = 12000
FRAME_PERIOD = 84000
TRIGGER_WIDTH = 75
PPM = (0.0, 80.0, -60.0)
VIEWS = 3
NONE = -1

# offsets, drop rows, torn rows, never starts, core reset clock, checked, sensor reset (view, row)
FRAMES = [
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, -2, 2), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((2, -1, -2), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, -4, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, 0, 4), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((-4, 0, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, 1, 0), (NONE, NONE, 9), (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, 0, -1), (NONE,) * 3, (NONE, 5, NONE), (0, 0, 0), 0, 1),
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1, (2, 6)),
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (1, 0, 0), 0, 1),
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 30000, 0),
    ((0, 0, 0), (NONE,) * 3, (NONE,) * 3, (1, 1, 1), 0, 1),     # sensors still busy after the reset
    ((1, -1, 0), (NONE,) * 3, (NONE,) * 3, (0, 0, 0), 0, 1),
    ((0, 0, 0), (NONE,) * 3, (NONE, NONE, HEIGHT), (0, 0, 0), 0, 1),    # wide sends one line too many
]


def reach_tables():
    wave = (1, 2, 3, 4, 3, 2)
    b = np.array([[wave[(j + 2 * v) % 6] for j in range(480)] for v in range(VIEWS)])
    a = np.array([[1 + (j + v) % 3 for j in range(480)] for v in range(VIEWS)])
    return a, b


# SPEC-DERIVED EXPECTATION
def spec_usable(offset, drop, torn, never):
    if never or not -1 <= offset + 1 <= 3:
        return 0
    return min([HEIGHT] + [r for r in (drop, torn) if r != NONE])


def spec_rows(usable, b):
    rect = np.zeros((VIEWS, HEIGHT), bool)
    for v in range(VIEWS):
        for j in range(HEIGHT):
            rect[v, j] = min(HEIGHT - 1, j + b[v, j] + 1) < usable[v]
    depth = []
    for y in range(HEIGHT):
        window = [all(0 <= j < HEIGHT and rect[v, j] for j in range(y - 3, y + 4)) for v in range(VIEWS)]
        ref = window[0]
        depth.append(int(ref) | int(ref and window[1]) << 1 | int(ref and window[2]) << 2)
    return rect, depth


# MODEL EXPECTATION
def model_rows(frame, a, b):
    from alphard.regs import Registers
    from alphard.frame import usable_rows, rect_rows, depth_rows
    regs = Registers(frame_period=FRAME_PERIOD, line_period=LINE_PERIOD, row0_delay=ROW0_DELAY,
                     trigger_width=TRIGGER_WIDTH, frame_height=HEIGHT)
    regs.reach_a = np.zeros((VIEWS, 480), np.int64) + a
    regs.reach_b = np.zeros((VIEWS, 480), np.int64) + b
    offsets, drops, torns, nevers = frame[:4]
    drops = list(drops)
    if len(frame) > 6:
        # a sensor-side reset inside a row ends the view like a PCLK drop there
        drops[frame[6][0]] = frame[6][1]
    usable = []
    for v in range(VIEWS):
        event = dict(start_offset=offsets[v], line_clocks=800 * 75.0 / 25.2 / (1 + PPM[v] * 1e-6))
        if drops[v] != NONE:
            event["drop_row"] = drops[v]
        if torns[v] != NONE:
            event["torn_row"] = torns[v]
        if nevers[v]:
            event["never_starts"] = True
        usable.append(usable_rows(regs, v, event))
    return usable, rect_rows(regs, usable), [int(x) for x in depth_rows(regs, usable)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(7)
    for v in range(VIEWS):
        with open(os.path.join(args.out, f"raw{v}.hex"), "w") as f:
            f.writelines(f"{rng.randrange(256):02x}\n" for _ in range(HEIGHT * 640))

    a, b = reach_tables()
    with open(os.path.join(args.out, "reach.hex"), "w") as f:
        for v in range(VIEWS):
            for j in range(512):
                f.write(f"{(a[v, j] << 6 | b[v, j]) if j < 480 else 0:03x}\n")

    scenario, expect = [], []
    mismatches = 0
    for number, frame in enumerate(FRAMES):
        offsets, drops, torns, nevers, reset_at, checked = frame[:6]
        sensor_view, sensor_row = frame[6] if len(frame) > 6 else (NONE, 0)
        sensor_clock = ROW0_DELAY + int((sensor_row + 0.5) * LINE_PERIOD) - 950 if sensor_view != NONE else 0
        scenario += list(offsets) + list(drops) + list(torns) + list(nevers) + [reset_at, checked,
                                                                              sensor_view, sensor_clock]
        stops = [sensor_row if v == sensor_view else drops[v] for v in range(VIEWS)]
        usable = [spec_usable(offsets[v], stops[v], torns[v], nevers[v]) for v in range(VIEWS)]
        rect, depth = spec_rows(usable, b)
        model_usable, model_rect, model_depth = model_rows(frame, a, b)
        if checked and (list(model_usable) != usable or not np.array_equal(model_rect, rect)
                        or model_depth != depth):
            print(f"frame {number}: model {model_usable} {model_depth} against spec {usable} {depth}")
            mismatches += 1
        bits = [sum(int(model_rect[v][j]) << v for v in range(VIEWS)) for j in range(HEIGHT)]
        expect += list(model_usable) + bits + model_depth
    with open(os.path.join(args.out, "scenario.hex"), "w") as f:
        f.writelines(f"{x & 0xFFFFFFFF:08x}\n" for x in scenario)
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.writelines(f"{x & 0xFFFFFFFF:08x}\n" for x in expect)
    print(f"gen: {len(FRAMES)} frames, expectations from alphard.frame, "
          f"{mismatches} disagreements with the spec-derived figures")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
