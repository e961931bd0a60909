#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per top-level unit."""
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (255, 215, 180), (0, 0, 128),
]
SCALE = 5


def unit_of(name):
    # the first level of the hierarchy names the unit; generate indices are dropped
    name = name.lstrip("\\")
    if "." not in name:
        return "other"
    head = re.sub(r"\[\d+\]", "", name.split(".", 1)[0])
    return head[2:] if head.startswith("g_") else head


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(routed, png, legend):
    design = json.load(open(routed))
    cells = next(iter(design["modules"].values()))["cells"]
    spots = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            spots.append((int(match.group(1)), int(match.group(2)), unit_of(name), cell["type"]))
    if not spots:
        sys.exit("place_png: no placed cells found")
    units = sorted({unit for _, _, unit, _ in spots})
    colour = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(units)}
    colour["other"] = (150, 150, 150)
    columns = max(x for x, _, _, _ in spots) + 1
    rows = max(y for _, y, _, _ in spots) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(16, 16, 16)] * width for _ in range(height)]
    for x, y, unit, kind in spots:
        size = SCALE if kind in ("DP16KD", "MULT18X18D") else SCALE - 2
        for dy in range(size):
            for dx in range(size):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    write_png(png, width, height, pixels)
    counts = {}
    for _, _, unit, _ in spots:
        counts[unit] = counts.get(unit, 0) + 1
    with open(legend, "w") as out:
        out.write("| Unit | Colour (RGB) | Placed cells |\n|---|---|---|\n")
        for unit in units:
            out.write(f"| {unit} | {colour[unit]} | {counts[unit]} |\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: place_png.py ROUTED_JSON OUT_PNG OUT_LEGEND_MD")
    main(*sys.argv[1:])
