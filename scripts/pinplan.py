#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("ECP5") / "LFE5U-85F" / "iodb.json"
TRELLIS_PLACES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]
DATABASE = next((Path(place) / IODB for place in TRELLIS_PLACES if place and (Path(place) / IODB).is_file()),
                Path(TRELLIS_PLACES[1]) / IODB)
PACKAGE = "CABGA554"
LPF_PATH = ROOT / "constraints" / "alphard.lpf"
DOC_PATH = ROOT / "doc" / "pins.rst"

Pin = namedtuple("Pin", "name bank row col pio function side")
Port = namedtuple("Port", "name base index direction io_type interface")


class PlanError(Exception):
    pass


# PORTS

VIEWS = ("reference", "narrow", "wide")
VOLTAGE = {"LVCMOS18": "1.8 V", "LVCMOS33": "3.3 V"}
FREQUENCY_MHZ = {"clk_osc": 25.0, "usb_clk": 100.0,
                 "sensor0_pclk": 25.2, "sensor1_pclk": 25.2, "sensor2_pclk": 25.2}
INTERFACE_BANKS = {"board": {0, 1, 2, 3}, "sensor0": {6, 7}, "sensor1": {6, 7},
                   "sensor2": {6, 7}, "sdram": {3, 4, 8}, "usb": {0, 1}}
INTERFACE_TITLES = {"board": "Board", "sensor0": "Sensor 0 (reference)",
                    "sensor1": "Sensor 1 (narrow)", "sensor2": "Sensor 2 (wide)",
                    "sdram": "SDRAM", "usb": "USB bridge"}
INTERFACE_SHORT = {"board": "board", "sensor0": "sensor 0", "sensor1": "sensor 1",
                   "sensor2": "sensor 2", "sdram": "SDRAM", "usb": "USB"}


def bits(base, width):
    return [f"{base}[{index}]" for index in range(width)]


def port_list():
    ports = []

    def add(base, width, direction, io_type, interface):
        if width is None:
            ports.append(Port(base, base, None, direction, io_type, interface))
            return
        for index in range(width):
            ports.append(Port(f"{base}[{index}]", base, index, direction, io_type, interface))

    add("clk_osc", None, "in", "LVCMOS33", "board")
    add("reset_n", None, "in", "LVCMOS33", "board")
    add("led", 4, "out", "LVCMOS33", "board")

    for view in range(len(VIEWS)):
        interface = f"sensor{view}"
        add(f"{interface}_pclk", None, "in", "LVCMOS18", interface)
        add(f"{interface}_data", 10, "in", "LVCMOS18", interface)
        for name in ("fv", "lv"):
            add(f"{interface}_{name}", None, "in", "LVCMOS18", interface)
        for name in ("trigger", "reset_n"):
            add(f"{interface}_{name}", None, "out", "LVCMOS18", interface)
        for name in ("scl", "sda"):
            add(f"{interface}_{name}", None, "inout", "LVCMOS18", interface)

    for name in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n"):
        add(f"sdram_{name}", None, "out", "LVCMOS33", "sdram")
    add("sdram_ba", 2, "out", "LVCMOS33", "sdram")
    add("sdram_a", 13, "out", "LVCMOS33", "sdram")
    add("sdram_dqm", 4, "out", "LVCMOS33", "sdram")
    add("sdram_dq", 32, "inout", "LVCMOS33", "sdram")

    add("usb_clk", None, "in", "LVCMOS33", "usb")
    add("usb_data", 32, "inout", "LVCMOS33", "usb")
    add("usb_be", 4, "inout", "LVCMOS33", "usb")
    for name in ("txe_n", "rxf_n"):
        add(f"usb_{name}", None, "in", "LVCMOS33", "usb")
    for name in ("wr_n", "rd_n", "oe_n", "reset_n"):
        add(f"usb_{name}", None, "out", "LVCMOS33", "usb")
    return ports


PORTS = port_list()
PORT_BY_NAME = {port.name: port for port in PORTS}


# PACKAGE DATA

PIO_ORDER = "ABCD"


