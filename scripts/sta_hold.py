#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

# Cell types the timing graph understands. Clock cells only pass the clock,
# pads break every path, so neither contributes data arcs.
CLOCK_CELLS = {"DCCA", "DCSC", "EHXPLLL", "OSCG", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"}
PAD_CELLS = {"TRELLIS_IO"}
SILENT_CELLS = {"GSR", "SGSR", "USRMCLK", "JTAGG"}
DATA_CELLS = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
              "SIOLOGIC", "IOLOGIC"}
KNOWN_CELLS = CLOCK_CELLS | PAD_CELLS | SILENT_CELLS | DATA_CELLS
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


class CheckError(Exception):
    pass


def param(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    if re.fullmatch(r"[01xz]+", value):
        raise CheckError(f"undefined bits in parameter value {value!r}")
    return value[:-1] if value.endswith(" ") else value


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ROUTED NETLIST

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
        self.top_name, top = next(iter(modules.items()))
        if "NEXTPNR" not in str(data.get("creator", "")).upper() and not any(
                "NEXTPNR_BEL" in cell.get("attributes", {}) for cell in top["cells"].values()):
            raise CheckError(f"{path}: not a placed and routed netlist (write it with nextpnr --write)")
        self.settings = top.get("settings", {})
        self.ports = top.get("ports", {})
        self.cells = top["cells"]
        self.driver = {}
        self.users = defaultdict(list)
        self.net_name = {}
        self.net_attrs = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name[bit] = name
                    self.net_attrs[bit] = net.get("attributes", {})
        self.port_of_bit = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_of_bit[bit] = name
        unknown = defaultdict(int)
        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN_CELLS:
                unknown[cell["type"]] += 1
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if len(bits) > 1:
                    raise CheckError(f"cell {name} pin {pin} has {len(bits)} bits")
                if not bits or not isinstance(bits[0], int):
                    continue
                if directions.get(pin) == "output":
                    self.driver[bits[0]] = (name, pin)
                else:
                    self.users[bits[0]].append((name, pin))
        if unknown:
            listing = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
            raise CheckError(f"cell types the timing graph does not know: {listing}")

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def params(self, cell):
        return {key: param(value) for key, value in self.cells[cell].get("parameters", {}).items()}

    def register_names(self, cell, pin):
        """Names that may carry the RTL register behind an output, best first."""
        names = []
        bit = self.bit(cell, pin)
        if bit is not None:
            attrs = self.net_attrs.get(bit, {})
            if "hdlname" in attrs:
                names.append(".".join(attrs["hdlname"].split(" ")))
            if bit in self.net_name:
                names.append(self.net_name[bit])
        stripped = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
        names.append(stripped.split("$")[0])
        return names

    def is_async_reg(self, cell, pin="Q"):
        bit = self.bit(cell, pin)
        value = str(self.net_attrs.get(bit, {}).get("async_reg", "")).strip().lower()
        return value not in ("", "0", "false", "00000000000000000000000000000000")

    def source_files(self, cell):
        spots = []
        for entry in str(self.cells[cell].get("attributes", {}).get("src", "")).split("|"):
            match = re.match(r"(.*\.s?v):(\d+)", entry)
            if match:
                spots.append((os.path.basename(match.group(1)), int(match.group(2))))
        return spots


# SDF READER

def read_triple(text, scale):
    if scale is None:
        raise CheckError("SDF delay before its TIMESCALE")
    values = [field for field in text.strip()[1:-1].split(":")]
    numbers = [float(field) * scale for field in values if field.strip() != ""]
    if not numbers:
        return None
    return min(numbers), max(numbers)


def read_delay(first, second, scale):
    ranges = [r for r in (read_triple(first, scale), read_triple(second, scale) if second else None) if r]
    if not ranges:
        return 0.0, 0.0
    return min(r[0] for r in ranges), max(r[1] for r in ranges)


TIMESCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
TRIPLE = r"(\([^()]*\))"
RE_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"?\s*\)$")
RE_IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"?\s*\)$")
RE_PORT = re.compile(r"\(PORT\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"?\s*\)$")
RE_SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                          + TRIPLE + r"\s*" + TRIPLE + r"\s*\)$")
RE_WIDTH = re.compile(r"\((WIDTH|PERIOD)\s+\((posedge|negedge)\s+(\S+)\)\s+" + TRIPLE + r"\s*\)$")
RE_HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION)\s+("[^"]*"|\S*)\s*\)$')


