#!/usr/bin/env python3
import argparse
import heapq
import json
import os
import re
import sys
import time
import traceback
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


# CLOCK PLAN
# The skew between global clock branches is an assumed figure of the clock
# plan. The hold check and the interface budgets both read it from the plan's
# table of assumed figures, so that there is one figure.

CLOCK_PLAN = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "clocks.rst")
BRANCH_SKEW_ROW = "Skew between global clock branches (A)"
GUARD_BAND_ROW = "Hold guard band after the branch skew"


def plan_figure(row, plan=CLOCK_PLAN):
    try:
        with open(plan) as handle:
            rows = [line for line in handle if line.startswith(row)]
    except OSError as error:
        raise CheckError(f"cannot read the clock plan {plan}: {error}")
    if len(rows) != 1:
        raise CheckError(f"{plan} has {len(rows)} rows '{row}', expected one")
    match = re.match(re.escape(row) + r"\s+(\d+\.\d+) ns\s", rows[0])
    if not match:
        raise CheckError(f"{plan}: cannot read the figure from '{rows[0].strip()}'")
    return float(match.group(1))


def branch_skew(plan=CLOCK_PLAN):
    try:
        return plan_figure(BRANCH_SKEW_ROW, plan)
    except CheckError as error:
        raise CheckError(str(error).replace("the figure", "the skew"))


def guard_band(plan=CLOCK_PLAN):
    return plan_figure(GUARD_BAND_ROW, plan)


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
    """Minimum and maximum of a min:typ:max triple."""
    if scale is None:
        raise CheckError("SDF delay before its TIMESCALE")
    values = [field for field in text.strip()[1:-1].split(":")]
    if len(values) not in (1, 3):
        raise CheckError(f"delay {text} is not a single value or a min:typ:max triple")
    numbers = [float(field) * scale for field in values if field.strip() != ""]
    if not numbers:
        return None
    # Hold takes the first field as the minimum, so a triple out of order means
    # the file is not what this reader expects.
    if len(numbers) == 3 and not numbers[0] <= numbers[1] <= numbers[2]:
        raise CheckError(f"delay triple {text} is not in min:typ:max order")
    return numbers[0], numbers[-1]


def read_delay(first, second, scale):
    ranges = [r for r in (read_triple(first, scale), read_triple(second, scale) if second else None) if r]
    if not ranges:
        return 0.0, 0.0
    return min(r[0] for r in ranges), max(r[1] for r in ranges)


# Routed nets of at least 0.1 ns with a spread set the delay spread given to
# clock delays that the model states as one value; the 5% quantile keeps the
# widest spreads.
SPREAD_FLOOR = 0.1
SPREAD_QUANTILE = 0.05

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
        self.ratios = []                # min / max of every routed interconnect of SPREAD_FLOOR or more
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
                    if high >= SPREAD_FLOOR and low < high:
                        self.ratios.append(low / high)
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

    def spread(self, quantile=SPREAD_QUANTILE):
        """Ratio of minimum to maximum delay that all but a quantile of the routed nets exceed."""
        if not self.ratios:
            return None
        ordered = sorted(self.ratios)
        return ordered[min(int(quantile * len(ordered)), len(ordered) - 1)]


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


# CLOCK TREE
# nextpnr gives every net it marks global zero delay, in its timer and in the
# SDF, so the tree from each DCC to its clock pins is rebuilt here from the
# ROUTING attribute of the routed netlist. Each pip gets the delay that the
# nextpnr importer gives its class: the slice and EBR classes from the Trellis
# interconnect timing times IMPORT_UPLIFT, and 50 ps for every pip that the
# Trellis classes do not name, which covers all of the global network. The
# database leaves the spine and branch wires unconnected, so those links are
# bridged by name at zero delay, as the model states them, and marked.

IMPORT_UPLIFT = 1.1
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
IO_ARCS = {("CLK", "INFF"): ("IREG", "CLK", "INFF"), ("CLK", "IOLDO"): ("OREG", "CLK", "IOLDO"),
           ("CLK", "IOLTO"): ("TSREG", "CLK", "IOLTO")}
