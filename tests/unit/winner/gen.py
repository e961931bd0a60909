#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import numpy as np

from alphard.cost import SIGMA
from alphard.regs import Registers
from alphard.vectors import pack_bits, pack_fast, write_lines, write_scalar
from alphard.winner import select

WIDTH = 640
ROWS = 8
SUM_MAX = 2047

MATCHING = (0x020C, "uniq_ratio"), (0x0210, "inj_tol"), (0x0214, "excl_narrow"), (0x0218, "excl_wide"), \
           (0x0220, "offset_narrow"), (0x0224, "step_narrow"), (0x0228, "offset_wide"), (0x022C, "step_wide")


def hypotheses_from_package(path):
    match = re.search(r"NUM_HYPOTHESES\s*=\s*(\d+)", open(path).read())
    if not match:
        sys.exit(f"gen.py: NUM_HYPOTHESES not found in {path}")
    return int(match.group(1))


# REGISTER SETS
def register_sets(rng):
    """The model's defaults first, then sets that stress one part each (the third forms groups of
    agreeing claims on one column)."""
    yield Registers()
    yield Registers().override(dict(step_narrow=256, offset_narrow=-5000, step_wide=256, offset_wide=3000,
                                    inj_tol=24, uniq_ratio=80, excl_narrow=1, excl_wide=1))
    yield Registers().override(dict(step_narrow=256, offset_narrow=0, step_wide=256, offset_wide=0,
                                    inj_tol=40, uniq_ratio=32, excl_narrow=1, excl_wide=1))
    yield Registers().override(dict(step_narrow=128, offset_narrow=700, step_wide=171, offset_wide=-2600,
                                    inj_tol=16, uniq_ratio=72, excl_narrow=2, excl_wide=2))
    yield Registers().override(dict(step_narrow=1, offset_narrow=32767, step_wide=1, offset_wide=-32768,
                                    inj_tol=0, uniq_ratio=255, excl_narrow=0, excl_wide=255))
    yield Registers().override(dict(step_narrow=int(rng.integers(1, 257)), offset_narrow=int(rng.integers(-32768, 32768)),
                                    step_wide=int(rng.integers(1, 257)), offset_wide=int(rng.integers(-32768, 32768)),
                                    inj_tol=int(rng.integers(0, 256)), uniq_ratio=int(rng.integers(0, 256)),
                                    excl_narrow=int(rng.integers(0, 12)), excl_wide=int(rng.integers(0, 12))))


# VOLUMES
def winner_profile(rng, nh):
    """Per row, a wandering winner with small and large steps, ramps of one step per pixel, which
    put several pixels on one partner column at a step of 256, and a few pixels at the ends."""
    w = np.zeros((ROWS, WIDTH), np.int64)
    for y in range(ROWS):
        value = int(rng.integers(2, nh - 2))
        ramp, slope = 0, 0
        for x in range(WIDTH):
            r = rng.random()
            if ramp > 0:
                value += slope
                ramp -= 1
            elif r < 0.10:
                value += int(rng.choice([-1, 1]))
            elif r < 0.16:
                value += int(rng.choice([-1, 1])) * int(rng.integers(2, 9))
            elif r < 0.19:
                ramp, slope = int(rng.integers(2, 6)), int(rng.choice([-1, 1]))
            value = int(np.clip(value, 1, nh - 2))
            w[y, x] = value
    ends = rng.random((ROWS, WIDTH))
    w[ends < 0.02] = 0
    w[ends > 0.98] = nh - 1
    return w


def short_range(rng, w, nh):
    """Availability per hypothesis: most pixels have the full range, the others miss a run at
    either end as at an image edge, one hypothesis anywhere, or a scatter, and some of them
    miss the winner itself."""
    avail = np.ones((ROWS, WIDTH, nh), bool)
    h = np.arange(nh)
    kind = rng.random((ROWS, WIDTH))
    for y, x in zip(*np.nonzero(kind < 0.25)):
        r = kind[y, x]
        if r < 0.06:
            avail[y, x, h >= rng.integers(1, nh)] = False
        elif r < 0.12:
            avail[y, x, h < rng.integers(1, nh)] = False
        elif r < 0.20:
            avail[y, x, rng.integers(0, nh)] = False
        elif r < 0.23:
            avail[y, x] = rng.random(nh) < 0.9
        else:
            avail[y, x, w[y, x]] = False
    return avail


