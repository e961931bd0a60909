#!/usr/bin/env python3
"""Summarize a yosys stat report of the top level and fail on unmapped cells."""
import re
import sys

MAPPED = {
    "TRELLIS_FF", "TRELLIS_IO", "TRELLIS_DPR16X4", "LUT4", "PFUMX", "L6MUX21", "CCU2C",
    "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "IDDRX1F", "ODDRX1F", "DCCA", "BB",
    "IB", "OB", "OBZ", "TRELLIS_COMB", "DELAYF", "DELAYG", "USRMCLK", "GSR", "PDPW16KD",
}


def parse(text):
    # the last "=== design hierarchy ===" block, or the single module block, holds the totals
    blocks = text.split("=== ")
    cells = {}
    for block in blocks:
        found = dict(
            (name, int(count))
            for count, name in re.findall(r"^\s+(\d+)\s+(?:\S+\s+)?([A-Za-z_$][\w$]*)\s*$", block, re.M)
        )
        found.update(
            (name, int(count))
            for name, count in re.findall(r"^\s+([A-Za-z_$][\w$]*)\s+(\d+)\s*$", block, re.M)
        )
        if found:
            cells = found
    return cells


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"synth_check: cannot read {path}: {error}")
    cells = parse(text)
    if not cells:
        sys.exit("synth_check: no cell counts found in the stat report")
    # tristate drivers of top-level inouts are merged into the pads by nextpnr, and
    # scope cells only carry hierarchy names
    absorbed = {"$_TBUF_", "$scopeinfo"}
    unmapped = sorted(name for name in cells
                      if name.startswith("$") and name not in absorbed and cells[name] > 0)
    unknown = sorted(name for name in cells if not name.startswith("$") and name not in MAPPED
                     and name.isupper() and cells[name] > 0)
    for name in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "CCU2C", "TRELLIS_DPR16X4"):
        print(f"synth_check: {name:16s} {cells.get(name, 0)}")
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit("synth_check: LUT4 or TRELLIS_FF count missing from the report")
    if unmapped:
        sys.exit(f"synth_check: unmapped cells {unmapped}")
    if unknown:
        print(f"synth_check: other primitives {unknown}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: synth_check.py STAT_REPORT")
    main(sys.argv[1])