IO_CHECKS = {"DI": ("IREG", "DI", None), "TXDATA0": ("OREG", "TXDATA0", None), "TSDATA0": ("TSREG", "TSDATA0", None)}
DEFAULT_PIP = 0.05
PLL_PHASE_ERROR = 0.1
REFINE_WITHIN = 2.0
SLACK_STEPS = (0.3, 0.35, 0.37, 0.4, 0.45, 0.5, 0.6)
BAND_STEPS = (0.05, 0.1, 0.2)
# Paths this far above the skew, or closer, are listed for the guard band
# sizing (scripts/hold_band.py).
LINK_LIMIT = 0.3
RE_WIRE = re.compile(r"X(\d+)/Y(\d+)/(.+)$")
RE_PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")
SLICE_LETTERS = "ABCD"


def trellis_file(netlist, folder, name):
    speed = str(netlist.settings.get("arch.speed", "6")).strip()
    speed = speed if speed.isdigit() else "6"
    path = os.path.join(folder, f"speed_{speed}", name)
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read the Trellis timing {path}: {error}")


def trellis_cells(netlist, folder):
    return trellis_file(netlist, folder, "cells.json")


class ClockNode:
    __slots__ = ("key", "parent", "depth", "early", "late", "gap")

    def __init__(self, key, parent, early, late, gap=False):
        self.key = key
        self.parent = parent
        self.depth = parent.depth + 1 if parent else 0
        self.early = (parent.early if parent else 0.0) + early
        self.late = (parent.late if parent else 0.0) + late
        self.gap = gap                  # the link from the parent is a bridged wire


