import argparse
import glob
import json
import os
import sys
import time
import zlib
import struct

import numpy as np

from . import WIDTH, NUM_HYPOTHESES
from .case import load_case, run_case
from .calib import baselines, hypothesis_geometry
from .cost import SIGMA, hypothesis_table

DEFAULT_CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "accuracy_*.json")
NEAR_FIELD = 62.5  # end of the 64-hypothesis range, which the 70-hypothesis image measures past


def figures(mask_valid, good, counted, region):
    pixels = int(region.sum())
    scored = mask_valid & counted & region
    return dict(pixels=pixels,
                invalid=float(1 - (mask_valid & region).sum() / max(pixels, 1)),
                scored=int(scored.sum()),
                within=int((good & scored).sum()))


def narrow_only_region(result):
    """Pixels off the frame border whose wide partner falls outside the image while the narrow one is inside."""
    rig = result["rig"]
    _, _, rho0, step = hypothesis_geometry(rig)
    rho = rho0 + result["truth"] * step
    f = rig["rectified"]["f"]
    narrow, wide = baselines(rig)
    height, width = result["truth"].shape
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    inner = (x >= 3) & (x <= width - 4) & (y >= 3) & (y <= height - 4)
    return inner & (x - f * wide * rho < 3) & (x + f * narrow * rho <= width - 4)


def range_band_region(result):
    """Pixels off the frame border that no usable pair reaches at every hypothesis."""
    regs = result["regs"]
    flags = np.asarray(result["depth_rows"], np.int64)
    height = len(flags)
    x = np.arange(WIDTH)[None, :]
    reached = np.zeros((height, WIDTH), bool)
    for pair in (0, 1):
        m, _ = hypothesis_table(regs.offset(pair), regs.step(pair), SIGMA[pair], regs.num_hypotheses)
        usable = ((flags >> (pair + 1)) & 1 == 1)[:, None]
        reached |= usable & (x >= 4 - m.min()) & (x <= WIDTH - 5 - m.max())
    y = np.arange(height)[:, None]
    inner = (x >= 3) & (x <= WIDTH - 4) & (y >= 3) & (y <= height - 4) & (flags & 1 == 1)[:, None]
    return inner & ~reached


def write_png(path, image):
    image = np.asarray(image, np.uint8)
    height, width = image.shape[:2]
    channels = 3 if image.ndim == 3 else 1
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
    chunk = lambda tag, data: (struct.pack(">I", len(data)) + tag + data
                               + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
    header = struct.pack(">IIBBBBB", width, height, 8, 2 if channels == 3 else 0, 0, 0, 0)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                + chunk(b"IEND", b""))


def case_hypotheses(path):
    """Hypothesis count that a case needs, 64 unless it names more (the docking scenes need 70)."""
    return load_case(path).get("hypotheses", 64)


def default_cases(hypotheses):
    return [path for path in sorted(glob.glob(DEFAULT_CASES)) if case_hypotheses(path) <= hypotheses]


def evaluate(path, images=None, overrides=None, hypotheses=NUM_HYPOTHESES):
    case = load_case(path)
    if case.get("hypotheses", 64) > hypotheses:
        raise ValueError(f"{case['name']} needs {case['hypotheses']} hypotheses, the run has {hypotheses}")
    case["hypotheses"] = hypotheses
    if overrides:
        case["registers"] = {**case.get("registers", {}), **overrides}
    start = time.time()
    result = run_case(case)
    elapsed = time.time() - start
    depth = result["depth"]
    valid = ((depth >> 11) & 1) == 1
    error = np.abs((depth & 0x7FF) / 16.0 - result["truth"])
    good = error <= 1.0
    counted = ~result["occluded"]
    everything = np.ones_like(valid)
    out = dict(case=case["name"], hypotheses=hypotheses, proof=case.get("proof", True), seconds=round(elapsed, 1),
               usable=result["usable"], occluded=float(result["occluded"].mean()),
               reach_error=bool(result["reach_error"].any()), degraded=result["counts"]["degraded"] > 0,
               all=figures(valid, good, counted, everything))
    region = narrow_only_region(result)
    if region.sum() > 1000 and result["usable"][1]:
        out["narrow_only"] = figures(valid, good, counted, region)
    band = range_band_region(result)
    if band.sum() > 1000:
        out["range_band"] = figures(valid, good, counted, band)
    near = result["truth"] > NEAR_FIELD
    if near.sum() > 1000:
        out["near_field"] = figures(valid, good, counted, near)
    if images:
        os.makedirs(images, exist_ok=True)
        scaled = np.clip((depth & 0x7FF) / 4, 0, 255).astype(np.uint8)
        colour = np.stack([scaled, scaled, scaled], -1)
        colour[~valid] = (0, 0, 160)
        colour[valid & ~good & counted] = (255, 0, 0)
        write_png(os.path.join(images, case["name"] + "_depth.png"), colour)
        write_png(os.path.join(images, case["name"] + "_reference.png"), result["rect_value"][0])
    return out


