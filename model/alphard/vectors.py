import argparse
import json
import os
import sys

import numpy as np

from .case import load_case, run_case, run_sequence


def pack(volume, bits):
    """One hex string per pixel with the last axis packed, hypothesis 0 least significant."""
    flat = np.asarray(volume).reshape(-1, volume.shape[-1])
    if bits % 4 == 0:
        field = f"{{:0{bits // 4}x}}"
        return ["".join(field.format(int(x)) for x in row[::-1]) for row in flat]
    digits = (flat.shape[1] * bits + 3) // 4
    lines = []
    for row in flat:
        word = 0
        for h, value in enumerate(row):
            word |= int(value) << (h * bits)
        lines.append(f"{word:0{digits}x}")
    return lines


pack_fast = pack


def pack_bits(mask):
    flat = np.asarray(mask, bool).reshape(-1, mask.shape[-1])
    nh = flat.shape[1]
    padded = np.zeros((flat.shape[0], (nh + 3) // 4 * 4), np.uint8)
    padded[:, :nh] = flat
    nibbles = padded.reshape(flat.shape[0], -1, 4) @ np.array([1, 2, 4, 8], np.uint8)
    table = np.array(list("0123456789abcdef"))
    return ["".join(row) for row in table[nibbles[:, ::-1]]]


def write_lines(path, lines):
    with open(path, "w") as f:
        f.write("\n".join(lines))
        f.write("\n")


def write_scalar(path, values, digits):
    write_lines(path, [f"{int(v):0{digits}x}" for v in np.asarray(values).ravel()])


def write_vectors(result, out):
    os.makedirs(out, exist_ok=True)
    regs = result["regs"]
    write_lines(os.path.join(out, "regs.hex"), [f"{a:04x} {v:08x}" for a, v in regs.staged_writes()])
    for v in range(3):
        write_scalar(os.path.join(out, f"raw{v}.hex"), result["raw"][v], 2)
        rect = result["rect_value"][v].astype(np.int64) | (result["rect_valid"][v].astype(np.int64) << 8)
        write_scalar(os.path.join(out, f"rect{v}.hex"), rect, 3)
    write_scalar(os.path.join(out, "usable.hex"), result["usable"], 3)
    bits = np.zeros(regs.frame_height, np.int64)
    errors = np.zeros(regs.frame_height, np.int64)
    for v in range(3):
        bits |= result["rect_rows"][v].astype(np.int64) << v
        errors |= result["reach_error"][v].astype(np.int64) << v
    write_scalar(os.path.join(out, "rect_rows.hex"), bits, 1)
    write_scalar(os.path.join(out, "reach_error.hex"), errors, 1)
    write_scalar(os.path.join(out, "depth_rows.hex"), result["depth_rows"], 1)
    write_lines(os.path.join(out, "cost.hex"), pack(result["cost"], 8))
    write_lines(os.path.join(out, "pair.hex"), pack_bits(result["pair"]))
    write_lines(os.path.join(out, "avail.hex"), pack_bits(result["avail"]))
    write_scalar(os.path.join(out, "refwin.hex"), result["refwin"], 3)
    write_lines(os.path.join(out, "sum.hex"), pack(result["sum"], 12))
    write_scalar(os.path.join(out, "depth.hex"), result["depth"], 4)
    write_scalar(os.path.join(out, "records.hex"), result["records"], 8)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m alphard.vectors")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hypotheses", type=int, choices=(64, 70),
                        help="hypothesis count of the build, in place of the case's own")
    args = parser.parse_args(argv)
    case = load_case(args.case)
    if args.hypotheses:
        case["hypotheses"] = args.hypotheses
    if "frames" in case:
        results, script = run_sequence(case)
        for n, result in enumerate(results):
            write_vectors(result, os.path.join(args.out, f"frame{n}"))
        write_lines(os.path.join(args.out, "regs.hex"), [f"{a:04x} {v:08x}" for a, v in results[0]["regs"].staged_writes()])
        write_lines(os.path.join(args.out, "writes.hex"), [f"{n:02x} {a:04x} {v:08x}" for n, a, v in script])
        write_scalar(os.path.join(args.out, "records.hex"), sum((r["records"] for r in results), []), 8)
        summary = dict(case=case["name"], frames=[dict(frame=r["frame_number"], sequence=r["sequence"],
                                                       usable=r["usable"], **r["counts"]) for r in results])
    else:
        result = run_case(case)
        write_vectors(result, args.out)
        summary = dict(case=case["name"], height=result["regs"].frame_height, usable=result["usable"],
                       **result["counts"])
    with open(os.path.join(args.out, "summary.json"), "w") as f:
        json.dump(summary, f, indent=1)
    print(json.dumps(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