class ClockTree:
    """Clock arrival at every clock pin, from its PLL output or clock pin."""

    def __init__(self, netlist, sdf, spread, interconnect_timing):
        self.netlist = netlist
        self.spread = spread
        self.nodes = {}
        self.routing = {}
        self.into = {}
        for source, source_pin, sink, sink_pin, low, high in sdf.interconnect:
            self.into[(sink, sink_pin)] = (source, source_pin, low, high)
        self.iopaths = sdf.iopaths
        self.classes = {}
        for name in ("slice_internal", "ebr_internal"):
            entry = interconnect_timing.get(name) if interconnect_timing else None
            if entry is None:
                raise CheckError(f"the Trellis interconnect timing has no {name} class")
            self.classes[name] = (entry["delay"][0] * IMPORT_UPLIFT / 1000.0,
                                  entry["delay"][2] * IMPORT_UPLIFT / 1000.0)
        self.port_clocks = set()

    def spread_delay(self, low, high):
        # A delay stated as one value gets the routed nets' spread, so the early
        # clock is never taken as late as the latest.
        if high > 0 and low >= high:
            if self.spread is None:
                raise CheckError("no routed net of 0.1 ns or more to take the delay spread from, "
                                 "give it with --clock-spread")
            return high * self.spread, high
        return low, high

    def node(self, key, parent, low, high, gap=False):
        found = self.nodes.get(key)
        if found is None:
            early, late = self.spread_delay(low, high)
            found = self.nodes[key] = ClockNode(key, parent, early, late, gap)
        return found

    def pin(self, cell, pin):
        """Clock node at a cell pin, or None when the pin is not driven."""
        key = f"{cell}/{pin}"
        if key in self.nodes:
            return self.nodes[key]
        netlist = self.netlist
        bit = netlist.bit(cell, pin)
        if bit is None:
            return None
        driver = netlist.driver.get(bit)
        net = netlist.net_name.get(bit, str(bit))
        if driver is None:
            # A clock port of a design routed out of context has no tree.
            self.port_clocks.add(net)
            root = self.node(f"port {net}", None, 0.0, 0.0)
            return self.node(key, root, 0.0, 0.0)
        # A PLL output, a pad or a fabric cell starts a tree; a buffer passes it on.
        source, source_pin = driver
        kind = netlist.cells[source]["type"]
        inputs = [name for name in ("CLKI", "ECLKI") if netlist.bit(source, name) is not None]
        if kind in CLOCK_CELLS and kind != "EHXPLLL":
            if len(inputs) != 1:
                raise CheckError(f"clock buffer {source} ({kind}) does not have exactly one clock input")
            entry = self.pin(source, inputs[0])
            arcs = [arc for arc in self.iopaths.get(source, []) if arc[1] == source_pin]
            low = min((arc[2] for arc in arcs), default=0.0)
            high = max((arc[3] for arc in arcs), default=0.0)
            upstream = self.node(f"{source}/{source_pin}", entry, low, high)
        else:
            upstream = self.node(f"{source}/{source_pin}", None, 0.0, 0.0)
        routing = str(netlist.net_attrs.get(bit, {}).get("ROUTING", ""))
        if kind in CLOCK_CELLS and kind != "EHXPLLL" and routing:
            return self.global_sink(net, routing, upstream, cell, pin, key)
        if (cell, pin) not in self.into:
            raise CheckError(f"clock net {net} reaches {cell}/{pin} without an SDF delay")
        _, _, low, high = self.into[(cell, pin)]
        return self.node(key, upstream, low, high)

    # GLOBAL NETS

    def parse_routing(self, net, routing):
        if net in self.routing:
            return self.routing[net]
        fields = routing.split(";")
        if len(fields) % 3 != 1 and len(fields) % 3 != 0:
            raise CheckError(f"ROUTING of {net} is not a list of wire, pip and strength")
        uphill = {}
        for index in range(0, len(fields) - 2, 3):
            wire, pip = fields[index], fields[index + 1]
            if not RE_WIRE.match(wire) or (pip and not RE_PIP.match(pip)):
                raise CheckError(f"ROUTING of {net} has an entry that cannot be read: {wire};{pip}")
            uphill[wire] = pip
        by_base = defaultdict(list)
        for wire in uphill:
            x, y, name = RE_WIRE.match(wire).groups()
            by_base[re.sub(r"\d+$", "", name)].append((int(x), int(y), name, wire))
        self.routing[net] = (uphill, by_base)
        return self.routing[net]

    def pip_delay(self, source, sink):
        if source.endswith("_SLICE") or sink.endswith("_SLICE") or source.startswith("MUX"):
            return self.classes["slice_internal"]
        if source.endswith("_EBR") or sink.endswith("_EBR"):
            return self.classes["ebr_internal"]
        return DEFAULT_PIP, DEFAULT_PIP

    def bridge(self, net, by_base, wire):
        """The routed wire that drives a global wire the database leaves unconnected."""
        x, y, name = RE_WIRE.match(wire).groups()
        x, y = int(x), int(y)
        match = re.match(r"G_(HPBX|VPTX|HPRX)(\d{2})(\d{2})$", name)
        if not match:
            return None
        kind, track, _ = match.groups()
        if kind == "HPBX":
            choices = [(abs(cx - x), w) for side in ("L_HPBX", "R_HPBX") for cx, cy, cname, w in by_base[side]
                       if cy == y and cname[6:] == name[6:]]
        elif kind == "VPTX":
            choices = [(abs(cx - x) * 1000 + abs(cy - y), w) for cx, cy, cname, w in by_base["G_VPTX"]
                       if cname == name and w != wire]
        else:
            choices = []
            uphill = self.routing[net][0]
            for base in ("G_ULPCLK", "G_URPCLK", "G_LLPCLK", "G_LRPCLK"):
                for cx, cy, cname, w in by_base[base]:
                    pip = RE_PIP.match(uphill[w]) if uphill.get(w) else None
                    if pip and int(pip.group(2)) == y and int(cname[len(base):]) == int(track):
                        choices.append((abs(int(pip.group(1)) - x), w))
        return min(choices)[1] if choices else None

    def global_sink(self, net, routing, upstream, cell, pin, key):
        uphill, by_base = self.parse_routing(net, routing)
        leaf = self.leaf_wire(cell, pin)
        if leaf not in uphill:
            raise CheckError(f"global net {net} has no routed wire {leaf} for {cell}/{pin}")
        chain = []
        wire = leaf
        seen = set()
        while True:
            if wire in seen:
                raise CheckError(f"global net {net} loops through {wire}")
            seen.add(wire)
            pip = uphill.get(wire)
            if pip == "" and RE_WIRE.match(wire).group(3).startswith("G_CLKO_"):
                chain.append((wire, 0.0, 0.0, False))
                break
            if not pip:
                # A wire missing from the routing or bound without a pip is a
                # link the database leaves out.
                found = self.bridge(net, by_base, wire)
                if found is None:
                    raise CheckError(f"global net {net}: cannot connect {wire} to the clock tree")
                chain.append((wire, 0.0, 0.0, True))
                wire = found
                continue
            x, y, dx, dy, source, _, _, sink = RE_PIP.match(pip).groups()
            low, high = self.pip_delay(source, sink)
            chain.append((wire, low, high, False))
            wire = f"X{int(x) + int(dx)}/Y{int(y) + int(dy)}/{source}"
        node = upstream
        for wire, low, high, gap in reversed(chain):
            node = self.node(f"{net}:{wire}", node, low, high, gap)
        return self.node(key, node, 0.0, 0.0)

    def leaf_wire(self, cell, pin):
        data = self.netlist.cells[cell]
        bel = str(data.get("attributes", {}).get("NEXTPNR_BEL", ""))
        match = re.match(r"X(\d+)/Y(\d+)/(\w+?)(?:\.(\w+))?$", bel)
        if not match:
            raise CheckError(f"{cell} has no placement, so its clock pin has no routed wire")
        x, y, site, _ = match.groups()
        kind = data["type"]
        if site.startswith("SLICE") and kind == "TRELLIS_FF" and pin == "CLK":
            name = f"CLK{SLICE_LETTERS.index(site[5])}_SLICE"
        elif site.startswith("SLICE") and pin == "WCK":
            name = f"WCK{SLICE_LETTERS.index(site[5])}_SLICE"
        elif site.startswith("EBR"):
            name = f"J{pin}_EBR"
        elif site.startswith("SIOLOGIC"):
            name = f"J{pin}{site[-1]}_SIOLOGIC"
        elif site.startswith("IOLOGIC"):
            name = f"J{pin}{site[-1]}_IOLOGIC"
        elif site.startswith("MULT18"):
            name = f"J{pin}_MULT18"
        elif kind == "EHXPLLL" and pin == "CLKFB":
            name = "CLKFB_PLL"
        else:
            raise CheckError(f"no clock wire is known for {kind} {cell}/{pin} at {bel}")
        return f"X{x}/Y{y}/{name}"

    # PESSIMISM REMOVAL

    def common(self, first, second):
        """Deepest node that two clock paths share."""
        while first.depth > second.depth:
            first = first.parent
        while second.depth > first.depth:
            second = second.parent
        while first is not second:
            first, second = first.parent, second.parent
            if first is None or second is None:
                return None
        return first

    def credit(self, launch, capture):
        shared = self.common(launch, capture)
        return (shared.late - shared.early) if shared else 0.0

    def unmodelled(self, launch, capture):
        """True when a bridged spine or branch wire lies below the shared part."""
        shared = self.common(launch, capture)
        for node in (launch, capture):
            while node is not None and node is not shared:
                if node.gap:
                    return True
                node = node.parent
        return False