def ratio(f):
    return f["within"] / max(f["scored"], 1)


def within(f):
    return f"{100 * ratio(f):.2f}%" if f["scored"] else "none scored"


def rows(r):
    f = r["all"]
    yield f"| {r['case']} | {r['usable']} | {100 * f['invalid']:.2f}% | {within(f)} | {f['scored']} |"
    for key, label in (("narrow_only", "narrow-only region"), ("range_band", "edge band out of range"),
                       ("near_field", "beyond 62.5 steps")):
        if key in r:
            g = r[key]
            yield f"| {r['case']}, {label} | | {100 * g['invalid']:.2f}% | {within(g)} | {g['scored']} |"


def table(results):
    """Markdown table; the overall row sums the proof scenes with every view usable.

    Degraded and field scenes follow it, each alone.
    """
    lines = ["| Scene | Usable views | Invalid | Within one step | Scored pixels |",
             "|---|---|---|---|---|"]
    total = dict(pixels=0, invalid_pixels=0, scored=0, within=0)
    for r in results:
        if not r["proof"] or r["degraded"]:
            continue
        lines += rows(r)
        f = r["all"]
        total["pixels"] += f["pixels"]
        total["invalid_pixels"] += round(f["invalid"] * f["pixels"])
        total["scored"] += f["scored"]
        total["within"] += f["within"]
    if total["pixels"]:
        lines.append(f"| overall, proof scenes | | {100 * total['invalid_pixels'] / total['pixels']:.2f}% | "
                     f"{100 * total['within'] / total['scored']:.2f}% | {total['scored']} |")
    for r in results:
        if r["proof"] and r["degraded"]:
            lines += (line.replace(f"| {r['case']}", f"| {r['case']} (degraded)", 1) for line in rows(r))
    for r in results:
        if not r["proof"]:
            lines += (line.replace(f"| {r['case']}", f"| {r['case']} (field)", 1) for line in rows(r))
    return "\n".join(lines), total


def register_value(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, got {text!r}")
    return name, int(value, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m alphard.accuracy")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", default="build/model/accuracy")
    parser.add_argument("--set", action="append", type=register_value, default=[], metavar="NAME=VALUE",
                        help="register override after calibration, for trial runs")
    parser.add_argument("--hypotheses", type=int, default=NUM_HYPOTHESES, choices=(64, 70),
                        help="hypothesis count of every scene; the default set takes the cases that fit it")
    args = parser.parse_args(argv)
    paths = args.cases or default_cases(args.hypotheses)
    if not paths:
        print("accuracy: no cases", file=sys.stderr)
        return 1
    for path in paths:
        if case_hypotheses(path) > args.hypotheses:
            print(f"accuracy: {path} needs {case_hypotheses(path)} hypotheses, the run has {args.hypotheses}",
                  file=sys.stderr)
            return 1
    results = [evaluate(path, args.out, dict(args.set), args.hypotheses) for path in paths]
    text, total = table(results)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "accuracy.json"), "w") as f:
        json.dump(results, f, indent=1)
    print(text)
    # The invalid bar holds for scenes with every view usable. A degraded scene
    # must keep its valid pixels within one step, and its invalid share is
    # reported beside the share of its edge band, which check 3 rejects whole.
    passed = all(ratio(r["all"]) >= 0.95 and (r["degraded"] or r["all"]["invalid"] < 0.08) for r in results)
    for r in results:
        if r["degraded"]:
            band = r.get("range_band", dict(pixels=0))["pixels"] / max(r["all"]["pixels"], 1)
            print(f"{r['case']}: degraded, {100 * r['all']['invalid']:.2f}% invalid, "
                  f"of which the edge band out of range is {100 * band:.2f}% of the frame "
                  f"({'under' if r['all']['invalid'] < 0.08 else 'OVER'} the 8% of the full rig)")
    print("accuracy: bars met" if passed else "accuracy: a bar is missed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
