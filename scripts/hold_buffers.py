#!/usr/bin/env python3
"""Put a LUT4 buffer between flip-flops and the pins they drive with no logic between.

Every block RAM data input driven by a flip-flop gets one. A block RAM data
input holds 0.228 ns in the cell timing, and a flip-flop placed beside the
RAM reaches it with 0.246 ns of hold slack in the model, less than the
assumed skew between global clock branches (clock and reset plan, "Skew
between global clock branches"). With --pairs, every link between two
registers named on a line of the file gets one too. The buffer adds a LUT
and a second route to every such connection, whatever the placement.

usage: hold_buffers.py IN_JSON OUT_JSON [--top alphard_top] [--pairs FILE]
"""
import argparse
import json
import re
import sys

BUFFER_INIT = "1010101010101010"   # Z = A
SUFFIX = "_hold_buffer"


def register(cell):
    """RTL register behind a flip-flop cell of synth_ecp5."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


def kind_of_pin(cell_type, port):
    """Class of a pin that a flip-flop can drive with no logic between."""
    if cell_type == "TRELLIS_FF":
        return "flip-flop data" if port == "DI" else "flip-flop control" if port in ("CE", "LSR") else None
    if cell_type == "DP16KD":
        return "block RAM address" if port.startswith("AD") else "block RAM data" if port.startswith("DI") else None
    if cell_type == "TRELLIS_DPR16X4" and port.startswith(("WAD", "DI")):
        return "LUT RAM"
    return None


def is_ram_data(cell_type, port):
    return kind_of_pin(cell_type, port) == "block RAM data"


def read_pairs(path):
    """Register pairs, one 'driver sink' a line, # for comments."""
    pairs = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a driver and a sink register, found {line.strip()!r}")
            pairs.add(tuple(fields))
    return pairs


def drivers(cells):
    """Map from net bit to (cell name, cell type, port) of its driver."""
    result = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        result[bit] = (name, cell["type"], port)
    return result


def direct_inputs(module, pairs=frozenset()):
    """Block RAM data pins, and pins of the register pairs, that a flip-flop drives with no logic between."""
    driven = drivers(module["cells"])
    found = []
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            kind = kind_of_pin(cell["type"], port)
            if kind is None:
                continue
            for bit in bits:
                source = driven.get(bit, (None, None))
                if not isinstance(bit, int) or source[1] != "TRELLIS_FF":
                    continue
                if kind == "block RAM data" or (register(source[0]), register(name)) in pairs:
                    found.append((name, port, bit))
    return found


def pair_links(module, pairs):
    driven = drivers(module["cells"])
    return [(driven[bit][0], sink) for sink, port, bit in direct_inputs(module, pairs)
            if not is_ram_data(module["cells"][sink]["type"], port)]


def direct_ram_inputs(module):
    return direct_inputs(module)


def insert_buffers(module, pairs=frozenset()):
    """Give every flip-flop output that feeds such pins one buffer; return the buffers and the pins."""
    found = direct_inputs(module, pairs)
    cells, netnames = module["cells"], module["netnames"]
    driven = drivers(cells)
    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))
    buffered = {}
    for sink, port, bit in found:
        if bit not in buffered:
            source = driven[bit][0]
            name = source + SUFFIX
            cells[name] = {
                "hide_name": 0, "type": "LUT4",
                "parameters": {"INIT": BUFFER_INIT},
                "attributes": {"keep": "00000000000000000000000000000001"},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [next_bit]},
            }
            netnames[name + "_Z"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            buffered[bit] = next_bit
            next_bit += 1
        connection = cells[sink]["connections"][port]
        connection[connection.index(bit)] = buffered[bit]
    return len(buffered), len(found)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="alphard_top")
    parser.add_argument("--pairs", help="register pairs whose links get a buffer too (scripts/hold_band.py --patterns)")
    args = parser.parse_args(argv)

    try:
        pairs = read_pairs(args.pairs) if args.pairs else set()
    except (OSError, ValueError) as error:
        sys.exit(f"hold_buffers: {error}")
    design = json.load(open(args.netlist))
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"hold_buffers: no module {args.top} in {args.netlist}")
    ram_pins = len(direct_ram_inputs(module))
    matched = {(register(source), register(sink)) for source, sink in pair_links(module, pairs)}
    buffers, pins = insert_buffers(module, pairs)
    left = direct_inputs(module, pairs)
    if left:
        sys.exit(f"hold_buffers: FAIL {len(left)} pins still driven by a flip-flop")
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"hold_buffers: {buffers} buffers in front of {ram_pins} block RAM data pins"
          + (f" and {pins - ram_pins} pins of {len(pairs)} register pairs, {len(pairs - matched)} of which "
             "match no link" if pairs else ""))


if __name__ == "__main__":
    main()