def split_pin(token):
    name = unescape(token)
    cut = name.rfind("/")
    if cut <= 0:
        raise CheckError(f"SDF pin reference without a cell: {token}")
    return name[:cut], name[cut + 1:]


class Sdf:
    def __init__(self, path):
        self.interconnect = []          # (from cell, from pin, to cell, to pin, min, max)
        self.port_delay = []            # (cell, pin, min, max)
        self.iopaths = defaultdict(list)  # cell -> (from, to, min, max)
        self.checks = defaultdict(dict)   # cell -> data pin -> [clock pin, clock edge, setup, hold]
        self.celltype = {}
        self.design = ""
        scale = None
        stack = []
        cell = kind = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                where = f"{path}:{number}"
                if line == ")":
                    if not stack:
                        raise CheckError(f"{where}: unbalanced parenthesis")
                    if stack.pop() == "CELL":
                        cell = None
                    continue
                if line.startswith("(INTERCONNECT"):
                    match = RE_INTERCONNECT.match(line)
                    if not match or stack[-1:] != ["ABSOLUTE"]:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    low, high = read_delay(match.group(3), match.group(4), scale)
                    self.interconnect.append(split_pin(match.group(1)) + split_pin(match.group(2)) + (low, high))
                    continue
                if line.startswith("(IOPATH"):
                    match = RE_IOPATH.match(line)
                    if not match or stack[-1:] != ["ABSOLUTE"] or cell is None:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    low, high = read_delay(match.group(3), match.group(4), scale)
                    self.iopaths[cell].append((unescape(match.group(1)), unescape(match.group(2)), low, high))
                    continue
                if line.startswith("(SETUPHOLD"):
                    match = RE_SETUPHOLD.match(line)
                    if not match or stack[-1:] != ["TIMINGCHECK"] or cell is None:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    data_pin, clock_pin = unescape(match.group(2)), unescape(match.group(4))
                    setup = read_triple(match.group(5), scale) or (0.0, 0.0)
                    hold = read_triple(match.group(6), scale) or (0.0, 0.0)
                    entry = self.checks[cell].get(data_pin)
                    if entry and (entry[0] != clock_pin or entry[1] != match.group(3)):
                        raise CheckError(f"{where}: {cell}/{data_pin} is checked against two clocks")
                    if entry:
                        entry[2] = max(entry[2], setup[1])
                        entry[3] = max(entry[3], hold[1])
                    else:
                        self.checks[cell][data_pin] = [clock_pin, match.group(3), setup[1], hold[1]]
                    continue
                if line.startswith("(PORT"):
                    match = RE_PORT.match(line)
                    if not match or stack[-1:] != ["ABSOLUTE"] or cell is None:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    low, high = read_delay(match.group(2), match.group(3), scale)
                    self.port_delay.append((cell, unescape(match.group(1)), low, high))
                    continue
                if line.startswith("(CELLTYPE"):
                    match = re.match(r'\(CELLTYPE\s+"([^"]*)"\s*\)$', line)
                    if not match or stack[-1:] != ["CELL"]:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    kind = match.group(1)
                    continue
                if line.startswith("(INSTANCE"):
                    match = re.match(r"\(INSTANCE\s*(\S*)\s*\)$", line)
                    if not match or stack[-1:] != ["CELL"]:
                        raise CheckError(f"{where}: cannot read {line[:80]}")
                    cell = unescape(match.group(1))
                    if cell and kind is None:
                        raise CheckError(f"{where}: INSTANCE before CELLTYPE")
                    if cell:
                        if cell in self.celltype:
                            raise CheckError(f"{where}: instance {cell} appears twice")
                        self.celltype[cell] = kind
                    continue
                if line in ("(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(DELAYFILE"):
                    expected = {"(DELAYFILE": [], "(CELL": ["DELAYFILE"], "(DELAY": ["CELL"],
                                "(ABSOLUTE": ["DELAY"], "(TIMINGCHECK": ["CELL"]}[line]
                    if stack[-1:] != expected:
                        raise CheckError(f"{where}: {line} out of place")
                    stack.append(line[1:])
                    if line == "(CELL":
                        kind, cell = None, None
                    continue
                if RE_WIDTH.match(line) and stack[-1:] == ["TIMINGCHECK"]:
                    continue
                if line.startswith("(TIMESCALE"):
                    match = re.match(r"\(TIMESCALE\s+(\d+(?:\.\d+)?)\s*(s|ms|us|ns|ps|fs)\s*\)$", line)
                    if not match:
                        raise CheckError(f"{where}: cannot read {line}")
                    scale = float(match.group(1)) * TIMESCALE[match.group(2)]
                    continue
                if line.startswith("(DIVIDER"):
                    if line.replace(" ", "") != "(DIVIDER/)":
                        raise CheckError(f"{where}: only the / divider is supported")
                    continue
                match = RE_HEADER.match(line)
                if match and stack == ["DELAYFILE"]:
                    if match.group(1) == "DESIGN":
                        self.design = match.group(2).strip('"')
                    continue
                raise CheckError(f"{where}: SDF construct not understood: {line[:80]}")
        if stack:
            raise CheckError(f"{path}: file ends inside {stack[-1]}")
        if scale is None:
            raise CheckError(f"{path}: no TIMESCALE, so delays cannot be scaled")


