#!/usr/bin/env python3
"""Estimated register-to-register delay of every path in the synthesized netlist."""
import argparse
import json
import re
import sys
from collections import defaultdict

# ROUGH DELAY MODEL (ns, speed grade 7, routing included)
LUT = 0.95          # one LUT4 and the hop to the next
CARRY = 0.07        # ripple through one CCU2C (two bits)
CARRY_ENTRY = 0.95  # LUT inputs into the chain, and the hop out of its sum
EBR_OUT = 4.5       # DP16KD without output register
MULT = 4.0          # MULT18X18D, unregistered
DPR_OUT = 1.5       # distributed RAM read

SOURCES = {'TRELLIS_FF': ['Q']}
THROUGH = {'LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'MULT18X18D'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='alphard_top')
    parser.add_argument('--worst', type=int, default=40)
    parser.add_argument('--over', type=float, default=None,
                        help='list every endpoint above this many ns')
    args = parser.parse_args()

    module = json.load(open(args.netlist))['modules'][args.top]
    cells = module['cells']
    # a user's name beats a generated one, and a short name a long one
    names = {}
    for name, net in module['netnames'].items():
        rank = (net.get('hide_name', 0), len(name))
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in names or rank < names[bit][0]):
                names[bit] = (rank, name)
    names = {bit: name for bit, (rank, name) in names.items()}

    driver = {}
    for cname, cell in cells.items():
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    if isinstance(bit, int):
                        driver[bit] = (cname, port)

    sys.setrecursionlimit(100000)
    memo = {}

    def arrival(bit):
        """Latest arrival at a net bit, and the bit it came from."""
        if not isinstance(bit, int) or bit not in driver:
            return 0.0, None
        if bit in memo:
            return memo[bit]
        cname, port = driver[bit]
        cell = cells[cname]
        kind = cell['type']
        conn = cell['connections']
        memo[bit] = (0.0, None)
        if kind == 'TRELLIS_FF':
            result = (0.0, None)
        elif kind == 'DP16KD':
            result = (EBR_OUT, None)
        elif kind == 'LUT4':
            result = worst([conn[p][0] for p in 'ABCD'], LUT)
        elif kind == 'CCU2C':
            half = port[-1] if port in ('S0', 'S1') else '1'
            inputs = [conn[p + half][0] for p in 'ABCD']
            chain = arrival(conn['CIN'][0])
            direct = worst(inputs, CARRY_ENTRY)
            result = max((chain[0] + CARRY, conn['CIN'][0]), direct, key=lambda r: r[0])
        elif kind == 'TRELLIS_DPR16X4':
            result = worst(conn['RAD'], DPR_OUT)
        elif kind == 'MULT18X18D':
            inputs = [conn[p][0] for p in conn if re.fullmatch(r'[AB]\d+', p)]
            result = worst(inputs, MULT)
        else:
            result = (0.0, None)
        memo[bit] = result
        return result

    def worst(bits, delay):
        best = (0.0, None)
        for bit in bits:
            time = arrival(bit)[0]
            if time >= best[0]:
                best = (time, bit)
        return (best[0] + delay, best[1])

    def trace(bit):
        path = []
        while isinstance(bit, int) and bit in driver:
            path.append(names.get(bit, str(bit)))
            prev = memo.get(bit, (0, None))[1]
            if prev is None:
                break
            bit = prev
        return list(reversed(path))

    endpoints = []
    for cname, cell in cells.items():
        kind = cell['type']
        conn = cell['connections']
        if kind == 'TRELLIS_FF':
            clock = conn['CLK'][0]
            pins = [(p, conn[p][0]) for p in ('DI', 'CE', 'LSR') if p in conn]
        elif kind == 'DP16KD':
            clock = conn['CLKA'][0]
            pins = [(p, conn[p][0]) for p in conn if re.fullmatch(r'(AD|DI)[AB]\d+|WE[AB]|CE[AB]', p)]
        else:
            continue
        for pin, bit in pins:
            time, _ = arrival(bit)
            if time > 0:
                endpoints.append((time, names.get(clock, str(clock)), cname, pin, bit))

    endpoints.sort(key=lambda e: -e[0])
    per_clock = defaultdict(list)
    for entry in endpoints:
        per_clock[entry[1]].append(entry)

    print('clock, endpoints, worst estimate (ns)')
    for clock, entries in sorted(per_clock.items(), key=lambda kv: -kv[1][0][0]):
        print(f'  {clock}: {len(entries)}, {entries[0][0]:.2f}')

    chosen = [e for e in endpoints if args.over is not None and e[0] > args.over] or endpoints[:args.worst]
    seen = set()
    for time, clock, cname, pin, bit in chosen:
        path = trace(bit)
        key = (clock, path[0] if path else cname)
        if key in seen and args.over is None:
            continue
        seen.add(key)
        print(f'\n{time:6.2f} ns  {clock}  {cname}.{pin}  ({len(path)} nets)')
        for net in path[:3] + (['...'] if len(path) > 6 else []) + path[-3:] if len(path) > 6 else path:
            print(f'         {net}')


if __name__ == '__main__':
    main()
