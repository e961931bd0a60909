#!/usr/bin/env python3
"""Fail unless a nextpnr log finished normally without errors."""
import re
import sys


def check(path):
    try:
        text = open(path).read()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    problems = [line for line in text.splitlines() if re.match(r"\s*ERROR", line)]
    if "Program finished normally" not in text:
        problems.append("nextpnr did not finish normally")
    return problems


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: log_check.py NEXTPNR_LOG")
    found = check(sys.argv[1])
    for line in found:
        print(f"log_check: {line}")
    if found:
        sys.exit(1)
    print(f"log_check: {sys.argv[1]} clean")