# CLOCKS

def read_lpf_frequencies(path):
    frequencies = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"?([^"\s]+)"?\s+([\d.]+)\s*(MHZ|KHZ|HZ)\s*;',
                             line, re.IGNORECASE)
            if match:
                scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(3).upper()]
                frequencies[match.group(1)] = float(match.group(2)) * scale
    return frequencies


class Clock:
    def __init__(self, name, source, period=None, phase=0.0, pll=None):
        self.name = name
        self.source = source
        self.period = period            # ns, None when unknown
        self.phase = phase              # ns after the PLL reference edge
        self.pll = pll


class Clocks:
    """Traces every register clock pin back to a pin, a port or a PLL output."""

    def __init__(self, netlist, frequencies, related=()):
        self.netlist = netlist
        self.frequencies = frequencies
        self.by_bit = {}
        self.clocks = {}
        self.groups = {}
        for option in related:
            match = re.fullmatch(r"([^=@]+)=([^=@]+)@(-?[\d.]+)", option)
            if not match:
                raise CheckError(f"--related expects NAME=BASE@NS, got {option}")
            name, base, phase = match.group(1), match.group(2), float(match.group(3))
            self.groups[base] = (f"{base} group", 0.0)
            self.groups[name] = (f"{base} group", phase)
            if base in frequencies:
                frequencies.setdefault(name, frequencies[base])

    def port_clock(self, port, source):
        if port not in self.clocks:
            group, phase = self.groups.get(port, (None, 0.0))
            self.clocks[port] = Clock(port, source, self.period_of(port), phase, pll=group)
        return self.clocks[port]

    def root(self, bit, seen=()):
        netlist = self.netlist
        if bit in self.by_bit:
            return self.by_bit[bit]
        if bit in seen:
            raise CheckError(f"clock loop through net {netlist.net_name.get(bit, bit)}")
        driver = netlist.driver.get(bit)
        name = netlist.net_name.get(bit, str(bit))
        if driver is None:
            port = netlist.port_of_bit.get(bit)
            if port is None:
                raise CheckError(f"clock net {name} has no driver")
            clock = self.port_clock(port, "port")
        else:
            cell, pin = driver
            kind = netlist.cells[cell]["type"]
            if kind in ("DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS"):
                inputs = [p for p in ("CLKI", "CLK0", "ECLKI") if netlist.bit(cell, p) is not None]
                if kind == "DCSC" or len(inputs) != 1:
                    raise CheckError(f"clock buffer {cell} ({kind}) selects between clocks")
                clock = self.root(netlist.bit(cell, inputs[0]), seen + (bit,))
            elif kind == "TRELLIS_IO":
                pad = netlist.bit(cell, "B")
                port = netlist.port_of_bit.get(pad, cell.split("$")[0])
                clock = self.port_clock(port, f"pin {port}")
            elif kind == "EHXPLLL" and pin in PLL_OUTPUTS:
                clock = self.pll_output(cell, pin, name, seen + (bit,))
            elif kind in ("TRELLIS_COMB", "TRELLIS_FF") and cell.startswith("$PACKER_"):
                clock = None
            else:
                raise CheckError(f"clock net {name} is driven by {kind} {cell}/{pin}, a derived clock")
        self.by_bit[bit] = clock
        return clock

    def period_of(self, name):
        frequency = self.frequencies.get(name)
        return 1000.0 / frequency if frequency else None

    def pll_output(self, cell, pin, name, seen):
        if name in self.clocks:
            return self.clocks[name]
        params = self.netlist.params(cell)
        attrs = self.netlist.cells[cell].get("attributes", {})
        reference = None
        if self.netlist.bit(cell, "CLKI") is not None:
            reference = self.root(self.netlist.bit(cell, "CLKI"), seen)
        input_period = reference.period if reference else None
        if input_period is None and "FREQUENCY_PIN_CLKI" in attrs:
            input_period = 1000.0 / float(param(attrs["FREQUENCY_PIN_CLKI"]))
        feedback = str(params.get("FEEDBK_PATH", "CLKOP")).replace("INT_", "CLK")
        feedback = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}.get(feedback, "CLKOP")

        def div(output):
            return int(params.get(f"{output}_DIV", 1))

        period = phase = None
        if input_period:
            vco = input_period * int(params.get("CLKI_DIV", 1)) / (int(params.get("CLKFB_DIV", 1)) * div(feedback))
            period = vco * div(pin)
            steps = int(params.get(f"{pin}_CPHASE", div(pin) - 1)) - (div(pin) - 1)
            phase = (steps + int(params.get(f"{pin}_FPHASE", 0)) / 8.0) * vco
        clock = Clock(name, f"{cell}.{pin}", period, phase or 0.0, pll=cell)
        self.clocks[name] = clock
        return clock

    def related(self, first, second):
        """Outputs of one PLL with one divider keep a fixed phase and are timed as one."""
        a, b = self.clocks[first], self.clocks[second]
        return (a.pll is not None and a.pll == b.pll and a.period and b.period
                and abs(a.period - b.period) < 1e-6)

    def relation(self, launch, launch_fall, capture, capture_fall):
        """Setup and hold capture edges, in ns after the launch edge."""
        a, b = self.clocks[launch], self.clocks[capture]
        period = a.period
        start = (a.phase if launch != capture else 0.0) + (period / 2 if launch_fall else 0.0)
        edge = (b.phase if launch != capture else 0.0) + (period / 2 if capture_fall else 0.0)
        while edge <= start + 1e-9:
            edge += period
        while edge - period > start + 1e-9:
            edge -= period
        return edge - start, edge - period - start


