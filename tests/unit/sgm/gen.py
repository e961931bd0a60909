#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

from alphard.sgm import aggregate
from alphard.vectors import pack_fast, write_lines

WIDTH = 640


def hypotheses_from_package(path):
    text = open(path).read()
    match = re.search(r"NUM_HYPOTHESES\s*=\s*(\d+)", text)
    if not match:
        sys.exit(f"gen.py: NUM_HYPOTHESES not found in {path}")
    return int(match.group(1))


def frames(nh, rng):
    shape = (6, WIDTH, nh)
    x = np.arange(WIDTH)[None, :, None]
    y = np.arange(6)[:, None, None]
    h = np.arange(nh)[None, None, :]

    # name, cost volume, P1, P2
    yield "random", rng.integers(0, 256, shape), 10, 120
    yield "random_p2_max", rng.integers(0, 256, shape), 255, 256
    yield "random_p1_min", rng.integers(0, 256, shape), 1, 2
    yield "extremes", rng.choice([0, 255], shape), 37, 256
    yield "constant_max", np.full(shape, 255), 200, 256
    yield "constant_zero", np.zeros(shape, int), 5, 50
    yield "ramp_hypothesis", np.broadcast_to((h * 4) % 256, shape), 8, 96
    yield "ramp_diagonal", np.broadcast_to((x + 3 * y + 5 * h) % 256, shape), 16, 64
    valley = np.abs(h - (x // 20 + 2 * y) % nh) * 6
    yield "valley", np.broadcast_to(np.minimum(valley, 255), shape), 3, 40
    yield "smooth_noise", np.clip(valley + rng.integers(0, 40, shape), 0, 255), 7, 150


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--package", default="rtl/alphard_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    nh = hypotheses_from_package(args.package)
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cost_lines, sum_lines, frame_lines, names = [], [], [], []
    for name, cost, p1, p2 in frames(nh, rng):
        cost = np.ascontiguousarray(cost, dtype=np.int32)
        assert 1 <= p1 < p2 <= 256 and cost.min() >= 0 and cost.max() <= 255
        total = aggregate(cost, p1, p2)
        assert total.max() < 2048
        cost_lines += pack_fast(cost, 8)
        sum_lines += pack_fast(total, 12)
        frame_lines.append(f"{cost.shape[0]:03x}{p1:03x}{p2:03x}")
        names.append(name)

    write_lines(os.path.join(args.out, "cost.hex"), cost_lines)
    write_lines(os.path.join(args.out, "sum.hex"), sum_lines)
    write_lines(os.path.join(args.out, "frames.hex"), frame_lines)
    write_lines(os.path.join(args.out, "frames.txt"), names)
    print(f"gen.py: {len(names)} frames, {len(cost_lines)} pixels, {nh} hypotheses")


if __name__ == "__main__":
    main()
