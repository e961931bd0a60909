#!/usr/bin/env python3
"""LUT cost of a hold guard band, from the hold reports of the seeds of one run.

usage: hold_band.py NETLIST HOLD_JSON... [--bands 0.05 0.1] [--budget 1000] [--pairs FILE --band B]

NETLIST is the synthesized netlist that the seeds were placed from, each
HOLD_JSON the --json report of sta_hold.py on one seed.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import kind_of_pin, register  # noqa: E402

FF = "TRELLIS_FF"


class BandError(Exception):
    pass


def kind_of_link(link):
    """Class of a routed link by the cell types at its ends."""
    pin = link["endpoint"].rsplit("/", 1)[1]
    if link["direct"]:
        return "flip-flop data" if pin in ("M", "DI") else "flip-flop control"
    if link["driver_type"] == FF and link["endpoint_type"] == "DP16KD":
        return "block RAM address" if pin.startswith("AD") else "block RAM data"
    if link["driver_type"] == "TRELLIS_RAMW":
        return "LUT RAM"
    return "other"


def flip_flop_sinks(netlist_path, top):
    """Every sink pin that a flip-flop output drives with no logic between, with its class."""
    with open(netlist_path) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        raise BandError(f"no module {top} in {netlist_path}")
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        if cell["type"] == FF:
            for bit in cell["connections"].get("Q", []):
                if isinstance(bit, int):
                    driver[bit] = name
    sinks = []
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "input" or pin == "CLK":
                continue
            for bit in bits:
                kind = kind_of_pin(cell["type"], pin)
                if isinstance(bit, int) and bit in driver and kind:
                    sinks.append((driver[bit], name, pin, kind, bit))
    return sinks


def read_seed(path):
    with open(path) as handle:
        report = json.load(handle)
    if "links" not in report:
        raise BandError(f"{path} has no list of links; write it with sta_hold.py --json of this version")
    return report


def size_band(seeds, sinks, band):
    short = [[link for link in report["links"] if link["slack"] < band] for report in seeds]
    keys = [{(link["source"], link["endpoint"]) for link in links} for links in short]
    union = set().union(*keys)
    drivers = {source for source, _ in union}
    repeated = sum(1 for key in union if sum(key in seed for seed in keys) > 1)

    pairs = {(register(link["source"]), register(link["endpoint"].rsplit("/", 1)[0]))
             for links in short for link in links}
    kinds = {kind_of_link(link) for links in short for link in links}
    pair_nets = {bit for source, sink, _, _, bit in sinks if (register(source), register(sink)) in pairs}
    kind_nets = {(kind, bit) for _, _, _, kind, bit in sinks if kind in kinds}
    setups = [link["setup_slack"] for links in short for link in links if link["setup_slack"] is not None]
    return {"band": band, "short": [len(links) for links in short], "union": len(union), "union_lut": len(drivers),
            "repeated": repeated, "pairs": len(pairs), "pair_lut": len(pair_nets),
            "kinds": sorted(kinds), "kind_lut": len(kind_nets), "setup": min(setups, default=None),
            "register_pairs": sorted(pairs)}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("hold", nargs="+")
    parser.add_argument("--top", default="alphard_top")
    parser.add_argument("--bands", type=float, nargs="+", default=[0.05, 0.1])
    parser.add_argument("--budget", type=int, default=1000, help="TRELLIS_COMB that the buffers may take")
    parser.add_argument("--pairs", help="write the register pairs short of --band to this file")
    parser.add_argument("--band", type=float)
    args = parser.parse_args(argv)
    if args.pairs and args.band is None:
        parser.error("--pairs needs --band")

    try:
        seeds = [read_seed(path) for path in args.hold]
        sinks = flip_flop_sinks(args.netlist, args.top)
    except (BandError, OSError, ValueError, KeyError) as error:
        print(f"hold_band: cannot run: {error}")
        return 2
    skews = {report["branch_skew"] for report in seeds}
    if len(skews) != 1:
        print(f"hold_band: cannot run: the seeds were checked at different branch skews {sorted(skews)}")
        return 2
    skew = skews.pop()

    rows = [size_band(seeds, sinks, band) for band in args.bands]
    print(f"{len(seeds)} seeds, branch skew {skew:.3f} ns, {len({s[4] for s in sinks})} flip-flop outputs drive "
          f"{len(sinks)} pins with no logic between")
    print(f"{'band ns':>8} {'model ns':>8} {'short per seed':>22} {'union':>6} {'LUT':>6} {'2+ seeds':>8} "
          f"{'pairs':>6} {'LUT':>7} {'by type LUT':>11} {'setup ns':>8}  types")
    for row in rows:
        setup = f"{row['setup']:8.3f}" if row["setup"] is not None else "       -"
        print(f"{row['band']:8.3f} {row['band'] + skew:8.3f} {' '.join(str(n) for n in row['short']):>22} "
              f"{row['union']:6d} {row['union_lut']:6d} {row['repeated']:8d} "
              f"{row['pairs']:6d} {row['pair_lut']:7d} {row['kind_lut']:11d} {setup}  {', '.join(row['kinds'])}")
    fitting = [row["band"] for row in rows if row["pair_lut"] <= args.budget]
    print(f"largest band whose register pairs fit {args.budget} TRELLIS_COMB: "
          + (f"{max(fitting):.3f} ns" if fitting else "none of those sized"))

    if args.pairs:
        row = size_band(seeds, sinks, args.band)
        with open(args.pairs, "w") as handle:
            handle.write(f"# scripts/hold_band.py, band {args.band:.3f} ns after {skew:.3f} ns of branch skew, "
                         f"{len(seeds)} seeds\n")
            for source, sink in row["register_pairs"]:
                handle.write(f"{source} {sink}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