# TIMING GRAPH


class Graph:
    def __init__(self, netlist, sdf, clocks, trellis_timing=None, tree=None, uplift=1.0):
        self.netlist = netlist
        self.sdf = sdf
        self.clocks = clocks
        self.tree = tree
        self.uplift = uplift
        self.trellis_timing = trellis_timing
        self.node_id = {}
        self.node_key = []
        self.fanout = []
        self.fanin = []
        self.comb = []                 # true when the arc into this node crosses a cell
        self.launch = defaultdict(list)  # node -> (tag, min, max, cell, clock pin), clock arrival included
        self.endpoints = []            # (node, cell, pin, tag, setup, hold)
        self.capture = {}              # endpoint node -> clock node of its capture pin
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
            self._edge(self.node(source, source_pin), self.node(sink, sink_pin), low / self.uplift, high, False)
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
                # nextpnr writes a clock arc to the output of the input delay
                # line, which carries the pad and no register.
                if kind in IO_LOGIC and (source_pin, sink_pin) == ("CLK", "INDD"):
                    continue
                if kind in IO_LOGIC and (source_pin, sink_pin) in IO_ARCS:
                    low, high = self.io_widen(low, high, *IO_ARCS[(source_pin, sink_pin)], "IOPath")
                if source_pin in clock_pins:
                    fall = self.inverted(cell, source_pin)
                    tag = self.clock_tag(cell, source_pin, fall)
                    if tag:
                        early, late = self.clock_arrival(cell, source_pin)
                        self.launch[self.node(cell, sink_pin)].append((tag, low + early, high + late, cell, source_pin))
                else:
                    self._edge(self.node(cell, source_pin), self.node(cell, sink_pin), low, high, True)
            for data_pin, (clock_pin, edge, setup, hold) in checks.items():
                if netlist.bit(cell, data_pin) is None:
                    continue
                if kind in IO_LOGIC and data_pin in IO_CHECKS:
                    setup, hold = self.io_widen(setup, hold, *IO_CHECKS[data_pin], "SetupHold")
                fall = edge == "negedge" or self.inverted(cell, clock_pin, "O")
                tag = self.clock_tag(cell, clock_pin, fall)
                if tag:
                    node = self.node(cell, data_pin)
                    self.endpoints.append((node, cell, data_pin, tag, setup, hold))
                    if self.tree:
                        self.capture[node] = self.tree.pin(cell, clock_pin)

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
                    early, late = self.clock_arrival(cell, "WCK")
                    self.launch[self.node(cell, "F")].append((tag, low + early, high + late, cell, "WCK"))
            self.notes.append(f"distributed RAM write clock to output taken as {low:.3f} to {high:.3f} ns "
                              "from the Trellis cell timing")

    def io_widen(self, first, second, mode, source, sink, kind):
        """An I/O register figure widened to cover the Trellis value beside the SDF's.

        nextpnr writes fixed figures for the I/O logic (500 ps clock to
        input register, 100 ps setup), so each is taken together with the
        database figure: the smaller minimum and the larger maximum."""
        if self.trellis_timing is None:
            raise CheckError("the design has I/O registers, so the Trellis cell timing is needed")
        entries = []
        for entry in self.trellis_timing.get(f"IOLOGIC:MODE={mode}", []):
            if entry.get("type") != kind:
                continue
            if kind == "IOPath" and (entry.get("from_pin"), entry.get("to_pin")) == (source, sink):
                entries.append(entry)
            elif kind == "SetupHold" and entry.get("pin") == source:
                entries.append(entry)
        if not entries:
            raise CheckError(f"the Trellis cell timing has no IOLOGIC {mode} {kind} for {source}")
        if kind == "IOPath":
            low = min(min(e["rising"][0], e["falling"][0]) for e in entries) / 1000.0
            high = max(max(e["rising"][2], e["falling"][2]) for e in entries) / 1000.0
            return min(first, low), max(second, high)
        setup = max(e["setup"][2] for e in entries) / 1000.0
        hold = max(e["hold"][2] for e in entries) / 1000.0
        return max(first, setup), max(second, hold)

    def clock_arrival(self, cell, pin):
        node = self.tree.pin(cell, pin) if self.tree else None
        return (node.early, node.late) if node else (0.0, 0.0)

    def capture_arrival(self, node):
        clock = self.capture.get(node)
        return (clock.early, clock.late) if clock else (0.0, 0.0)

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


