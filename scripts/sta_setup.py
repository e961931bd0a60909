#!/usr/bin/env python3
"""Setup slack of every single-clock endpoint of a routed design, grouped by unit."""
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_hold  # noqa: E402


def unit(name, depth):
    parts = name.split('.')
    return '.'.join(parts[:depth]) if len(parts) > depth else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed_json')
    parser.add_argument('sdf')
    parser.add_argument('--lpf', default='constraints/alphard.lpf')
    parser.add_argument('--trellis-timing', default='/usr/local/share/trellis/database/ECP5/timing')
    parser.add_argument('--depth', type=int, default=2)
    parser.add_argument('--paths', type=int, default=3, help='paths printed per clock')
    args = parser.parse_args()

    try:
        graph = sta_hold.load(args.routed_json, args.sdf, args.lpf, (), args.trellis_timing)
    except sta_hold.CheckError as error:
        sys.exit(f'sta_setup: {error}')

    failing = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    worst = defaultdict(list)
    for node, cell, pin, (capture, capture_fall), setup, hold in graph.endpoints:
        here = graph.arrival[node]
        if not here:
            continue
        clock = graph.clocks.clocks[capture]
        if not clock.period:
            continue
        for (launch, launch_fall), (_, _, late, _) in here.items():
            if launch != capture or launch_fall != capture_fall:
                continue
            slack = clock.period - late - setup
            worst[capture].append((slack, node, (launch, launch_fall), cell, pin))
            if slack < 0:
                entry = failing[capture][unit(cell, args.depth)]
                entry[0] += 1
                entry[1] = min(entry[1], slack)

    for capture in sorted(worst):
        entries = sorted(worst[capture], key=lambda e: e[0])
        period = graph.clocks.clocks[capture].period
        bad = sum(1 for e in entries if e[0] < 0)
        print(f'{capture}: period {period:.3f} ns, {len(entries)} endpoints, {bad} failing, '
              f'worst slack {entries[0][0]:.3f} ns')
        for name, (count, slack) in sorted(failing[capture].items(), key=lambda kv: kv[1][1]):
            print(f'    {count:6d} failing, worst {slack:7.3f} ns  {name}')
        shown = set()
        for slack, node, tag, cell, pin in entries:
            if len(shown) >= args.paths or slack >= 0:
                break
            steps = graph.trace(node, tag, latest=True)
            start = steps[0][0]
            if (unit(start, args.depth), unit(cell, args.depth)) in shown:
                continue
            shown.add((unit(start, args.depth), unit(cell, args.depth)))
            print(f'  slack {slack:.3f} ns, {len(steps)} steps, {cell}/{pin}')
            print(sta_hold.format_path(steps))
        print()


if __name__ == '__main__':
    main()