def load_pins(path):
    path = Path(path)
    if not path.is_file():
        raise PlanError(f"Trellis database not found: {path}")
    data = json.loads(path.read_text())
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in data["pio_metadata"]}
    last_row = max(entry["row"] for entry in data["pio_metadata"])
    pins = {}
    for name, location in data["packages"][PACKAGE].items():
        row, col, pio = location["row"], location["col"], location["pio"]
        entry = metadata.get((row, col, pio))
        if entry is None:
            raise PlanError(f"pin {name} has no PIO metadata")
        if row == 0:
            side = "top"
        elif row == last_row:
            side = "bottom"
        elif col == 0:
            side = "left"
        else:
            side = "right"
        pins[name] = Pin(name, entry["bank"], row, col, pio, entry.get("function", ""), side)
    return pins


def along_edge(pin):
    return pin.row if pin.side in ("left", "right") else pin.col


def edge_key(pin):
    return (along_edge(pin), PIO_ORDER.index(pin.pio))


def config_reserved(pin):
    # Master SPI (x1 to x4) and slave SPI need these, so they stay with the configuration port.
    if pin.bank != 8:
        return False
    roles = pin.function.split("/")
    return any(role in ("SN", "CSSPIN", "IO0", "IO1", "IO2", "IO3")
               or role.startswith(("MOSI", "MISO")) for role in roles)


def pll_corner(function):
    match = re.fullmatch(r"([UL][LR]C)_GPLL\dT_IN", function)
    return match.group(1) if match else None


# PLACEMENT

OSC_PIN_FUNCTION = "LRC_GPLL0T_IN"
USB_CLOCK_FUNCTION = "URC_GPLL1T_IN"
SENSOR_CLOCK_FUNCTIONS = ("PCLKT7_0", "PCLKT6_0", "PCLKT6_1")
SDRAM_BOTTOM_COMMAND = ["sdram_cke", "sdram_ras_n", "sdram_cas_n", "sdram_cs_n", "sdram_we_n"]


def place(pins):
    plan = {}

    def used(pin):
        return pin.name in plan.values()

    def by_function(function):
        found = [pin for pin in pins.values() if pin.function == function]
        if len(found) != 1:
            raise PlanError(f"expected one pin with function {function}, found {len(found)}")
        return found[0]

    def ordinary(bank):
        return [pin for pin in pins.values()
                if pin.bank == bank and not pin.function and not used(pin)]

    def assign(names, candidates):
        if len(candidates) < len(names):
            raise PlanError(f"{len(names)} ports need pins but only {len(candidates)} are left "
                            f"(first port {names[0]})")
        for name, pin in zip(names, candidates):
            plan[name] = pin.name

    # CLOCK PINS
    plan["clk_osc"] = by_function(OSC_PIN_FUNCTION).name
    plan["usb_clk"] = by_function(USB_CLOCK_FUNCTION).name
    for view, function in enumerate(SENSOR_CLOCK_FUNCTIONS):
        plan[f"sensor{view}_pclk"] = by_function(function).name

    # SENSORS
    for view in range(len(VIEWS)):
        clock = pins[plan[f"sensor{view}_pclk"]]
        names = [port.name for port in PORTS
                 if port.interface == f"sensor{view}" and port.name not in plan]
        candidates = sorted(ordinary(clock.bank),
                            key=lambda pin: (abs(pin.row - clock.row), pin.row, PIO_ORDER.index(pin.pio)))
        assign(names, candidates)

    # SDRAM
    bottom_left = sorted((pin for pin in pins.values() if pin.bank == 8 and not config_reserved(pin)),
                         key=edge_key)
    assign(SDRAM_BOTTOM_COMMAND, bottom_left)
    assign(bits("sdram_a", 13) + ["sdram_clk"], sorted(ordinary(4), key=edge_key))
    lanes = []
    for lane in range(4):
        lanes += [f"sdram_dq[{8 * lane + bit}]" for bit in range(8)] + [f"sdram_dqm[{lane}]"]
    from_bottom = sorted(ordinary(3), key=lambda pin: (-pin.row, PIO_ORDER.index(pin.pio)))
    assign(bits("sdram_ba", 2) + lanes, from_bottom)

    # USB BRIDGE
    assign(bits("usb_data", 32), sorted(ordinary(1), key=edge_key))
    control = bits("usb_be", 4) + ["usb_txe_n", "usb_rxf_n", "usb_wr_n", "usb_rd_n", "usb_oe_n",
                                   "usb_reset_n"]
    assign(control, sorted(ordinary(0), key=lambda pin: (-pin.col, PIO_ORDER.index(pin.pio))))

    # BOARD
    assign(["reset_n"] + bits("led", 4), sorted(ordinary(0), key=edge_key))

    io_types = {port.name: port.io_type for port in PORTS}
    return plan, io_types, dict(FREQUENCY_MHZ)