def load(json_path, sdf_path, lpf=None, clock_options=(), trellis_folder=None, related=(), spread=None,
         uplift=IMPORT_UPLIFT):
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
    needs = any(cell["type"] in IO_LOGIC or
                cell["type"] == "TRELLIS_COMB" and param(cell.get("parameters", {}).get("MODE", "")) == "DPRAM"
                for cell in netlist.cells.values())
    timing = trellis_cells(netlist, trellis_folder) if needs else None
    tree = ClockTree(netlist, sdf, spread if spread is not None else sdf.spread(),
                     trellis_file(netlist, trellis_folder, "interconnect.json"))
    graph = Graph(netlist, sdf, clocks, timing, tree, uplift)
    graph.propagate()
    return graph


def load_from(args):
    return load(args.routed_json, args.sdf, args.lpf, args.clock, args.trellis_timing, args.related,
                args.clock_spread, args.uplift)


def common_arguments(parser):
    parser.add_argument("--lpf", help="constraint file with FREQUENCY PORT lines")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="frequency of a clock port or net, overrides the constraint file")
    parser.add_argument("--related", action="append", default=[], metavar="NAME=BASE@NS",
                        help="a port clock with the period of BASE whose edges come NS after BASE's, "
                             "for units routed out of context")
    parser.add_argument("--trellis-timing", default="/usr/local/share/trellis/database/ECP5/timing",
                        help="folder with the Trellis speed grade timing")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="further margin in ns subtracted from every same-clock slack")
    parser.add_argument("--pll-phase-error", type=float, default=PLL_PHASE_ERROR,
                        help="assumed phase error in ns between two outputs of one PLL")
    parser.add_argument("--clock-spread", type=float,
                        help="ratio of early to late clock delay for delays the model states as one value "
                             "(default: the 5%% quantile of the routed nets' min/max ratio)")
    parser.add_argument("--uplift", type=float, default=IMPORT_UPLIFT,
                        help="factor by which the nextpnr importer raised the routed minimum delays")
    parser.add_argument("--json", help="write the results to this file as well")


