import argparse
import os
import sys

import numpy as np

from alphard import NUM_VIEWS
from alphard.case import load_case, case_rig, case_registers
from alphard.frame import raw_pixel, rect_rows
from alphard.rectify import rectify_view
from alphard.render import render
from alphard.vectors import write_lines, write_scalar


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    case = load_case(args.case)
    rig = case_rig(case)
    regs = case_registers(case, rig)
    height = regs.frame_height

    # The calibration tool computes the reach exactly, so a calibrated case
    # never leaves it. Narrow a and b by one row on alternate rows, and cut the
    # narrow view 12 rows short, to get reach errors on usable and unusable rows.
    for v in range(NUM_VIEWS):
        for j in range(v % 2, height, 2):
            regs.reach_a[v, j] = max(0, regs.reach_a[v, j] - 1)
            regs.reach_b[v, j] = max(0, regs.reach_b[v, j] - 1)

    raw10, _, _ = render(rig, case["scene"], height, case.get("seed", 1), case.get("noise", 2.0),
                         supersample=case.get("supersample", 2))
    raw = [raw_pixel(r) for r in raw10]
    usable = [height, height - 12, height]

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "regs.hex"), [f"{a:04x} {v:08x}" for a, v in regs.staged_writes()])
    errors = np.zeros(height, np.int64)
    for v in range(NUM_VIEWS):
        value, valid, reach_error = rectify_view(raw[v], usable[v], regs, v)
        write_scalar(os.path.join(args.out, f"raw{v}.hex"), raw[v], 2)
        write_scalar(os.path.join(args.out, f"rect{v}.hex"),
                     value.astype(np.int64) | (valid.astype(np.int64) << 8), 3)
        errors |= reach_error.astype(np.int64) << v
    rows = rect_rows(regs, usable)
    bits = np.zeros(height, np.int64)
    for v in range(NUM_VIEWS):
        bits |= rows[v].astype(np.int64) << v
    write_scalar(os.path.join(args.out, "rect_rows.hex"), bits, 1)
    write_scalar(os.path.join(args.out, "reach_error.hex"), errors, 1)
    print(f"{args.out}: {int(np.count_nonzero(errors))} rows with reach errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