# RULES

def check_plan(plan, io_types, frequencies, pins):
    errors = []

    # ports and pins
    for port in PORTS:
        if port.name not in plan:
            errors.append(f"{port.name}: no pin")
        if port.name not in io_types:
            errors.append(f"{port.name}: no IO_TYPE")
    # nextpnr drops LPF lines for ports the design lacks, so names are checked here.
    for name in sorted(set(plan) | set(io_types)):
        if name not in PORT_BY_NAME:
            errors.append(f"{name}: not a port of alphard_top")
    owners = defaultdict(list)
    for name, pin in plan.items():
        owners[pin].append(name)
        if pin not in pins:
            errors.append(f"{name}: pin {pin} is not bonded in {PACKAGE}")
    for pin, names in sorted(owners.items()):
        if len(names) > 1:
            errors.append(f"pin {pin} used twice: {', '.join(sorted(names))}")
    placed = {name: pins[pin] for name, pin in plan.items() if pin in pins and name in PORT_BY_NAME}

    # io types and bank voltages
    bank_voltages = defaultdict(set)
    for name, io_type in io_types.items():
        port = PORT_BY_NAME.get(name)
        if port is None:
            continue
        if io_type != port.io_type:
            errors.append(f"{name}: IO_TYPE {io_type}, expected {port.io_type}")
        if io_type not in VOLTAGE:
            errors.append(f"{name}: unknown IO_TYPE {io_type}")
        elif name in placed:
            bank_voltages[placed[name].bank].add(VOLTAGE[io_type])
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            errors.append(f"bank {bank} mixes VCCIO {' and '.join(sorted(voltages))}")

    # interface banks and configuration pins
    for name, pin in placed.items():
        port = PORT_BY_NAME[name]
        if pin.bank not in INTERFACE_BANKS[port.interface]:
            errors.append(f"{name}: pin {pin.name} in bank {pin.bank}, {port.interface} belongs in "
                          f"bank {' or '.join(str(bank) for bank in sorted(INTERFACE_BANKS[port.interface]))}")
        if config_reserved(pin):
            errors.append(f"{name}: pin {pin.name} ({pin.function}) is kept for configuration")
        # The configuration logic may drive bank 8 before wake-up, which only an output tolerates.
        elif pin.bank == 8 and port.direction != "out":
            errors.append(f"{name}: only outputs may use bank 8, pin {pin.name} is a configuration pin")

    # clock pins
    for view in range(len(VIEWS)):
        pin = placed.get(f"sensor{view}_pclk")
        if pin and not pin.function.startswith("PCLKT"):
            errors.append(f"sensor{view}_pclk: pin {pin.name} is not a PCLKT input")
    oscillator = placed.get("clk_osc")
    if oscillator and not pll_corner(oscillator.function):
        errors.append(f"clk_osc: pin {oscillator.name} is not a PLL input")
    usb_clock = placed.get("usb_clk")
    if usb_clock and not (pll_corner(usb_clock.function) or usb_clock.function.startswith("PCLKT")):
        errors.append(f"usb_clk: pin {usb_clock.name} is neither a PLL input nor a PCLKT input")
    if oscillator and usb_clock and pll_corner(oscillator.function) \
            and pll_corner(oscillator.function) == pll_corner(usb_clock.function):
        errors.append("clk_osc and usb_clk feed the same PLL")

    # buses and sensor groups
    buses = defaultdict(list)
    for name, pin in placed.items():
        port = PORT_BY_NAME[name]
        if port.index is not None:
            buses[port.base].append((port.index, pin))
    for base, members in sorted(buses.items()):
        members.sort()
        if len({pin.bank for _, pin in members}) > 1:
            errors.append(f"{base}: bits spread over banks {sorted({pin.bank for _, pin in members})}")
            continue
        positions = [along_edge(pin) for _, pin in members]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        if any(step > 0 for step in steps) and any(step < 0 for step in steps):
            errors.append(f"{base}: bits are not in order along the edge")
    for view in range(len(VIEWS)):
        banks = {pin.bank for name, pin in placed.items()
                 if PORT_BY_NAME[name].interface == f"sensor{view}"}
        if len(banks) > 1:
            errors.append(f"sensor{view}: pins spread over banks {sorted(banks)}")

    # SDRAM takes the bottom edge first
    sdram_pins = {pin.name for name, pin in placed.items() if PORT_BY_NAME[name].interface == "sdram"}
    for pin in sorted(pins.values(), key=edge_key):
        if pin.side == "bottom" and not config_reserved(pin) and pin.name not in sdram_pins:
            errors.append(f"bottom pin {pin.name} is usable but carries no SDRAM signal")

    # frequencies
    for name in sorted(set(frequencies) | set(FREQUENCY_MHZ)):
        if frequencies.get(name) != FREQUENCY_MHZ.get(name):
            errors.append(f"{name}: FREQUENCY {frequencies.get(name)} MHz, expected "
                          f"{FREQUENCY_MHZ.get(name)} MHz")
    return errors


