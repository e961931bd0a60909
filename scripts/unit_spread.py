#!/usr/bin/env python3
"""Table of where each unit of a routed nextpnr JSON lies: the middle 80% of its placed cells.

usage: scripts/unit_spread.py <routed.json>

Prints an RST simple table (cells, tile columns, tile rows), the form of the
floorplan document's placement table. Fails when a unit has no placed cell.
"""
import json
import re
import sys

# The units of the floorplan table, by their hierarchical name prefixes.
UNITS = [
    ("``costs.u_wide``", ("costs.u_wide.",)),
    ("``costs.u_narrow``", ("costs.u_narrow.",)),
    ("``aggregate.vertical_paths``", ("aggregate.vertical_paths.",)),
    ("``g_rectifier`` (three)", ("g_rectifier[",)),
    ("``aggregate.horizontal_path``", ("aggregate.horizontal_path.",)),
    ("``select`` (winner)", ("select.",)),
    ("``registers``", ("registers.",)),
    ("``ring.ring``", ("ring.ring.",)),
    ("``g_capture`` (three)", ("g_capture[",)),
    ("``ring.to_usb``", ("ring.to_usb.",)),
    ("``pack``", ("pack.",)),
    ("``frame_sequencer``", ("frame_sequencer.",)),
    ("``bridge``", ("bridge.",)),
]


def middle(values):
    values = sorted(values)
    low = values[int(0.1 * (len(values) - 1))]
    high = values[int(0.9 * (len(values) - 1))]
    return f"{low} to {high}"


def main(routed):
    design = json.load(open(routed))
    cells = next(iter(design["modules"].values()))["cells"]
    placed = []
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((name.lstrip("\\"), int(match.group(1)), int(match.group(2))))
    rows = []
    for label, prefixes in UNITS:
        spots = [(x, y) for name, x, y in placed if name.startswith(prefixes)]
        if not spots:
            sys.exit(f"unit_spread: no placed cell of {label}")
        rows.append((label, f"{len(spots):,}", middle([x for x, _ in spots]), middle([y for _, y in spots])))
    widths = [max(len(r[i]) for r in rows + [("Unit", "Cells", "Columns", "Rows")]) + 2 for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Unit", "Cells", "Columns", "Rows"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