def volume(rng, nh, regs):
    w = winner_profile(rng, nh)
    h = np.arange(nh)[None, None, :]
    base = rng.integers(300, 304, (ROWS, WIDTH))[..., None]       # few values, so equal S is common
    slope = rng.integers(1, 40, (ROWS, WIDTH))[..., None]
    noise = rng.integers(0, 30, (ROWS, WIDTH, nh))
    S = base + 1 + slope * np.abs(h - w[..., None]) + noise
    rows, cols = np.indices((ROWS, WIDTH))
    S[rows, cols, w] = base[..., 0]

    # Neighbours from equal to steep, so the offset spans -8 to 8
    for side in (-1, 1):
        n = np.clip(w + side, 0, nh - 1)
        rise = rng.choice([0, 1, 2, 5, 20, 200, 1000], (ROWS, WIDTH), p=[.08, .12, .1, .2, .2, .2, .1])
        keep = n != w
        S[rows[keep], cols[keep], n[keep]] = base[..., 0][keep] + rise[keep] + (side < 0)

    # Ties with a later hypothesis
    tie = rng.random((ROWS, WIDTH)) < 0.05
    later = np.clip(w + rng.integers(2, 20, (ROWS, WIDTH)), 0, nh - 1)
    S[rows[tie], cols[tie], later[tie]] = base[..., 0][tie]

    pair = rng.random((ROWS, WIDTH, nh)) < 0.5
    avail = short_range(rng, w, nh)

    # Uniqueness on the exclusion boundary: a value at the threshold just inside or outside
    probe = rng.random((ROWS, WIDTH)) < 0.2
    for y, x in zip(*np.nonzero(probe)):
        k = int(pair[y, x, w[y, x]])
        e = regs.excl(k)
        threshold = regs.uniq_ratio * int(base[y, x, 0]) // 64
        value = int(np.clip(threshold + rng.integers(-1, 2), base[y, x, 0] + 1, SUM_MAX))
        at = w[y, x] + int(rng.choice([-1, 1])) * (e + int(rng.integers(0, 2)))
        if 0 <= at < nh and abs(at - w[y, x]) > 1:
            S[y, x, at] = value

    S = np.clip(S, 0, SUM_MAX)
    refwin = rng.integers(0, 256, (ROWS, WIDTH)) | ((rng.random((ROWS, WIDTH)) < 0.95).astype(np.int64) << 8)
    depth_rows = rng.integers(0, 8, ROWS)
    return S, pair, avail, refwin, depth_rows


# CASE COUNTS
def injective_events(detail, regs):
    """Replays the claim tables of the model and counts what happened to each claim."""
    events = dict(entered=0, agree=0, agree_at_tolerance=0, conflict_won=0, conflict_lost=0, conflict_equal=0,
                  group_killed=0, agree_with_later_only=0)
    w, off, sw, k = detail["w"], detail["off"], detail["sw"], detail["pair"]
    valid = np.zeros_like(detail["passed"])
    for y in range(w.shape[0]):
        keep = set(np.nonzero(detail["passed"][y])[0].tolist())
        tables = ({}, {})
        for x in sorted(keep):
            if x not in keep:
                continue
            pair = int(k[y, x])
            delta = 16 * regs.offset(pair) + SIGMA[pair] * regs.step(pair) * (16 * int(w[y, x]) + int(off[y, x]))
            col = x + ((delta + 2048) >> 12)
            dsp = delta >> 8
            score = int(sw[y, x])
            entry = tables[pair].get(col)
            if entry is None:
                events["entered"] += 1
                tables[pair][col] = [dsp, score, [(x, dsp)]]
            elif abs(dsp - entry[0]) <= regs.inj_tol:
                events["agree"] += 1
                events["agree_at_tolerance"] += abs(dsp - entry[0]) == regs.inj_tol
                entry[1] = min(entry[1], score)
                entry[2].append((x, dsp))
            else:
                events["agree_with_later_only"] += any(abs(dsp - d) <= regs.inj_tol for _, d in entry[2])
                if score < entry[1]:
                    events["conflict_won"] += 1
                    events["group_killed"] += len(entry[2]) > 1
                    keep.difference_update(m for m, _ in entry[2])
                    tables[pair][col] = [dsp, score, [(x, dsp)]]
                else:
                    events["conflict_lost"] += 1
                    events["conflict_equal"] += score == entry[1]
                    keep.discard(x)
        valid[y, sorted(keep)] = True
    if not np.array_equal(valid, detail["valid"]):
        sys.exit("gen.py: the replayed claim tables disagree with the model")
    return events


