#!/usr/bin/env python3
"""Planted faults: draw lines, pick each one's fault from a fixed operator list, and check that the
project's checks catch every fault in a copy of the tree."""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

COLUMNS = ["id", "file", "line", "operator", "original", "mutant", "check", "status"]


# OPERATORS
def swap_first(text, pairs):
    best = None
    for old, new in pairs:
        position = text.find(old)
        if position >= 0 and (best is None or position < best[0]):
            best = (position, old, new)
    if best is None:
        return None
    position, old, new = best
    return text[:position] + new + text[position + len(old):]


def equality(text):
    return swap_first(text, [("==", "!="), ("!=", "==")])


def plus_minus(text):
    return swap_first(text, [(" + ", " - "), (" - ", " + ")])


def and_or(text):
    return swap_first(text, [("&&", "||"), ("||", "&&")])


def constant(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match:
        return None
    value = int(match.group(1))
    return text[:match.start(1)] + str(value + 1) + text[match.end(1):]


def bit_value(text):
    return swap_first(text, [("1'b1", "1'b0"), ("1'b0", "1'b1")])


def io_type(text):
    return swap_first(text, [("LVCMOS33", "LVCMOS18"), ("LVCMOS18", "LVCMOS33")])


def site(text):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', text)
    if not match:
        return None
    return text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]


def frequency(text):
    match = re.search(r"FREQUENCY PORT .* ([\d.]+) MHz", text)
    if not match:
        return None
    return text[:match.start(1)] + f"{float(match.group(1)) / 2:g}" + text[match.end(1):]


RTL_OPERATORS = {"equality": equality, "plus_minus": plus_minus, "and_or": and_or,
                 "constant": constant, "bit_value": bit_value}
CONSTRAINT_OPERATORS = {"io_type": io_type, "site": site, "frequency": frequency}


# CHECKS
def check_for(path):
    if path.startswith("constraints/"):
        return "python3 scripts/pinplan.py --check"
    unit = {
        "rtl/sgm": "sgm", "rtl/rect": "rectifier", "rtl/cost": "cost", "rtl/pair_cost": "cost",
        "rtl/winner": "winner", "rtl/row_packer": "winner", "rtl/row_fifo": "sdram",
        "rtl/sdram": "sdram", "rtl/frame_ring": "sdram", "rtl/in_fifo": "sdram", "rtl/lib/": "cdc",
        "rtl/usb": "usb", "rtl/reg_crossing": "usb", "rtl/soft_reset": "usb",
        "rtl/sensor_capture": "sequencer", "rtl/sequencer": "sequencer", "rtl/seq_": "sequencer",
        "rtl/regfile": "regfile", "rtl/i2c": "regfile",
    }
    for prefix, name in unit.items():
        if path.startswith(prefix):
            return f"tests/unit/{name}/run.sh"
    return "tests/top/run.sh top_smoke_h16"


def candidate_lines(path):
    lines = open(path).read().splitlines()
    found = []
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        # comments and synthesis attributes carry no logic
        if not stripped or stripped.startswith(("//", "#", "*", "/*", "(*")) or "\t" in text:
            continue
        found.append((number, text))
    return found


def draw(table, count, seed, files):
    rows = read_table(table) if os.path.exists(table) else []
    generator = random.Random(seed + len(rows))
    taken = {(row["file"], row["original"]) for row in rows}
    next_id = max([int(row["id"][1:]) for row in rows] or [0]) + 1
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        operators = CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        lines = candidate_lines(path)
        if not lines:
            continue
        number, text = generator.choice(lines)
        usable = [(name, op(text)) for name, op in sorted(operators.items()) if op(text)]
        if not usable or (path, text) in taken:
            continue
        name, mutant = generator.choice(usable)
        rows.append({"id": f"M{next_id}", "file": path, "line": str(number), "operator": name,
                     "original": text, "mutant": mutant, "check": check_for(path), "status": "open"})
        taken.add((path, text))
        next_id += 1
        added += 1
    write_table(table, rows)
    print(f"mutants: drew {added} rows into {table}")


def read_table(path):
    # tab-separated, one row a line; drawn lines never contain a tab
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"mutants: {path} does not start with the header {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {path}:{number} has {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def locate(lines, row):
    # the fault follows its line when the line moves
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    matches = [i + 1 for i, text in enumerate(lines) if text == row["original"]]
    return matches[0] if len(matches) == 1 else None


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, text=True, check=True).stdout.split()
    return [path for path in listing if os.path.isfile(path)]


def run_one(row, build):
    source = open(row["file"]).read().splitlines()
    number = locate(source, row)
    if number is None:
        return f"{row['id']}: line not found in {row['file']}: {row['original']!r}", None
    copy = os.path.join(build, "mutants", row["id"])
    shutil.rmtree(copy, ignore_errors=True)
    for path in tracked_files():
        target = os.path.join(copy, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(copy, "build"), exist_ok=True)
    source[number - 1] = row["mutant"]
    with open(os.path.join(copy, row["file"]), "w") as handle:
        handle.write("\n".join(source) + "\n")
    result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True)
    caught = result.returncode != 0
    line = (f"mutants: {row['id']} {row['file']}:{number} {row['operator']} -> "
            f"{'caught' if caught else 'MISSED'} by {row['check']}")
    shutil.rmtree(copy, ignore_errors=True)
    return (None if caught else f"{row['id']}: not caught by {row['check']}"), line


def run(table, build, only):
    rows = read_table(table)
    if not rows:
        sys.exit("mutants: the table is empty")
    failures = []
    chosen = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] == "equivalent":
            print(f"mutants: {row['id']} listed as equivalent, not run")
            continue
        chosen.append(row)
    # each fault runs in its own copy, so they run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for failure, line in pool.map(lambda row: run_one(row, build), chosen):
            if line:
                print(line)
            if failure:
                failures.append(failure)
    for failure in failures:
        print(f"mutants: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("mutants: every planted fault was caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    arguments = parser.parse_args()
    if arguments.draw:
        if not arguments.files:
            sys.exit("mutants: --draw needs --files")
        draw(arguments.table, arguments.draw, arguments.seed, arguments.files)
    else:
        run(arguments.table, os.path.abspath(arguments.build), set(arguments.only))


if __name__ == "__main__":
    main()