# CONSTRAINT FILE

def lpf_text(plan, io_types, frequencies, pins):
    lines = ["# Generated by scripts/pinplan.py from the Trellis CABGA554 package data. Do not edit.", ""]
    for interface in INTERFACE_TITLES:
        names = [port.name for port in PORTS if port.interface == interface]
        banks = sorted({pins[plan[name]].bank for name in names})
        where = f"BANK {banks[0]}" if len(banks) == 1 else "BANKS " + ", ".join(map(str, banks))
        lines.append(f"# {INTERFACE_TITLES[interface].upper()}, {where}")
        for name in names:
            if name in frequencies:
                lines.append(f'FREQUENCY PORT "{name}" {frequencies[name]:g} MHZ;')
        for name in names:
            lines.append(f'LOCATE COMP "{name}" SITE "{plan[name]}";')
            lines.append(f'IOBUF PORT "{name}" IO_TYPE={io_types[name]};')
        lines.append("")
    return "\n".join(lines)


LPF_LINE = re.compile(r'(LOCATE\s+COMP|IOBUF\s+PORT|FREQUENCY\s+PORT)\s+"([^"]+)"\s+(.*);$')


def parse_lpf(text):
    plan, io_types, frequencies, errors = {}, {}, {}, []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = LPF_LINE.fullmatch(line)
        if not match:
            errors.append(f"lpf line {number}: cannot read '{raw}'")
            continue
        verb, name, rest = " ".join(match.group(1).split()), match.group(2), match.group(3).strip()
        if verb == "LOCATE COMP":
            site = re.fullmatch(r'SITE\s+"([^"]+)"', rest)
            if not site:
                errors.append(f"lpf line {number}: no SITE")
            elif name in plan:
                errors.append(f"{name}: located twice")
            else:
                plan[name] = site.group(1)
        elif verb == "IOBUF PORT":
            io_type = re.search(r"IO_TYPE=(\w+)", rest)
            if not io_type:
                errors.append(f"lpf line {number}: no IO_TYPE")
            elif name in io_types:
                errors.append(f"{name}: IOBUF given twice")
            else:
                io_types[name] = io_type.group(1)
        else:
            value = re.fullmatch(r"([0-9.]+)\s+MHZ", rest, re.IGNORECASE)
            if not value:
                errors.append(f"lpf line {number}: FREQUENCY not in MHz")
            else:
                frequencies[name] = float(value.group(1))
    return plan, io_types, frequencies, errors