# TIMING GRAPH

def trellis_cells(netlist, folder):
    speed = str(netlist.settings.get("arch.speed", "6")).strip()
    speed = speed if speed.isdigit() else "6"
    path = os.path.join(folder, f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read the Trellis cell timing {path}: {error}")


class Graph:
    def __init__(self, netlist, sdf, clocks, trellis_timing=None):
        self.netlist = netlist
        self.sdf = sdf
        self.clocks = clocks
        self.node_id = {}
        self.node_key = []
        self.fanout = []
        self.fanin = []
        self.comb = []                 # true when the arc into this node crosses a cell
        self.launch = defaultdict(list)  # node -> (tag, min, max, cell, clock pin)
        self.endpoints = []            # (node, cell, pin, tag, setup, hold)
        self.notes = []
        self._check_cells()
        self._build(trellis_timing)

    def node(self, cell, pin):
        key = (cell, pin)
        index = self.node_id.get(key)
        if index is None:
            index = len(self.node_key)
            self.node_id[key] = index
            self.node_key.append(key)
            self.fanout.append([])
            self.fanin.append([])
        return index

    def _check_cells(self):
        in_json = set(self.netlist.cells)
        in_sdf = set(self.sdf.celltype)
        if in_json != in_sdf:
            missing = sorted(in_json - in_sdf)[:3]
            extra = sorted(in_sdf - in_json)[:3]
            raise CheckError(f"netlist and SDF disagree: {len(in_json - in_sdf)} cells only in the netlist "
                             f"{missing}, {len(in_sdf - in_json)} only in the SDF {extra}")
        for cell, kind in self.sdf.celltype.items():
            if self.netlist.cells[cell]["type"] != kind:
                raise CheckError(f"cell {cell} is {self.netlist.cells[cell]['type']} in the netlist, {kind} in the SDF")

    def clock_tag(self, cell, pin, fall):
        bit = self.netlist.bit(cell, pin)
        if bit is None:
            return None
        clock = self.clocks.root(bit)
        return (clock.name, fall) if clock else None

    def inverted(self, cell, pin, side="I"):
        # I/O logic keeps one clock select for its input register and one
        # for its output and tristate registers.
        params = self.netlist.params(cell)
        if self.netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC") and pin == "CLK":
            return str(params.get(f"CLK{side}MUX", "")).upper() == "INV"
        return str(params.get(f"{pin}MUX", "")).upper() == "INV"

    def _build(self, trellis_timing):
        netlist, sdf = self.netlist, self.sdf
        clock_bits = set()
        skip_arcs = CLOCK_CELLS | PAD_CELLS

        # INTERCONNECT
        wired = set()
        for source, source_pin, sink, sink_pin, low, high in sdf.interconnect:
            if source not in netlist.cells or sink not in netlist.cells:
                raise CheckError(f"SDF interconnect {source}/{source_pin} -> {sink}/{sink_pin} names an unknown cell")
            bit = netlist.bit(sink, sink_pin)
            if bit is None or netlist.driver.get(bit) != (source, source_pin):
                raise CheckError(f"SDF interconnect {source}/{source_pin} -> {sink}/{sink_pin} "
                                 "is not a net of the netlist")
            wired.add((sink, sink_pin))
            self._edge(self.node(source, source_pin), self.node(sink, sink_pin), low, high, False)
        for cell, pin, low, high in sdf.port_delay:
            bit = netlist.bit(cell, pin)
            if bit is None or bit not in netlist.driver or (cell, pin) in wired:
                continue
            source, source_pin = netlist.driver[bit]
            wired.add((cell, pin))
            self._edge(self.node(source, source_pin), self.node(cell, pin), low, high, False)
        for bit, users in netlist.users.items():
            if bit not in netlist.driver:
                continue
            source, source_pin = netlist.driver[bit]
            if netlist.cells[source]["type"] in CLOCK_CELLS:
                continue
            for user in users:
                if user not in wired and netlist.cells[user[0]]["type"] in DATA_CELLS:
                    raise CheckError(f"net {netlist.net_name.get(bit, bit)} reaches {user[0]}/{user[1]} "
                                     "without an SDF interconnect delay")

        # CELL ARCS AND CHECKS
        for cell, kind in sdf.celltype.items():
            if kind in skip_arcs or kind in SILENT_CELLS:
                continue
            checks = sdf.checks.get(cell, {})
            clock_pins = {entry[0] for entry in checks.values()} | CLOCK_PINS
            for source_pin, sink_pin, low, high in sdf.iopaths.get(cell, []):
                if source_pin in clock_pins:
                    fall = self.inverted(cell, source_pin)
                    tag = self.clock_tag(cell, source_pin, fall)
                    if tag:
                        self.launch[self.node(cell, sink_pin)].append((tag, low, high, cell, source_pin))
                else:
                    self._edge(self.node(cell, source_pin), self.node(cell, sink_pin), low, high, True)
            for data_pin, (clock_pin, edge, setup, hold) in checks.items():
                if netlist.bit(cell, data_pin) is None:
                    continue
                fall = edge == "negedge" or self.inverted(cell, clock_pin, "O")
                tag = self.clock_tag(cell, clock_pin, fall)
                if tag:
                    self.endpoints.append((self.node(cell, data_pin), cell, data_pin, tag, setup, hold))

        # LUT RAM READ AFTER WRITE
        # The SDF carries no WCK to F arc for distributed RAM, so the write
        # clock launch is added from the Trellis cell timing.
        rams = [cell for cell, kind in sdf.celltype.items()
                if kind == "TRELLIS_COMB" and str(netlist.params(cell).get("MODE", "")) == "DPRAM"]
        if rams:
            if trellis_timing is None:
                raise CheckError("the design has distributed RAM, so the Trellis cell timing is needed")
            arcs = [entry for entry in trellis_timing.get("SDPRAME", [])
                    if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
            if not arcs:
                raise CheckError("the Trellis cell timing has no SDPRAME WCK arc")
            low = min(min(a["rising"][0], a["falling"][0]) for a in arcs) / 1000.0
            high = max(max(a["rising"][2], a["falling"][2]) for a in arcs) / 1000.0
            for cell in rams:
                if netlist.bit(cell, "F") is None:
                    continue
                tag = self.clock_tag(cell, "WCK", self.inverted(cell, "WCK"))
                if tag:
                    self.launch[self.node(cell, "F")].append((tag, low, high, cell, "WCK"))
            self.notes.append(f"distributed RAM write clock to output taken as {low:.3f} to {high:.3f} ns "
                              "from the Trellis cell timing")

    def _edge(self, source, sink, low, high, through_cell):
        self.fanout[source].append((sink, low, high, through_cell))
        self.fanin[sink].append((source, low, high, through_cell))

    def propagate(self):
        """Earliest and latest arrival at every node, kept apart per launch clock and edge."""
        count = len(self.node_key)
        pending = [len(self.fanin[n]) for n in range(count)]
        order = [n for n in range(count) if pending[n] == 0]
        arrival = [None] * count
        for node, launches in self.launch.items():
            slot = arrival[node] = {}
            for tag, low, high, cell, pin in launches:
                current = slot.get(tag)
                if current is None:
                    slot[tag] = [low, ("launch", cell, pin, low), high, ("launch", cell, pin, high)]
                else:
                    if low < current[0]:
                        current[0], current[1] = low, ("launch", cell, pin, low)
                    if high > current[2]:
                        current[2], current[3] = high, ("launch", cell, pin, high)
        head = 0
        while head < len(order):
            node = order[head]
            head += 1
            here = arrival[node]
            for sink, low, high, _ in self.fanout[node]:
                if here:
                    there = arrival[sink]
                    if there is None:
                        there = arrival[sink] = {}
                    for tag, (early, early_from, late, late_from) in here.items():
                        current = there.get(tag)
                        if current is None:
                            there[tag] = [early + low, (node, low), late + high, (node, high)]
                        else:
                            if early + low < current[0]:
                                current[0], current[1] = early + low, (node, low)
                            if late + high > current[2]:
                                current[2], current[3] = late + high, (node, high)
                pending[sink] -= 1
                if pending[sink] == 0:
                    order.append(sink)
        if len(order) != count:
            stuck = next(n for n in range(count) if pending[n] > 0)
            raise CheckError(f"combinational loop through {'/'.join(self.node_key[stuck])}")
        self.order_index = [0] * count
        for position, node in enumerate(order):
            self.order_index[node] = position
        self.arrival = arrival
        return arrival

    def trace(self, node, tag, latest=False):
        """Path to a node as (cell/pin, delay of the step) from the launching clock pin."""
        steps = []
        while True:
            entry = self.arrival[node][tag]
            source = entry[3] if latest else entry[1]
            if source[0] == "launch":
                steps.append(("/".join(self.node_key[node]), source[3]))
                steps.append((f"{source[1]}/{source[2]}", 0.0))
                break
            steps.append(("/".join(self.node_key[node]), source[1]))
            node = source[0]
        steps.reverse()
        return steps


def load(json_path, sdf_path, lpf=None, clock_options=(), trellis_folder=None, related=()):
    netlist = Netlist(json_path)
    sdf = Sdf(sdf_path)
    frequencies = read_lpf_frequencies(lpf) if lpf else {}
    for option in clock_options:
        name, _, value = option.partition("=")
        try:
            frequencies[name] = float(value)
        except ValueError:
            raise CheckError(f"--clock expects NAME=MHZ, got {option}")
    clocks = Clocks(netlist, frequencies, related)
    has_ram = any(cell["type"] == "TRELLIS_COMB" and param(cell.get("parameters", {}).get("MODE", "")) == "DPRAM"
                  for cell in netlist.cells.values())
    timing = trellis_cells(netlist, trellis_folder) if has_ram else None
    graph = Graph(netlist, sdf, clocks, timing)
    graph.propagate()
    return graph


def common_arguments(parser):
    parser.add_argument("--lpf", help="constraint file with FREQUENCY PORT lines")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="frequency of a clock port or net, overrides the constraint file")
    parser.add_argument("--related", action="append", default=[], metavar="NAME=BASE@NS",
                        help="a port clock with the period of BASE whose edges come NS after BASE's, "
                             "for units routed out of context")
    parser.add_argument("--trellis-timing", default="/usr/local/share/trellis/database/ECP5/timing",
                        help="folder with the Trellis speed grade timing")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="clock skew margin in ns, subtracted from every slack")
    parser.add_argument("--json", help="write the results to this file as well")