def format_path(steps):
    return "\n".join(f"      {delay:7.3f}  {point}" for point, delay in steps)


# HOLD CHECK

def launch_of(graph, node, tag):
    """Launching clock pin of the earliest arrival at a node."""
    while True:
        source = graph.arrival[node][tag][1]
        if source[0] == "launch":
            return source[1], source[2]
        node = source[0]


def refine(graph, end, tag, capture_clock, required, bound, skew=0.0):
    """Worst slack at an endpoint with the shared clock path credited, source by source.

    bound is a slack that some path is known to reach. A source whose clock
    parts from the capture clock below a spine or branch wire is charged the
    skew. A node is left out once its slack without the credit, less the
    skew, reaches the best found, because the credit never lowers a slack."""
    tree = graph.tree
    best, chosen = bound, None
    distance = {end: 0.0}
    heap = [(0.0, end)]
    while heap:
        reach, node = heapq.heappop(heap)
        if reach > distance.get(node, float("inf")):
            continue
        for tag_here, low, _, cell, pin in graph.launch.get(node, ()):
            if tag_here != tag:
                continue
            launch_clock = tree.pin(cell, pin)
            credit = tree.credit(launch_clock, capture_clock)
            exposed = tree.unmodelled(launch_clock, capture_clock)
            slack = low + reach - required + credit - (skew if exposed else 0.0)
            if slack < best or chosen is None and slack <= best:
                best, chosen = slack, (cell, pin, credit, exposed)
        for source, low, _, _ in graph.fanin[node]:
            here = graph.arrival[source]
            if not here or tag not in here:
                continue
            total = reach + low
            if here[tag][0] + total - required - skew >= best or total >= distance.get(source, float("inf")):
                continue
            distance[source] = total
            heapq.heappush(heap, (total, source))
    return best, chosen


def hold_check(graph, margin, phase_error=PLL_PHASE_ERROR, skew=0.0):
    """Hold slack of every path, a path whose clocks part below a spine or branch wire less the skew."""
    clocks, tree = graph.clocks, graph.tree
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
        capture_early, capture_late = graph.capture_arrival(node)
        capture_clock = graph.capture.get(node)
        for (launch, launch_fall), (early, _, late, _) in here.items():
            tag = (launch, launch_fall)
            period = clocks.clocks[capture].period
            extra = margin
            if launch == capture:
                clock = clocks.clocks[capture]
                if launch_fall == capture_fall:
                    edge = 0.0
                elif clock.period:
                    edge = clock.period / 2
                else:
                    edge = 0.0
            elif clocks.related(launch, capture):
                edge = -clocks.relation(launch, launch_fall, capture, capture_fall)[1]
                extra = phase_error
            else:
                continue
            required = capture_late + hold + extra - edge
            slack = early - required
            source, credit = launch_of(graph, node, tag), 0.0
            launch_clock = tree.pin(*source) if tree else None
            exposed = bool(tree and launch_clock and capture_clock and tree.unmodelled(launch_clock, capture_clock))
            slack -= skew if exposed else 0.0
            # Without the credit the shared clock path counts early for the
            # launch and late for the capture, which can cost up to its spread.
            # Paths beyond REFINE_WITHIN keep that pessimism.
            if capture_clock is not None and launch == capture and slack < REFINE_WITHIN:
                refined, chosen = refine(graph, node, tag, capture_clock, required,
                                         slack + capture_late - capture_early + (skew if exposed else 0.0), skew)
                if chosen:
                    slack, (source_cell, source_pin, credit, exposed) = refined, chosen
                    source = (source_cell, source_pin)
                    launch_clock = tree.pin(*source)
            record = {"launch": launch, "capture": capture, "endpoint": f"{cell}/{pin}", "arrival": early,
                      "hold": hold, "edge": edge, "slack": slack, "node": node, "tag": tag,
                      "source": "/".join(source), "credit": credit, "exposed": exposed,
                      "skew": skew if exposed else 0.0,
                      "launch_clock": (launch_clock.early, launch_clock.late) if launch_clock else (0.0, 0.0),
                      "capture_clock": (capture_early, capture_late), "extra": extra,
                      "setup_slack": period - late - setup if launch == capture and launch_fall == capture_fall
                      and period else None}
            results.append(record)
            domains[capture].append(record)
            if launch != capture:
                domains[launch].append(record)
    return domains, results