# DOCUMENT TABLES

def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def bank_rows(plan, io_types, pins):
    used = defaultdict(set)
    voltage = {}
    for name, pin in plan.items():
        used[pins[pin].bank].add(PORT_BY_NAME[name].interface)
        voltage[pins[pin].bank] = VOLTAGE[io_types[name]]
    rows = []
    for bank in sorted({pin.bank for pin in pins.values()}):
        members = [pin for pin in pins.values() if pin.bank == bank]
        taken = sum(1 for pin in plan.values() if pins[pin].bank == bank)
        reserved = sum(1 for pin in members if config_reserved(pin))
        contents = ", ".join(INTERFACE_SHORT[interface] for interface in INTERFACE_SHORT
                             if interface in used[bank]) or "none"
        rows.append([str(bank), members[0].side, str(len(members)), str(taken), str(reserved),
                     str(len(members) - taken - reserved), voltage.get(bank, "free"), contents])
    totals = [sum(int(row[column]) for row in rows) for column in (2, 3, 4, 5)]
    rows.append(["all", "", *map(str, totals), "", ""])
    return rows


def doc_sections(plan, io_types, pins):
    sections = {}
    sections["BANKS"] = simple_table(
        ["Bank", "Edge", "Bonded", "Used", "Config", "Spare", "VCCIO", "Contents"],
        bank_rows(plan, io_types, pins))

    rows = []
    for name, frequency in FREQUENCY_MHZ.items():
        pin = pins[plan[name]]
        rows.append([f"``{name}``", pin.name, str(pin.bank), pin.function, f"{frequency:g} MHz"])
    sections["CLOCKS"] = simple_table(["Clock", "Pin", "Bank", "Pin function", "Frequency"], rows)

    pin_lines = []
    for interface, title in INTERFACE_TITLES.items():
        rows = []
        for port in PORTS:
            if port.interface != interface:
                continue
            pin = pins[plan[port.name]]
            rows.append([f"``{port.name}``", pin.name, str(pin.bank), io_types[port.name],
                         pin.function or "general"])
        pin_lines += [title, "~" * len(title), ""]
        pin_lines += simple_table(["Port", "Pin", "Bank", "I/O type", "Pin function"], rows) + [""]
    sections["PINS"] = pin_lines[:-1]

    taken = set(plan.values())
    spare_lines = []
    for bank in sorted({pin.bank for pin in pins.values()}):
        spare = [pin for pin in sorted(pins.values(), key=edge_key)
                 if pin.bank == bank and pin.name not in taken and not config_reserved(pin)]
        names = [f"{pin.name} ({pin.function})" if pin.function else pin.name for pin in spare]
        spare_lines.append(f"* Bank {bank}, {len(spare)} spare" + (": " + ", ".join(names) if names else ""))
    reserved = [f"{pin.name} ({pin.function})" for pin in sorted(pins.values(), key=edge_key)
                if config_reserved(pin)]
    sections["SPARE"] = spare_lines + ["", "Kept for configuration in bank 8: " + ", ".join(reserved) + "."]
    return sections


def begin_marker(section):
    return f".. BEGIN GENERATED {section} (scripts/pinplan.py, do not edit)"


def end_marker(section):
    return f".. END GENERATED {section}"


def splice_doc(text, sections):
    for section, lines in sections.items():
        pattern = re.compile(re.escape(begin_marker(section)) + r"\n.*?" + re.escape(end_marker(section)),
                             re.DOTALL)
        if not pattern.search(text):
            raise PlanError(f"doc has no generated {section} section")
        body = "\n".join([begin_marker(section), ""] + lines + ["", end_marker(section)])
        text = pattern.sub(lambda _: body, text)
    return text


# NEXTPNR PLACEMENT

