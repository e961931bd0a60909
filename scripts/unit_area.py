#!/usr/bin/env python3
"""Cells of the synthesized or packed top level, summed per unit instance."""
import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import SUFFIX  # noqa: E402

# a CCU2C takes two TRELLIS_COMB sites and a 16x4 LUT RAM takes three (two RAM, one write port)
COMB_SITES = {'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 3, 'TRELLIS_COMB': 1}
COLUMNS = ['TRELLIS_COMB', 'carry', 'chain end', 'hold buffer', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D']


def unit_of(name, depth):
    parts = name.lstrip('\\').split('.')
    if len(parts) == 1:
        return '(top level)'
    return '.'.join(parts[:min(depth, len(parts) - 1)])


def chain_owners(cells):
    """Carry cells that nextpnr adds at either end of a chain, named after the chain."""
    feeder, taker = {}, {}
    for name, cell in cells.items():
        for port in ('FCO', 'COUT'):
            for bit in cell['connections'].get(port, []):
                feeder[bit] = name
        for port in ('FCI', 'CIN'):
            for bit in cell['connections'].get(port, []):
                taker[bit] = name
    owner = {}
    for name in cells:
        if not name.startswith('$nextpnr_CCU2C'):
            continue
        for step, ports in ((feeder, ('FCI', 'CIN')), (taker, ('FCO', 'COUT'))):
            current = name
            for _ in range(8):
                bit = cell_input(cells[current], ports)
                if bit is None or bit not in step:
                    break
                current = step[bit]
                if not current.startswith('$'):
                    owner[name] = current
                    break
            if name in owner:
                break
    return owner


def cell_input(cell, ports):
    for port in ports:
        bits = cell['connections'].get(port)
        if bits and isinstance(bits[0], int):
            return bits[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='alphard_top')
    parser.add_argument('--depth', type=int, default=1)
    parser.add_argument('--markdown', action='store_true')
    args = parser.parse_args()

    modules = json.load(open(args.netlist))['modules']
    cells = (modules.get(args.top) or modules.get('top') or sys.exit('no top module'))['cells']
    owner = chain_owners(cells)
    table = defaultdict(lambda: defaultdict(int))
    for name, cell in cells.items():
        kind = cell['type']
        row = table[unit_of(owner.get(name, name), args.depth)]
        if kind != 'TRELLIS_COMB':
            row[kind] += 1
        row['TRELLIS_COMB'] += COMB_SITES.get(kind, 0)
        if kind in ('LUT4', 'TRELLIS_COMB') and name.endswith(SUFFIX):
            row['hold buffer'] += 1
        if kind == 'CCU2C':
            row['carry'] += 2
        elif kind == 'TRELLIS_COMB' and cell['parameters'].get('MODE') == 'CCU2':
            row['chain end' if name in owner else 'carry'] += 1
    if not table:
        sys.exit('no cells in the netlist')

    total = defaultdict(int)
    for row in table.values():
        for column in COLUMNS:
            total[column] += row[column]
    rows = sorted(table.items(), key=lambda kv: -kv[1]['TRELLIS_COMB'])
    rows.append(('total', total))

    if args.markdown:
        print('| Unit | ' + ' | '.join(COLUMNS) + ' |')
        print('|---|' + '---|' * len(COLUMNS))
        for unit, row in rows:
            print(f'| {unit} | ' + ' | '.join(f'{row[c]:,}' for c in COLUMNS) + ' |')
    else:
        print(f'{"unit":40s}' + ''.join(f'{c:>14s}' for c in COLUMNS))
        for unit, row in rows:
            print(f'{unit:40s}' + ''.join(f'{row[c]:14,}' for c in COLUMNS))


if __name__ == '__main__':
    main()