def link_of(netlist, record):
    """A path as the guard band sizing reads it: launching cell, endpoint and the driver of the endpoint net."""
    source = record["source"].rsplit("/", 1)[0]
    cell, pin = record["endpoint"].rsplit("/", 1)
    driver = netlist.driver.get(netlist.bit(cell, pin), ("", ""))
    kinds = [netlist.cells[name]["type"] if name in netlist.cells else "" for name in (source, cell, driver[0])]
    return {"source": source, "source_type": kinds[0], "endpoint": record["endpoint"], "endpoint_type": kinds[1],
            "driver": "/".join(driver), "driver_type": kinds[2],
            "direct": driver == (source, "Q") and kinds[0] == kinds[1] == "TRELLIS_FF",
            "slack": record["slack"], "skew": record["skew"], "setup_slack": record["setup_slack"]}


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed ECP5 design from its nextpnr SDF.")
    parser.add_argument("routed_json")
    parser.add_argument("sdf")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to print")
    parser.add_argument("--clock-plan", default=CLOCK_PLAN,
                        help="clock plan whose table of assumed figures gives the skew between global clock branches")
    parser.add_argument("--band", type=float,
                        help="hold slack in ns that every path must keep after the branch skew "
                             "(default: the guard band of the clock plan)")
    common_arguments(parser)
    args = parser.parse_args()
    started = time.time()
    try:
        skew = branch_skew(args.clock_plan)
        band = guard_band(args.clock_plan) if args.band is None else args.band
        graph = load_from(args)
        domains, results = hold_check(graph, args.margin, args.pll_phase_error, skew)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"sta_hold: cannot run: {error}")
        return 2
    tree = graph.tree

    lines = [f"Hold check of {args.routed_json} with {args.sdf}",
             "Every SDF delay triple was checked to be in min:typ:max order. "
             "Data arrival uses the minimum of every delay triple, divided by "
             f"{args.uplift:.2f} on routed nets to undo the nextpnr importer's uplift; "
             "the hold requirement uses the maximum.",
             "Clock arrival at every clock pin comes from the SDF up to the clock buffer and from the routed "
             f"global net below it, {DEFAULT_PIP * 1000:.0f} ps a pip; a delay the model states as one value "
             "has its early figure at " + (f"{tree.spread:.3f} of its late one" if tree.spread is not None
                                           else "its late one, no routed net being long enough to set a spread")
             + ".",
             "Launch clocks are early and capture clocks late; the spread of the clock path that launch and "
             "capture share is credited back on same-clock paths.",
             f"A further {args.margin:.3f} ns is subtracted on same-clock paths and an assumed PLL phase error "
             f"of {args.pll_phase_error:.3f} ns between two outputs of one PLL.",
             "Clocks of one PLL with one divider are timed together at their PLL phase; other clock "
             "pairs are left to the crossing report.",
             f"A path whose launch and capture clocks part below a spine or branch wire, which the model gives "
             f"no delay, is charged the assumed skew between global clock branches of {skew:.3f} ns "
             f"from {args.clock_plan}.",
             f"Every path must keep a guard band of {band:.3f} ns of hold slack after the skew."]
    lines += graph.notes
    if tree.port_clocks:
        lines.append("clock ports without a clock tree (arrival 0 at every pin): " + ", ".join(sorted(tree.port_clocks)))

    # CLOCK ARRIVALS
    lines += ["", f"{'clock':24} {'pins':>6} {'earliest ns':>11} {'latest ns':>9} {'spread ns':>9}"]
    arrivals = defaultdict(list)
    for node, cell, pin, (capture, _), _, _ in graph.endpoints:
        clock = graph.capture.get(node)
        if clock is not None:
            arrivals[capture].append(clock)
    summary_clocks = {}
    for name in sorted(arrivals):
        pins = {id(c): c for c in arrivals[name]}.values()
        low = min(c.early for c in pins)
        high = max(c.late for c in pins)
        lines.append(f"{name:24} {len(pins):6d} {low:11.3f} {high:9.3f} {high - low:9.3f}")
        summary_clocks[name] = {"pins": len(pins), "earliest": low, "latest": high}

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
            failed |= worst["slack"] < band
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

    exposed = [r for r in results if r["exposed"]]
    exposed_failing = [r for r in exposed if r["slack"] < 0]
    if exposed:
        worst_exposed = min(exposed, key=lambda r: r["slack"])
        lines += ["", f"{len(exposed)} paths have launch and capture clocks apart below a spine or branch wire "
                      f"and are charged {skew:.3f} ns of skew; {len(exposed_failing)} fail, the worst with "
                      f"{worst_exposed['slack']:.3f} ns ({worst_exposed['source']} -> {worst_exposed['endpoint']})."]
        below = [sum(1 for r in exposed if r["slack"] + r["skew"] < limit) for limit in SLACK_STEPS]
        lines.append("    slack in the model below " + ", ".join(f"{limit:.2f} ns: {count}"
                                                             for limit, count in zip(SLACK_STEPS, below)))
        by_unit = defaultdict(list)
        for record in exposed_failing:
            parts = record["endpoint"].split("/")[0].split(".")
            by_unit[(record["capture"], ".".join(parts[:2]) if len(parts) > 2 else parts[0])].append(record)
        for (clock, unit), records in sorted(by_unit.items(), key=lambda item: -len(item[1])):
            lines.append(f"    {len(records):6d} failing, worst {min(r['slack'] for r in records):7.3f} ns  "
                         f"{clock}  {unit}")

    # GUARD BAND
    short = [r for r in results if r["slack"] < band]
    model = [sum(1 for r in results if r["slack"] < step) for step in BAND_STEPS]
    lines += ["", f"{len(short)} paths keep less than the guard band of {band:.3f} ns after the skew, "
                  f"the worst with {min((r['slack'] for r in results), default=0.0):.3f} ns.",
              "    paths short of a band after the skew (slack in the model below the skew plus the band): "
              + ", ".join(f"{step:.2f} ns ({step + skew:.2f} ns): {count}" for step, count in zip(BAND_STEPS, model))]
    links = [link_of(graph.netlist, r) for r in results if r["slack"] < LINK_LIMIT]

    worst = sorted(results, key=lambda r: r["slack"])[:args.paths]
    lines += ["", f"Worst {len(worst)} hold paths (clock arrivals early/late)"]
    for rank, record in enumerate(worst, 1):
        lines.append(f"{rank:3d}. slack {record['slack']:7.3f} ns  {record['launch']} -> {record['capture']}  "
                     f"launch clock {record['launch_clock'][0]:.3f}, capture clock {record['capture_clock'][1]:.3f}, "
                     f"shared-path credit {record['credit']:.3f}, hold {record['hold']:.3f}, "
                     f"edge {record['edge']:.3f}, margin {record['extra']:.3f}, branch skew {record['skew']:.3f}")
        lines.append(f"      from {record['source']}" + ("  (clocks apart below an unmodelled wire)"
                                                          if record["exposed"] else ""))
        lines.append(format_path(graph.trace(record["node"], record["tag"])))
    negative = sum(1 for r in results if r["slack"] < 0)
    lines += ["", f"{len(results)} hold paths, {negative} with negative slack, {len(short)} short of the band, "
              f"{time.time() - started:.1f} s", "RESULT: " + ("FAIL" if failed else "PASS")]
    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"result": "FAIL" if failed else "PASS", "margin": args.margin,
                       "pll_phase_error": args.pll_phase_error, "branch_skew": skew, "band": band,
                       "short": len(short), "short_at": {f"{step + skew:.2f}": count for step, count in zip(BAND_STEPS, model)},
                       "links": links, "spread": tree.spread,
                       "uplift": args.uplift, "clocks": summary_clocks, "domains": summary,
                       "negative": negative, "paths": len(results),
                       "exposed": {"paths": len(exposed), "failing": len(exposed_failing),
                                   "units": {f"{clock} {unit}": len(records)
                                             for (clock, unit), records in by_unit.items()} if exposed else {},
                                   "worst_slack": min((r["slack"] for r in exposed), default=None)},
                       "worst": [{k: r[k] for k in ("launch", "capture", "endpoint", "source", "arrival", "hold",
                                                    "credit", "skew", "launch_clock", "capture_clock", "slack")}
                                 for r in worst]}, handle, indent=1)
    return 1 if failed else 0


def run_checked(entry):
    """Exit 2 on a crash, so that a check that could not finish never reads as a verdict."""
    try:
        return entry()
    except Exception:
        traceback.print_exc()
        print("cannot run: the check stopped on an internal error")
        return 2


if __name__ == "__main__":
    sys.exit(run_checked(main))