def dummy_top(plan):
    declarations = []
    seen = set()
    for port in PORTS:
        if port.base in seen:
            continue
        seen.add(port.base)
        width = sum(1 for other in PORTS if other.base == port.base)
        kind = {"in": "input", "out": "output", "inout": "inout"}[port.direction]
        size = f"[{width - 1}:0] " if port.index is not None else ""
        declarations.append(f"  {kind} {size}{port.base}")
    pll = ("EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV({feedback}), .CLKOP_DIV({divide}), .CLKOP_CPHASE({phase}), "
           ".FEEDBK_PATH(\"CLKOP\")) {name} (.CLKI({source}), .CLKFB({output}), .CLKOP({output}), "
           ".RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), "
           ".PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));")
    body = [
        "module alphard_top (",
        ",\n".join(declarations),
        ");",
        "  wire core_clk, bridge_clk;",
        "  " + pll.format(feedback=3, divide=10, phase=9, name="core_pll", source="clk_osc",
                          output="core_clk"),
        "  " + pll.format(feedback=1, divide=6, phase=5, name="bridge_pll", source="usb_clk",
                          output="bridge_clk"),
        "  reg [31:0] core_count;",
        "  reg [31:0] sdram_read;",
        "  always @(posedge core_clk) begin",
        "    core_count <= core_count + {31'd0, reset_n};",
        "    sdram_read <= sdram_dq;",
        "  end",
        "  assign led = core_count[3:0] ^ {3'd0, ^sdram_read};",
        "  wire [5:0] sdram_control = core_count[5:0];",
        "  wire [5:0] sdram_control_pins;",
        "  assign {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = sdram_control_pins;",
        "  genvar bit_index;",
        "  generate for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : sdram_output",
        "    ODDRX1F cell (.D0(sdram_control[bit_index]), .D1(~sdram_control[bit_index]), .SCLK(core_clk),",
        "                  .RST(1'b0), .Q(sdram_control_pins[bit_index]));",
        "  end endgenerate",
        "  assign sdram_ba = core_count[7:6];",
        "  assign sdram_a = core_count[20:8];",
        "  assign sdram_dqm = core_count[24:21];",
        "  assign sdram_dq = core_count[25] ? core_count : 32'bz;",
        "  reg [35:0] usb_read;",
        "  reg [35:0] usb_count;",
        "  always @(posedge bridge_clk) begin",
        "    usb_read <= {usb_be, usb_data};",
        "    usb_count <= usb_count + {34'd0, usb_txe_n, usb_rxf_n} + {35'd0, ^usb_read};",
        "  end",
        "  assign usb_data = usb_count[35] ? usb_count[31:0] : 32'bz;",
        "  assign usb_be = usb_count[35] ? usb_count[35:32] : 4'bz;",
        "  assign {usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n} = usb_count[3:0];",
    ]
    for view in range(len(VIEWS)):
        prefix = f"sensor{view}"
        body += [
            f"  reg [12:0] {prefix}_sample;",
            f"  always @(posedge {prefix}_pclk)",
            f"    {prefix}_sample <= {{{prefix}_fv, {prefix}_lv, {prefix}_data}} ^ "
            f"{{{prefix}_sample[10:0], {prefix}_scl ^ {prefix}_sda}};",
            f"  assign {prefix}_trigger = {prefix}_sample[12];",
            f"  assign {prefix}_reset_n = {prefix}_sample[11];",
            f"  assign {prefix}_scl = {prefix}_sample[0] ? 1'b0 : 1'bz;",
            f"  assign {prefix}_sda = {prefix}_sample[1] ? 1'b0 : 1'bz;",
        ]
    body.append("endmodule")
    return "\n".join(body) + "\n"


