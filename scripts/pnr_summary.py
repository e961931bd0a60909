#!/usr/bin/env python3
"""Summarize place-and-route runs of several seeds into a short markdown excerpt."""
import json
import os
import re
import sys

TARGETS = {"core": 75.0, "sdram": 125.0, "usb": 100.0, "sensor": 25.2}
RESOURCES = [("TRELLIS_COMB", "LUT4 and carry cells"), ("TRELLIS_FF", "flip-flops"),
             ("DP16KD", "EBR"), ("MULT18X18D", "MULT18"), ("TRELLIS_IO", "I/O"),
             ("EHXPLLL", "PLL"), ("IOLOGIC", "IOLOGIC"), ("SIOLOGIC", "SIOLOGIC")]
TIMEOUT_STATUS = 124


def seed_result(folder):
    result = {"folder": folder, "problems": []}
    status = os.path.join(folder, "status")
    report = os.path.join(folder, "report.json")
    log = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(status):
        result["problems"].append("no status file: the run did not finish")
        return result
    result["status"] = int(open(status).read().strip() or 1)
    if not os.path.exists(report):
        # scripts/pnr.sh stops a seed at PNR_TIMEOUT with timeout's exit 124.
        # Such a seed is reported as not converged and never counts as
        # closing; any other run without a report is a failure of the flow.
        if result["status"] == TIMEOUT_STATUS and os.path.exists(log):
            result["timed_out"] = True
        else:
            result["problems"].append(f"no report.json (nextpnr exit status {result['status']})")
        return result
    data = json.load(open(report))
    result["fmax"] = data.get("fmax", {})
    result["utilization"] = data.get("utilization", {})
    result["paths"] = data.get("critical_paths", [])
    text = open(log).read() if os.path.exists(log) else ""
    result["unconstrained"] = sorted(set(re.findall(r"No clock constraint.*?'([^']+)'", text)))
    result["warnings"] = len(re.findall(r"^Warning", text, re.M))
    return result


def clock_rows(result):
    rows = []
    for clock, figures in sorted(result.get("fmax", {}).items()):
        achieved, constraint = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        rows.append(f"| {clock} | {constraint:.2f} | {achieved:.2f} | {verdict} |")
    return rows


def path_lines(result, limit=4):
    lines = []
    # paths inside one clock, worst fraction of the period first
    fmax = result.get("fmax", {})

    def load(path):
        clock = path["from"].split("$glbnet$")[-1]
        period = next((1000.0 / f["constraint"] for name, f in fmax.items() if name.endswith(clock)), 1e9)
        return sum(step["delay"] for step in path["path"]) / period

    inside = [p for p in result.get("paths", []) if p["from"] == p["to"] and "async" not in p["from"]]
    for path in sorted(inside, key=load, reverse=True)[:limit]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] in ("logic", "clk-to-q", "setup"))
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append(f"- {path['from']} -> {path['to']}: {total:.2f} ns ({logic:.2f} ns logic, "
                     f"{total - logic:.2f} ns routing, {len(steps)} steps), `{start}` to `{end}`")
    return lines


def worst_per_clock(result):
    lines = []
    fmax = result.get("fmax", {})
    for clock in sorted(fmax):
        inside = [p for p in result.get("paths", [])
                  if p["from"] == p["to"] and p["from"].split(" ", 1)[-1] == clock]
        if not inside:
            lines.append(f"- {clock}: no path reported")
            continue
        steps = max(inside, key=lambda p: sum(step["delay"] for step in p["path"]))["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        margin = fmax[clock]["achieved"] - fmax[clock]["constraint"]
        lines.append(f"- {clock} ({margin:+.2f} MHz): {total:.2f} ns, {routing:.2f} ns routing, "
                     f"`{steps[0]['from']['cell']}` to `{steps[-1]['to']['cell']}`")
    return lines


def closes(result):
    fmax = result.get("fmax", {})
    return (not result["problems"] and result.get("status") == 0 and bool(fmax)
            and not result["unconstrained"]
            and all(f["achieved"] >= f["constraint"] for f in fmax.values()))


def main(root, out):
    seeds = sorted(d for d in os.listdir(root) if d.startswith(("seed", "pnr"))
                   and os.path.isdir(os.path.join(root, d)))
    if not seeds:
        sys.exit(f"pnr_summary: no seed folders under {root}")
    lines = ["# Place and route summary", ""]
    failed = False
    closing = []
    for seed in seeds:
        result = seed_result(os.path.join(root, seed))
        if closes(result):
            closing.append(seed)
        lines += [f"## {seed}", ""]
        if result["problems"]:
            lines += [f"- {problem}" for problem in result["problems"]] + [""]
            failed = True
            continue
        if result.get("timed_out"):
            lines += ["- stopped at the time limit of scripts/pnr.sh (exit status 124): "
                      "did not converge, does not meet timing", ""]
            continue
        lines += [f"nextpnr exit status {result['status']}, {result['warnings']} warnings.", ""]
        lines += ["| Clock | Constraint (MHz) | Achieved (MHz) | Setup |", "|---|---|---|---|"]
        lines += clock_rows(result) + [""]
        if result["unconstrained"]:
            lines += [f"Unconstrained clocks: {', '.join(result['unconstrained'])}", ""]
            failed = True
        lines += ["| Resource | Used | Available |", "|---|---|---|"]
        for key, label in RESOURCES:
            figures = result["utilization"].get(key)
            if figures:
                lines.append(f"| {label} | {figures['used']} | {figures['available']} |")
        lines += ["", "Worst path in each clock (margin of the clock):", ""] + worst_per_clock(result)
        lines += ["", "Worst paths against their period:", ""] + path_lines(result) + [""]
    committed = f"seed{os.environ.get('SEED', '1')}"
    others = [seed for seed in closing if seed != committed]
    verdict = committed in closing and bool(others)
    lines += [f"Seeds meeting every clock: {', '.join(closing) or 'none'}. Committed {committed} "
              f"{'meets' if committed in closing else 'does NOT meet'} every clock; "
              f"{len(others)} other seed(s) meet every clock: {'PASS' if verdict else 'FAIL'}.", ""]
    with open(os.path.join(root, "closing.txt"), "w") as handle:
        handle.write(" ".join([committed] + others if verdict else []) + "\n")
    failed = failed or not verdict
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_summary.py PNR_ROOT OUT_MD")
    main(*sys.argv[1:])
