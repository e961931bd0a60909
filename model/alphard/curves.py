import argparse
import sys

import numpy as np

from .accuracy import register_value
from .calib import rectified_matrix
from .case import load_case, run_case
from .cost import pair_costs
from .render import build_scene, cast


def surface_index(rig, scene, height, width):
    """Scene object met by the ray of every rectified reference pixel, -1 for none."""
    k_inv = np.linalg.inv(rectified_matrix(rig))
    rows, cols = np.mgrid[0:height, 0:width]
    rays = np.stack([cols.ravel(), rows.ravel(), np.ones(cols.size)], 1) @ k_inv.T
    t, index = cast(build_scene(rig, scene), np.zeros(3), rays)
    return np.where(np.isfinite(t), index, -1).reshape(height, width)


def at(cost, h):
    return np.take_along_axis(np.asarray(cost, np.int64), np.clip(h, 0, cost.shape[2] - 1)[..., None], 2)[..., 0]


def summary(label, mask, truth, estimate, narrow, wide, detail):
    """One block of statistics over the pixels of mask."""
    nh = narrow.shape[2]
    h = np.clip(np.round(truth).astype(np.int64), 4, nh - 5)
    lines = [f"{label}: {int(mask.sum())} pixels"]
    if not mask.any():
        return lines
    for name, cost in (("narrow", narrow), ("wide", wide)):
        centre = at(cost, h)[mask]
        rise = [np.mean((at(cost, h + o)[mask] + at(cost, h - o)[mask]) / 2 - centre) for o in (1, 2, 4)]
        argmin = cost.argmin(axis=2)[mask]
        lines.append(f"  {name:6s} cost at truth {centre.mean():5.1f}, rise at 1/2/4 steps "
                     f"{rise[0]:4.1f} {rise[1]:4.1f} {rise[2]:4.1f}, own minimum within one step "
                     f"{100 * np.mean(np.abs(argmin - truth[mask]) <= 1):5.1f}%")
    below = np.mean(at(narrow, h)[mask] < at(wide, h)[mask])
    won = np.mean(detail["pair"][mask] == 0)
    margin = np.median(64 * detail["s2"][mask] / np.maximum(detail["sw"][mask], 1))
    error = (estimate - truth)[mask]
    lines.append(f"  narrow below wide at truth {100 * below:5.1f}%, narrow supplies the winner {100 * won:5.1f}%")
    lines.append(f"  median 64 * S2 / S(w) {margin:5.1f}, error below truth {100 * np.mean(error < 0):5.1f}%, "
                 f"median error {np.median(error):+.2f} steps")
    return lines


def curve_table(x, y, truth, estimate, curves, span=8):
    nh = curves[0][1].shape[2]
    centre = int(round(truth[y, x]))
    hs = range(max(0, centre - span), min(nh, centre + span + 1))
    lines = [f"pixel ({x}, {y}): truth {truth[y, x]:.2f}, depth {estimate[y, x]:.2f}",
             "  h    " + " ".join(f"{h:4d}" for h in hs)]
    for name, cost in curves:
        lines.append(f"  {name:4s} " + " ".join(f"{int(cost[y, x, h]):4d}" for h in hs))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m alphard.curves")
    parser.add_argument("case")
    parser.add_argument("--surface", type=int, help="restrict to one scene object (index in the scene list)")
    parser.add_argument("--pixels", type=int, default=4, help="example curves of failing pixels")
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--save", help="npz file with the curves of every failing pixel")
    parser.add_argument("--set", action="append", type=register_value, default=[], metavar="NAME=VALUE")
    args = parser.parse_args(argv)

    case = load_case(args.case)
    case["registers"] = {**case.get("registers", {}), **dict(args.set)}
    result = run_case(case)
    regs = result["regs"]
    (narrow, narrow_ok), (wide, wide_ok) = pair_costs(result["rect_value"], result["rect_valid"],
                                                      result["depth_rows"], regs)
    depth, detail, truth = result["depth"], result["detail"], result["truth"]
    valid = ((depth >> 11) & 1) == 1
    estimate = (depth & 0x7FF) / 16.0
    scored = valid & ~result["occluded"]
    failing = scored & (np.abs(estimate - truth) > 1)
    region = narrow_ok.all(axis=2) & wide_ok.all(axis=2)
    if args.surface is not None:
        region &= surface_index(result["rig"], case["scene"], *truth.shape) == args.surface

    print(f"{case['name']}: P1 {regs.p1}, P2 {regs.p2}, COST_SHIFT {regs.cost_shift}, "
          f"UNIQ_RATIO {regs.uniq_ratio}, EXCL {regs.excl_narrow}/{regs.excl_wide}")
    print(f"region: {int((region & scored).sum())} scored pixels, "
          f"{100 * (1 - (region & failing).sum() / max((region & scored).sum(), 1)):.2f}% within one step")
    curves = (("Cn", narrow), ("Cw", wide), ("C", result["cost"]), ("S", result["sum"]))
    for label, mask in (("failing", region & failing), ("within one step", region & scored & ~failing)):
        print("\n".join(summary(label, mask, truth, estimate, narrow, wide, detail)))
    ys, xs = np.nonzero(region & failing)
    if len(ys):
        rng = np.random.default_rng(args.seed)
        for n in rng.choice(len(ys), min(args.pixels, len(ys)), replace=False):
            print("\n".join(curve_table(xs[n], ys[n], truth, estimate, curves)))
    if args.save:
        np.savez_compressed(args.save, x=xs, y=ys, truth=truth[ys, xs], depth=estimate[ys, xs],
                            **{name: cost[ys, xs] for name, cost in curves})
    return 0


if __name__ == "__main__":
    sys.exit(main())