def run_placement(directory, lpf_path, plan, pins):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            return [f"{tool} not found on PATH"]
    (directory / "dummy.v").write_text(dummy_top(plan))
    environment = dict(os.environ, TMPDIR="/tmp")
    commands = [
        ["yosys", "-q", "-l", "yosys.log", "-p",
         "read_verilog dummy.v; synth_ecp5 -top alphard_top -json d.json"],
        ["nextpnr-ecp5", "--85k", "--package", PACKAGE, "--speed", "7", "--json", "d.json",
         "--lpf", str(Path(lpf_path).resolve()), "--textcfg", "d.config", "--write", "d_placed.json",
         "-l", "nextpnr.log", "-q"],
    ]
    for command in commands:
        result = subprocess.run(command, cwd=directory, env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            return [f"{command[0]} failed ({result.returncode}): {result.stderr.strip()[-2000:]}"]

    errors = []
    log = (directory / "nextpnr.log").read_text()
    for line in log.splitlines():
        if line.startswith(("Warning", "ERROR")):
            errors.append(f"nextpnr: {line}")
    placed = json.loads((directory / "d_placed.json").read_text())
    cells = next(iter(placed["modules"].values()))["cells"]
    seen = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell_name.endswith("$tr_io"):
            seen[cell_name[:-len("$tr_io")]] = cell["attributes"].get("NEXTPNR_BEL", "")
    for name, pin_name in sorted(plan.items()):
        pin = pins[pin_name]
        expected = f"X{pin.col}/Y{pin.row}/PIO{pin.pio}"
        if seen.get(name) != expected:
            errors.append(f"nextpnr placed {name} at {seen.get(name)}, expected {expected} ({pin_name})")
    corners = {"core_pll": pll_corner(pins[plan["clk_osc"]].function),
               "bridge_pll": pll_corner(pins[plan["usb_clk"]].function)}
    for cell_name, corner in corners.items():
        bel = cells.get(cell_name, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
        if not bel.endswith(f"EHXPLL_{corner[0]}{corner[1]}"):
            errors.append(f"{cell_name} placed at '{bel}', expected the {corner} PLL")
    return errors


# MAIN

def main(argv=None):
    parser = argparse.ArgumentParser(description="CABGA554 pin plan of alphard_top")
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--lpf", default=str(LPF_PATH))
    parser.add_argument("--doc", default=str(DOC_PATH))
    parser.add_argument("--check", action="store_true",
                        help="fail if the committed files differ from the generated ones or break a rule")
    parser.add_argument("--place", metavar="DIR",
                        help="place a dummy top with yosys and nextpnr-ecp5 in DIR and compare pins")
    arguments = parser.parse_args(argv)

    try:
        pins = load_pins(arguments.database)
        plan, io_types, frequencies = place(pins)
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    errors = [f"generated plan: {error}" for error in check_plan(plan, io_types, frequencies, pins)]
    lpf_path, doc_path = Path(arguments.lpf), Path(arguments.doc)
    lpf = lpf_text(plan, io_types, frequencies, pins)
    sections = doc_sections(plan, io_types, pins)

    if arguments.check or arguments.place:
        if not lpf_path.is_file():
            errors.append(f"{lpf_path} missing")
        else:
            committed = lpf_path.read_text()
            committed_plan, committed_types, committed_frequencies, parse_errors = parse_lpf(committed)
            errors += parse_errors
            errors += check_plan(committed_plan, committed_types, committed_frequencies, pins)
            if committed != lpf:
                errors.append(f"{lpf_path} differs from the generated constraints")
        if not doc_path.is_file():
            errors.append(f"{doc_path} missing")
        else:
            text = doc_path.read_text()
            try:
                if splice_doc(text, sections) != text:
                    errors.append(f"{doc_path} tables differ from the generated ones")
            except PlanError as error:
                errors.append(str(error))
        if arguments.place and not errors:
            errors += run_placement(arguments.place, lpf_path, plan, pins)
    else:
        if errors:
            print("\n".join(errors), file=sys.stderr)
            return 1
        lpf_path.parent.mkdir(parents=True, exist_ok=True)
        lpf_path.write_text(lpf)
        try:
            doc_path.write_text(splice_doc(doc_path.read_text(), sections))
        except (OSError, PlanError) as error:
            print(f"pinplan: {error}", file=sys.stderr)
            return 1

    if errors:
        print("\n".join(errors), file=sys.stderr)
        print(f"pinplan: FAIL, {len(errors)} problem(s)", file=sys.stderr)
        return 1
    print(f"pinplan: {len(plan)} ports placed, all rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