def format_path(steps):
    return "\n".join(f"      {delay:7.3f}  {point}" for point, delay in steps)


# HOLD CHECK

def hold_check(graph, margin):
    clocks = graph.clocks
    domains = {}
    for launches in graph.launch.values():
        for (name, _), *_ in launches:
            domains.setdefault(name, [])
    for _, _, _, (name, _), _, _ in graph.endpoints:
        domains.setdefault(name, [])
    results = []
    for node, cell, pin, (capture, capture_fall), setup, hold in graph.endpoints:
        here = graph.arrival[node]
        if not here:
            continue
        for (launch, launch_fall), (early, _, late, _) in here.items():
            if launch == capture:
                clock = clocks.clocks[capture]
                if launch_fall == capture_fall:
                    credit = 0.0
                elif clock.period:
                    credit = clock.period / 2
                else:
                    credit = 0.0
            elif clocks.related(launch, capture):
                credit = -clocks.relation(launch, launch_fall, capture, capture_fall)[1]
            else:
                continue
            slack = early + credit - hold - margin
            record = {"launch": launch, "capture": capture, "endpoint": f"{cell}/{pin}", "arrival": early,
                      "hold": hold, "credit": credit, "slack": slack, "node": node,
                      "tag": (launch, launch_fall)}
            results.append(record)
            domains[capture].append(record)
            if launch != capture:
                domains[launch].append(record)
    return domains, results


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed ECP5 design from its nextpnr SDF.")
    parser.add_argument("routed_json")
    parser.add_argument("sdf")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to print")
    common_arguments(parser)
    args = parser.parse_args()
    started = time.time()
    try:
        graph = load(args.routed_json, args.sdf, args.lpf, args.clock, args.trellis_timing, args.related)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"sta_hold: cannot run: {error}")
        return 2
    domains, results = hold_check(graph, args.margin)

    lines = [f"Hold check of {args.routed_json} with {args.sdf}",
             "nextpnr gives the global clock network zero delay, so every slack below has a clock skew "
             f"margin of {args.margin:.3f} ns subtracted.",
             "Data arrival uses the minimum of every delay triple, the hold requirement the maximum.",
             "Clocks of one PLL with one divider are timed together at their PLL phase; other clock "
             "pairs are left to the crossing report."]
    lines += graph.notes
    lines += ["", f"{'clock':24} {'period ns':>9} {'source':28} {'paths':>7} {'worst slack ns':>14}"]
    failed = False
    summary = {}
    for name in sorted(domains):
        records = domains[name]
        clock = graph.clocks.clocks[name]
        period = f"{clock.period:.3f}" if clock.period else "unknown"
        if records:
            worst = min(records, key=lambda r: r["slack"])
            text = f"{worst['slack']:14.3f}"
            failed |= worst["slack"] < 0
        else:
            worst, text = None, "    no paths"
            failed = True
        lines.append(f"{name:24} {period:>9} {clock.source[:28]:28} {len(records):7d} {text}")
        summary[name] = {"period": clock.period, "paths": len(records),
                         "worst_slack": worst["slack"] if worst else None,
                         "worst_endpoint": worst["endpoint"] if worst else None}
    if not domains:
        lines.append("no clocked registers found")
        failed = True

    worst = sorted(results, key=lambda r: r["slack"])[:args.paths]
    lines += ["", f"Worst {len(worst)} hold paths"]
    for rank, record in enumerate(worst, 1):
        lines.append(f"{rank:3d}. slack {record['slack']:7.3f} ns  {record['launch']} -> {record['capture']}  "
                     f"arrival {record['arrival']:.3f}, hold {record['hold']:.3f}, edge credit {record['credit']:.3f}")
        lines.append(format_path(graph.trace(record["node"], record["tag"])))
    negative = sum(1 for r in results if r["slack"] < 0)
    lines += ["", f"{len(results)} hold paths, {negative} with negative slack, "
              f"{time.time() - started:.1f} s", "RESULT: " + ("FAIL" if failed else "PASS")]
    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"result": "FAIL" if failed else "PASS", "margin": args.margin, "domains": summary,
                       "negative": negative, "paths": len(results),
                       "worst": [{k: r[k] for k in ("launch", "capture", "endpoint", "arrival", "hold", "slack")}
                                 for r in worst]}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