def case_counts(S, avail, detail, regs, nh):
    s = np.asarray(S, np.int64)
    w, off = detail["w"], detail["off"]
    lowest = s.min(axis=2)
    inner = (w > 0) & (w < nh - 1)
    rows, cols = np.indices(w.shape)
    left = s[rows, cols, np.clip(w - 1, 0, nh - 1)]
    right = s[rows, cols, np.clip(w + 1, 0, nh - 1)]
    den = left + right - 2 * lowest
    if np.any(inner & (den == 0)):
        sys.exit("gen.py: an inner winner with den = 0, which the first-minimum rule excludes")

    # Uniqueness outcome with the exclusion one narrower or one wider
    excl = np.where(detail["pair"] == 1, regs.excl_wide, regs.excl_narrow)
    h = np.arange(nh)

    def fails(e):
        far = np.abs(h[None, None, :] - w[..., None]) > e[..., None]
        s2 = np.where(far, s, SUM_MAX).min(axis=2)
        return 64 * s2 <= regs.uniq_ratio * lowest

    base = fails(excl)
    boundary = (base != fails(excl + 1)) | ((excl > 0) & (base != fails(np.maximum(excl - 1, 0))))
    counts = dict(
        tie=int(np.count_nonzero((s == lowest[..., None]).sum(axis=2) > 1)),
        w_first=int(np.count_nonzero(w == 0)),
        w_last=int(np.count_nonzero(w == nh - 1)),
        den_zero_at_end=int(np.count_nonzero(~inner & (den == 0))),
        den_one=int(np.count_nonzero(inner & (den == 1))),
        off_minus_8=int(np.count_nonzero(off == -8)),
        off_plus_8=int(np.count_nonzero(off == 8)),
        unique_boundary=int(np.count_nonzero(boundary)),
        unique_equal=int(np.count_nonzero(64 * detail["s2"] == regs.uniq_ratio * lowest)),
        unique_fail=int(np.count_nonzero(~detail["unique"])),
    )
    counts.update(injective_events(detail, regs))
    counts.update(range_events(detail, avail, nh))
    return counts


def range_events(detail, avail, nh):
    """Pixels that the full-range rule alone rejects, among them pixels that miss only the first
    or the last hypothesis, or one hypothesis of each of the three groups alone."""
    others = detail["window"] & detail["avail"] & detail["ends"] & detail["unique"]
    alone = others & ~detail["full_range"]
    missing = ~np.asarray(avail, bool)
    single = alone & (missing.sum(axis=2) == 1)
    where = missing.argmax(axis=2)
    group = (nh + 2) // 3
    events = dict(range_only=int(np.count_nonzero(alone)),
                  range_only_first=int(np.count_nonzero(single & (where == 0))),
                  range_only_last=int(np.count_nonzero(single & (where == nh - 1))))
    for g in range(3):
        events[f"range_only_group{g}"] = int(np.count_nonzero(single & (where // group == g)))
    return events


# OUTPUT
def write_set(directory, regs, S, pair, avail, refwin, depth_rows, word):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "regs.hex"),
                [f"{a:04x} {getattr(regs, name) & 0xFFFF:08x}" for a, name in MATCHING])
    write_lines(os.path.join(directory, "sum.hex"), pack_fast(S, 12))
    write_lines(os.path.join(directory, "pair.hex"), pack_bits(pair))
    write_lines(os.path.join(directory, "avail.hex"), pack_bits(avail))
    write_scalar(os.path.join(directory, "refwin.hex"), refwin, 3)
    write_scalar(os.path.join(directory, "depth_rows.hex"), depth_rows, 1)
    write_scalar(os.path.join(directory, "depth.hex"), word, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--package", default="rtl/alphard_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    nh = hypotheses_from_package(args.package)
    rng = np.random.default_rng(args.seed)
    totals = {}
    names = []
    for n, regs in enumerate(register_sets(rng)):
        regs.num_hypotheses = nh
        S, pair, avail, refwin, depth_rows = volume(rng, nh, regs)
        word, detail = select(S, pair, avail, refwin, depth_rows, regs, detail=True)
        counts = case_counts(S, avail, detail, regs, nh)
        for key, value in counts.items():
            totals[key] = totals.get(key, 0) + value
        name = f"random{n}"
        names.append(name)
        write_set(os.path.join(args.out, name), regs, S, pair, avail, refwin, depth_rows, word)

    with open(os.path.join(args.out, "random_counts.json"), "w") as f:
        json.dump(dict(sets=names, counts=totals), f, indent=1)
    missing = [key for key, value in totals.items() if value == 0]
    print("gen.py: " + ", ".join(f"{key} {value}" for key, value in totals.items()))
    if missing:
        sys.exit(f"gen.py: case never occurred: {', '.join(missing)}")
    write_lines(os.path.join(args.out, "random_sets.txt"), names)


if __name__ == "__main__":
    main()
