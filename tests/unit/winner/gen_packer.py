#!/usr/bin/env python3
import argparse
import json
import os
import sys
from types import SimpleNamespace

import numpy as np

from alphard.frame import records
from alphard.vectors import write_lines

WIDTH = 640


def read_hex(path):
    with open(path) as f:
        return np.array([int(line, 16) for line in f if line.strip()], np.int64)


def load_frame(directory):
    rows = read_hex(os.path.join(directory, "depth_rows.hex"))
    height = rows.size
    depth = read_hex(os.path.join(directory, "depth.hex")).reshape(height, WIDTH)
    reference = (read_hex(os.path.join(directory, "refwin.hex")) & 0xFF).reshape(height, WIDTH)
    return dict(depth=depth.astype(np.uint16), rect_value=[reference], depth_rows=rows), height


def by_spec(words, height, dropped):
    """The records of a frame without drops, changed by the spec's rules for one refused row."""
    out, torn, count, y, i = [], 0, 0, 0, 0
    while i < len(words):
        kind = words[i] & 0xFF
        size = 488 if kind == 1 else 8
        record = list(words[i:i + size])
        i += size
        if kind == 1:
            if y == dropped:
                torn, count = 1, count + 1
                y += 1
                continue
            record[3] |= torn << 20
            record[4] = (record[4] & 0xFFFF) | (count << 16)
            y += 1
        else:
            record[2] = (height - count) | (height << 16)
            record[3] |= torn << 20
            record[4] = count
        record[7] = 0
        for word in record[:7]:
            record[7] ^= word
        out += record
    return out


# frames.txt has one line per frame: frame number, sequence, height, the row whose record is
# refused or -1, 1 when the trailer is refused, and the row sent with output disabled or -1.
# counts.hex has the invalid and degraded pixels, dropped rows and torn flag of each frame.
def write_case(directory, frames):
    os.makedirs(directory, exist_ok=True)
    lines, depth, ref, rows, words, counts = [], [], [], [], [], []
    for result, height, number, sequence, refused, trailer_refused, disabled, frame_words, frame_counts in frames:
        lines.append(f"{number} {sequence} {height} {refused} {trailer_refused} {disabled}")
        depth += [f"{v:04x}" for v in result["depth"].ravel()]
        ref += [f"{v:02x}" for v in result["rect_value"][0].ravel()]
        rows += [f"{v:01x}" for v in result["depth_rows"]]
        words += [f"{w:08x}" for w in frame_words]
        counts.append(" ".join(f"{v:08x}" for v in frame_counts))
    write_lines(os.path.join(directory, "frames.txt"), lines)
    write_lines(os.path.join(directory, "depth.hex"), depth)
    write_lines(os.path.join(directory, "ref.hex"), ref)
    write_lines(os.path.join(directory, "rows.hex"), rows)
    write_lines(os.path.join(directory, "records.hex"), words)
    write_lines(os.path.join(directory, "counts.hex"), counts)


def counts_of(c, torn=None):
    return (c["invalid"], c["degraded"], c["dropped"], int(c["torn"] if torn is None else torn))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", required=True, help="directory of model vector sets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def model_words(directory):
        return [int(v) for v in read_hex(os.path.join(directory, "records.hex"))]

    # Single frames as the model wrote them
    for name in ("smoke_h16", "drop_h24"):
        directory = os.path.join(args.vectors, name)
        result, height = load_frame(directory)
        words, counts = records(result, SimpleNamespace(frame_height=height), 1, 1)
        if words != model_words(directory):
            sys.exit(f"gen_packer.py: records of {name} differ from the model's records.hex")
        write_case(os.path.join(args.out, f"packer_{name}"),
                   [(result, height, 1, 1, -1, 0, -1, words, counts_of(counts))])

    # Four frames with register commits between them
    base = os.path.join(args.vectors, "commit_h16")
    summary = json.load(open(os.path.join(base, "summary.json")))
    frames = []
    for n, info in enumerate(summary["frames"]):
        result, height = load_frame(os.path.join(base, f"frame{n}"))
        words, counts = records(result, SimpleNamespace(frame_height=height), info["frame"], info["sequence"])
        frames.append((result, height, info["frame"], info["sequence"], -1, 0, -1, words, counts_of(counts)))
    if sum((f[7] for f in frames), []) != model_words(base):
        sys.exit("gen_packer.py: records of commit_h16 differ from the model's records.hex")
    write_case(os.path.join(args.out, "packer_commit_h16"), frames)

    # One refused row: the model's rule and the rule applied here must agree
    result, height = load_frame(os.path.join(args.vectors, "drop_h24"))
    plain, _ = records(result, SimpleNamespace(frame_height=height), 7, 3)
    words, counts = records(result, SimpleNamespace(frame_height=height), 7, 3, dropped={5})
    if words != by_spec(plain, height, 5):
        sys.exit("gen_packer.py: refused-row records differ between the model and the spec's rules")
    write_case(os.path.join(args.out, "packer_refused_row"),
               [(result, height, 7, 3, 5, 0, -1, words, counts_of(counts))])

    # Output disabled during one row of a frame triggered with it enabled, then a refused trailer:
    # the enable is taken at the trigger, so every row of the first frame is sent, and the refused
    # trailer marks the frame torn in the registers only
    result, height = load_frame(os.path.join(args.vectors, "smoke_h16"))
    disabled = 6
    kept, counts = records(result, SimpleNamespace(frame_height=height), 9, 2)
    refused, _ = records(result, SimpleNamespace(frame_height=height), 10, 2)
    write_case(os.path.join(args.out, "packer_output_gaps"),
               [(result, height, 9, 2, -1, 0, disabled, kept, counts_of(counts)),
                (result, height, 10, 2, -1, 1, -1, refused[:-8], counts_of(counts, torn=1))])


if __name__ == "__main__":
    main()
