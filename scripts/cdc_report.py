#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_hold import CheckError, common_arguments, format_path, load_from, run_checked  # noqa: E402

# SYNCHRONIZERS
# First-stage register of every synchronizer module and the bound its
# crossing is held to. A reset bridge takes the crossing on its preset.
SYNCHRONIZERS = {
    "sync_bit": {"first": {"stages"}, "index": 0, "bound": "destination"},
    "pulse_sync": {"first": {"stages"}, "index": 0, "bound": "destination"},
    "reset_sync": {"first": {"stages"}, "index": None, "bound": "destination", "reset": True},
    # A reset tree leaf takes the crossing on its preset like a bridge and
    # releases from the synchronized reset on its data input.
    "reset_copy": {"first": {"flop"}, "index": None, "bound": "destination", "reset": True},
    "gray_sync": {"first": {"gray_meta"}, "index": None, "bound": "skew"},
    "async_fifo": {"first": {"wr_gray_meta", "rd_gray_meta"}, "index": None, "bound": "skew"},
}

# Registers whose word stays stable while the control that announces it
# crosses a two-flop synchronizer. The destination samples the word at the
# third destination edge after the control's first sample, at the earliest.
HELD = {
    "async_fifo": {"mem"},
    "reg_crossing": {"req_write", "req_addr", "req_wdata", "req_tag", "ack_tag", "ack_status", "ack_rdata"},
}
HELD_CLOCKS = 2
RESET_PINS = {"LSR"}
DATA_PINS = {"DI", "M"}


# RTL

def read_rtl(folder):
    modules = {}
    spans = defaultdict(list)
    if not os.path.isdir(folder):
        raise CheckError(f"RTL folder {folder} does not exist")
    for root, _, names in os.walk(folder):
        for name in sorted(names):
            if not name.endswith((".sv", ".v")):
                continue
            with open(os.path.join(root, name)) as handle:
                text = handle.read()
            clean = re.sub(r"//[^\n]*", "", text)
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", clean, re.S | re.M):
                start = clean.count("\n", 0, match.start(1)) + 1
                end = clean.count("\n", 0, match.end()) + 1
                body = match.group(2)
                async_regs = set()
                for declaration in re.finditer(r"\(\*\s*async_reg[^*]*\*\)([^;]*);", body):
                    names_part = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                    for piece in names_part.split(","):
                        words = re.findall(r"\w+", piece)
                        if words:
                            async_regs.add(words[-1])
                blocks = {}
                for block in re.finditer(r"always_ff\b(.*?)(?=always_ff\b|always_comb\b|\bassign\b|\Z)", body, re.S):
                    line = clean.count("\n", 0, match.start(2) + block.start()) + 1
                    blocks[line] = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block.group(1)))
                modules[match.group(1)] = {"file": name, "start": start, "end": end, "async": async_regs,
                                           "blocks": blocks}
                spans[name].append((start, end, match.group(1)))
    if not modules:
        raise CheckError(f"no SystemVerilog modules under {folder}")
    return modules, spans


def module_of(netlist, spans, cell):
    found = []
    for name, line in netlist.source_files(cell):
        for start, end, module in spans.get(name, []):
            if start <= line <= end:
                found.append((module, line))
    return found[0] if found else (None, None)


def block_registers(modules, module, line):
    """Registers assigned by the always_ff block that starts on a source line."""
    if module not in modules or line is None:
        return set()
    return modules[module]["blocks"].get(line, set())


def earlier_stage(netlist, spans, cell, module, registers):
    """Name of a renamed synchronizer stage, taken from the stage in front of it."""
    for _ in range(4):
        bits = [netlist.bit(cell, pin) for pin in ("M", "DI") if netlist.bit(cell, pin) is not None]
        if not bits or bits[0] not in netlist.driver:
            return None
        cell = netlist.driver[bits[0]][0]
        if netlist.cells[cell]["type"] != "TRELLIS_FF" or module_of(netlist, spans, cell)[0] != module:
            return None
        found = resolve(netlist.register_names(cell, "Q"), registers)
        if found:
            return found
    return None


def instance_modules(netlist, spans):
    owners = defaultdict(set)
    for cell, data in netlist.cells.items():
        if data["type"] != "TRELLIS_FF":
            continue
        module, _ = module_of(netlist, spans, cell)
        if module is None:
            continue
        for name in netlist.register_names(cell, "Q"):
            owners[name.rsplit(".", 1)[0] if "." in name else ""].add(module)
    return owners


def resolve(names, registers):
    """Instance path and register of the first name that contains one of the registers."""
    for name in names:
        parts = name.split(".")
        for position in range(len(parts) - 1, -1, -1):
            base = re.sub(r"\[.*$", "", parts[position])
            if base in registers:
                index = re.search(r"\[(\d+)\]", parts[position])
                if index is None and position + 1 < len(parts) and parts[position + 1].isdigit():
                    index = re.match(r"(\d+)", parts[position + 1])
                scope = [p for p in parts[:position]]
                while scope and scope[-1].startswith("g_"):
                    scope.pop()
                return ".".join(scope) or "(top)", base, int(index.group(1)) if index else None
    return None


# CROSSING PATHS

def cone(graph, end, tag):
    """Every launch of tag that reaches end, with its latest and earliest arrival there."""
    members = {end}
    stack = [end]
    while stack:
        node = stack.pop()
        for source, _, _, _ in graph.fanin[node]:
            here = graph.arrival[source]
            if here and tag in here and source not in members:
                members.add(source)
                stack.append(source)
    far, near, logic = {end: 0.0}, {end: 0.0}, {end: False}
    for node in sorted(members, key=lambda n: -graph.order_index[n]):
        if node == end:
            continue
        late, early, through = -1.0, float("inf"), False
        for sink, low, high, crosses_cell in graph.fanout[node]:
            if sink in far:
                late = max(late, high + far[sink])
                early = min(early, low + near[sink])
                through |= crosses_cell or logic[sink]
        far[node], near[node], logic[node] = late, early, through
    sources = []
    for node in members:
        for launch_tag, low, high, cell, pin in graph.launch.get(node, []):
            if launch_tag == tag and far.get(node, -1.0) >= 0.0:
                sources.append({"cell": cell, "pin": pin, "node": node, "late": high + far[node],
                                "early": low + near[node], "logic": logic[node]})
    return sources


def classify(graph, modules, spans, margin):
    netlist, clocks = graph.netlist, graph.clocks
    synchronized = defaultdict(list)
    held = defaultdict(list)
    related = defaultdict(list)
    unsynchronized = []
    owners = instance_modules(netlist, spans)
    for node, cell, pin, (capture, capture_fall), setup, hold in graph.endpoints:
        here = graph.arrival[node]
        if not here:
            continue
        # Arrivals count from each clock's source, so the capture clock is
        # taken off: early for the latest transfer, late for the earliest.
        capture_early, capture_late = graph.capture_arrival(node)
        for tag in here:
            launch, launch_fall = tag
            if launch == capture:
                continue
            if clocks.related(launch, capture):
                setup_edge, hold_edge = clocks.relation(launch, launch_fall, capture, capture_fall)
                early, _, late, _ = here[tag]
                late, early = late - capture_early, early - capture_late
                related[(launch, capture)].append({
                    "endpoint": f"{cell}/{pin}", "late": late, "early": early,
                    "setup_slack": setup_edge - late - setup - margin,
                    "hold_slack": early - hold - hold_edge - margin, "node": node, "tag": tag})
                continue
            destination, line = module_of(netlist, spans, cell)
            assigned = block_registers(modules, destination, line)
            names = netlist.register_names(cell, "Q") if "Q" in netlist.cells[cell]["connections"] else [cell]
            for source in cone(graph, node, tag):
                source_module, _ = module_of(netlist, spans, source["cell"])
                crossing = {"launch": launch, "capture": capture, "endpoint": f"{cell}/{pin}",
                            "source": source["cell"], "late": source["late"] - capture_early,
                            "early": source["early"] - capture_late,
                            "setup": setup, "node": node, "tag": tag}
                reason = None
                rule = SYNCHRONIZERS.get(destination)
                flagged = netlist.is_async_reg(cell) if netlist.cells[cell]["type"] == "TRELLIS_FF" else False
                found = None
                if destination in modules:
                    found = resolve(names, modules[destination]["async"] | (rule["first"] if rule else set()))
                    # A flop whose whole always_ff block is async_reg is a
                    # synchronizer stage even after synthesis renamed it.
                    if found is None and assigned and assigned <= modules[destination]["async"] and len(assigned) == 1:
                        found = (earlier_stage(netlist, spans, cell, destination, assigned) or
                                 (cell.split("_TRELLIS_FF")[0].rsplit(".", 1)[0], next(iter(assigned)), None))
                        found = found[0], found[1], None
                        flagged = True
                named = found and (found[1] in modules[destination]["async"] or
                                   rule and rule.get("reset") and found[1] in rule["first"])
                if rule and (flagged or named):
                    instance, register, index = found if found else (cell, "?", None)
                    if rule.get("reset"):
                        if pin not in RESET_PINS and pin not in DATA_PINS:
                            reason = f"reaches pin {pin} of a reset bridge"
                    elif pin not in DATA_PINS:
                        reason = f"reaches pin {pin} of a synchronizer flip-flop"
                    elif source["logic"]:
                        reason = "passes through logic before the synchronizer"
                    elif found and (register not in rule["first"] or
                                    (rule["index"] is not None and index not in (None, rule["index"]))):
                        reason = f"enters {register} behind the first synchronizer stage"
                    if reason is None:
                        crossing.update(kind=destination, instance=instance, register=register)
                        synchronized[(destination, instance, register, launch, capture)].append(crossing)
                        continue
                elif flagged:
                    reason = f"ends in an async_reg flip-flop of {destination or 'an unknown module'}, " \
                             "not a recognised synchronizer"
                if reason is None:
                    source_kind = netlist.cells[source["cell"]]["type"]
                    source_names = netlist.register_names(source["cell"], "Q" if source_kind == "TRELLIS_FF" else "F")
                    source_names.append(source["cell"].split("$")[0])
                    if source_kind == "TRELLIS_COMB":
                        found = resolve(source_names, HELD["async_fifo"])
                        if found and "async_fifo" in owners.get(found[0], set()) and (
                                destination == "async_fifo" or any(n.startswith(found[0] + ".") for n in names)):
                            crossing.update(kind="async_fifo word", instance=found[0])
                            held[("async_fifo word", found[0], launch, capture)].append(crossing)
                            continue
                    if source_module == "reg_crossing" and destination == "reg_crossing":
                        found = resolve(source_names, HELD["reg_crossing"])
                        if found:
                            kind = "reg_crossing request" if found[1].startswith("req") else "reg_crossing reply"
                            crossing.update(kind=kind, instance=found[0])
                            held[(kind, found[0], launch, capture)].append(crossing)
                            continue
                    reason = "does not end in a recognised synchronizer"
                crossing["reason"] = reason
                unsynchronized.append(crossing)
    return synchronized, held, related, unsynchronized


# CROSSING TABLE
# The clock and reset plan lists every crossing. Each group the routed design
# shows must match one of its rows, and each row with a register path must be
# found, so a new or lost crossing fails the report.

DOMAINS = {"clk_core": "core", "clk_sdram": "sdram", "clk_usb": "usb", "clk_capture": "capture"}
KINDS = tuple(SYNCHRONIZERS)


def domain_of(clock):
    match = re.fullmatch(r"sensor(\d+)_pclk", clock)
    return ("sensor", int(match.group(1))) if match else (DOMAINS.get(clock, clock), None)


def table_domains(text):
    found = set()
    for word in re.split(r",\s*", text.strip()):
        word = word.strip()
        if word == "sensor v":
            found.add(("sensor", "v"))
        elif word:
            found.add((word.split(" (")[0], None))
    return found


def read_crossing_table(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("Crossing table\n")
    if start < 0:
        raise CheckError(f"{path} has no Crossing table section")
    body = text[start:]
    end = re.search(r"\n\S[^\n]*\n[~=-]{3,}\n", body[len("Crossing table\n~~\n"):])
    if end:
        body = body[:len("Crossing table\n~~\n") + end.start()]
    rows, row = [], None
    for line in body.splitlines():
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.startswith("       ") and row is not None and line.strip():
            row[-1] += " " + line.strip()
    if len(rows) < 2 or rows[0][:4] != ["Instance", "From", "To", "Kind"]:
        raise CheckError(f"{path}: the crossing table does not start with Instance, From, To and Kind")
    table = []
    for cells in rows[1:]:
        if len(cells) != len(rows[0]):
            raise CheckError(f"{path}: crossing table row {cells[0]} has {len(cells)} cells")
        names = re.findall(r"``([^`]+)``", cells[0])
        if not names:
            raise CheckError(f"{path}: crossing table row without an instance: {cells[0]}")
        # A name without a dot is a sibling of the first name of its row.
        instances = [names[0]]
        for name in names[1:]:
            if "." not in name and "." in names[0]:
                name = names[0].rsplit(".", 1)[0] + "." + name
            instances.append(name)
        kind_text = cells[3]
        kind_word = re.match(r"``(\w+)``", kind_text)
        if kind_word and kind_word.group(1) in KINDS:
            kind = kind_word.group(1)
        elif kind_text.startswith("held data"):
            kind = "held"
        elif kind_text.startswith("block RAM word"):
            kind = "block RAM"
        elif kind_text.startswith("phase-related"):
            kind = "related"
        else:
            raise CheckError(f"{path}: crossing table kind not understood: {kind_text}")
        # [v] is a view, matched to the sensor clock; any other letter is an index.
        patterns = [re.compile(re.sub(r"\\\[[a-uw-z]\\\]", r"\\[\\d+\\]",
                                      re.escape(name).replace(r"\[v\]", r"\[(?P<v>\d+)\]")))
                    for name in instances]
        routed = not re.search(r"no register path|asynchronous input", " ".join(cells[4:]))
        table.append({"instances": instances, "patterns": patterns, "from": table_domains(cells[1]),
                      "to": table_domains(cells[2]), "kind": kind, "text": cells, "routed": routed,
                      "found": []})
    return table


def in_domains(clock, domains, view):
    name, number = domain_of(clock)
    if name == "sensor":
        return ("sensor", "v") in domains and (view is None or view == number)
    return (name, None) in domains


def match_row(table, kind, instance, launch, capture, prefix=False):
    for row in table:
        if row["kind"] != kind:
            continue
        for pattern in row["patterns"]:
            match = pattern.match(instance) if prefix else pattern.fullmatch(instance)
            if prefix and match and match.end() < len(instance) and instance[match.end()] != ".":
                match = None
            if not match:
                continue
            view = int(match.group("v")) if "v" in pattern.groupindex and match.group("v") else None
            if in_domains(launch, row["from"], view) and in_domains(capture, row["to"], view):
                return row
    return None


def block_ram_crossings(graph):
    listed = []
    for cell, data in graph.netlist.cells.items():
        if data["type"] != "DP16KD":
            continue
        ends = {}
        for pin in ("CLKA", "CLKB"):
            tag = graph.clock_tag(cell, pin, False)
            if tag:
                ends[pin] = tag[0]
        if len(set(ends.values())) == 2:
            listed.append({"cell": cell, "write": ends["CLKA"], "read": ends["CLKB"]})
    return listed


def main():
    parser = argparse.ArgumentParser(
        description="Clock-domain crossings of a routed ECP5 design and their routed delays.")
    parser.add_argument("routed_json")
    parser.add_argument("sdf")
    parser.add_argument("rtl_dir")
    parser.add_argument("--table", required=True,
                        help="document with the Crossing table that every crossing must match")
    parser.add_argument("--partial", action="store_true",
                        help="a unit routed alone: rows of the table that are not found do not fail")
    common_arguments(parser)
    args = parser.parse_args()
    started = time.time()
    try:
        table = read_crossing_table(args.table)
        modules, spans = read_rtl(args.rtl_dir)
        graph = load_from(args)
        synchronized, held, related, unsynchronized = classify(graph, modules, spans, args.pll_phase_error)
        rams = block_ram_crossings(graph)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"cdc_report: cannot run: {error}")
        return 2
    clocks = graph.clocks.clocks
    failed = False
    lines = [f"Clock-domain crossings of {args.routed_json} with {args.sdf}",
             "Delays run from the launching clock pin to the first destination flip-flop, maximum of every "
             "delay triple for the latest arrival and minimum for the earliest, with the launch clock's "
             "arrival added and the capture clock's taken off (early for the latest, late for the earliest).",
             f"Phase-related transfers are timed with an assumed PLL phase error of {args.pll_phase_error:.3f} ns."]
    lines += graph.notes

    # CLOCKS
    lines += ["", f"{'clock':24} {'period ns':>9} {'phase ns':>8}  source"]
    for name in sorted(clocks):
        clock = clocks[name]
        period = f"{clock.period:.3f}" if clock.period else "unknown"
        lines.append(f"{name:24} {period:>9} {clock.phase:8.3f}  {clock.source}")

    def period(name):
        value = clocks[name].period
        if not value:
            raise CheckError(f"clock {name} has no known period, give it with --clock or --lpf")
        return value

    report = {"synchronized": [], "held": [], "related": [], "block_ram": rams, "unsynchronized": []}
    try:
        # SYNCHRONIZED
        lines += ["", "Synchronized crossings",
                  f"{'kind':11} {'instance':40} {'from -> to':28} {'bits':>4} {'max ns':>7} {'skew ns':>7} "
                  f"{'bound ns':>8} {'slack ns':>8}"]
        for key in sorted(synchronized):
            kind, instance, register, launch, capture = key
            group = synchronized[key]
            bits = len({c["endpoint"] for c in group})
            late = max(c["late"] for c in group)
            worst = max(c["late"] + c["setup"] for c in group)
            skew = late - min(c["early"] for c in group)
            if SYNCHRONIZERS[kind]["bound"] == "skew":
                bound, measured, skew_text = period(launch), skew, f"{skew:7.3f}"
            else:
                bound, measured, skew_text = period(capture), worst, "      -"
            slack = bound - measured
            failed |= slack < 0
            label = f"{instance}.{register}" if register != "?" else instance
            lines.append(f"{kind:11} {label[:40]:40} {(launch + ' -> ' + capture)[:28]:28} {bits:4d} {late:7.3f} "
                         f"{skew_text} {bound:8.3f} {slack:8.3f}" + ("  EXCEEDED" if slack < 0 else ""))
            report["synchronized"].append({"kind": kind, "instance": instance, "register": register,
                                           "launch": launch, "capture": capture, "bits": bits, "max": late,
                                           "skew": skew if SYNCHRONIZERS[kind]["bound"] == "skew" else None,
                                           "bound": bound, "slack": slack})
        if not synchronized:
            lines.append("none")

        # HELD DATA
        lines += ["", f"Held data, bound {HELD_CLOCKS} destination clocks (the control's synchronizer latency)",
                  f"{'kind':22} {'instance':35} {'from -> to':28} {'bits':>4} {'max ns':>7} {'bound ns':>8} "
                  f"{'slack ns':>8}"]
        for key in sorted(held):
            kind, instance, launch, capture = key
            group = held[key]
            bits = len({c["endpoint"] for c in group})
            late = max(c["late"] for c in group)
            worst = max(c["late"] + c["setup"] for c in group)
            bound = HELD_CLOCKS * period(capture)
            slack = bound - worst
            failed |= slack < 0
            lines.append(f"{kind:22} {instance[:35]:35} {(launch + ' -> ' + capture)[:28]:28} {bits:4d} {late:7.3f} "
                         f"{bound:8.3f} {slack:8.3f}" + ("  EXCEEDED" if slack < 0 else ""))
            report["held"].append({"kind": kind, "instance": instance, "launch": launch, "capture": capture,
                                   "bits": bits, "max": late, "bound": bound, "slack": slack})
        for ram in rams:
            lines.append(f"{'block RAM word':22} {ram['cell'][:35]:35} {(ram['write'] + ' -> ' + ram['read'])[:28]:28} "
                         "     no routed path, the array itself crosses")
        if not held and not rams:
            lines.append("none")
    except CheckError as error:
        print("\n".join(lines))
        print(f"cdc_report: cannot run: {error}")
        return 2

    # PHASE-RELATED TRANSFERS
    lines += ["", "Transfers between clocks of one PLL and one divider, timed at their phase",
              f"{'from -> to':34} {'paths':>6} {'max ns':>7} {'setup slack':>11} {'hold slack':>10}"]
    for (launch, capture), group in sorted(related.items()):
        worst_setup = min(group, key=lambda c: c["setup_slack"])
        worst_hold = min(group, key=lambda c: c["hold_slack"])
        failed |= worst_setup["setup_slack"] < 0 or worst_hold["hold_slack"] < 0
        lines.append(f"{(launch + ' -> ' + capture)[:34]:34} {len(group):6d} {max(c['late'] for c in group):7.3f} "
                     f"{worst_setup['setup_slack']:11.3f} {worst_hold['hold_slack']:10.3f}")
        lines.append(f"    worst setup at {worst_setup['endpoint']}")
        lines.append(format_path(graph.trace(worst_setup["node"], worst_setup["tag"], latest=True)))
        report["related"].append({"launch": launch, "capture": capture, "paths": len(group),
                                  "setup_slack": worst_setup["setup_slack"], "hold_slack": worst_hold["hold_slack"]})
    if not related:
        lines.append("none")

    # UNSYNCHRONIZED
    lines += ["", "Unsynchronized crossings"]
    for crossing in sorted(unsynchronized, key=lambda c: (c["launch"], c["capture"], c["endpoint"])):
        failed = True
        lines.append(f"  {crossing['launch']} -> {crossing['capture']}: {crossing['source']} to {crossing['endpoint']} "
                     f"{crossing['late']:.3f} ns, {crossing['reason']}")
        report["unsynchronized"].append({k: crossing[k] for k in ("launch", "capture", "source", "endpoint",
                                                                    "late", "reason")})
    if not unsynchronized:
        lines.append("none")

    # CROSSING TABLE
    unknown = []

    def place(kind, instance, launch, capture, label, figure, slack, prefix=False, pair=None):
        row = match_row(table, kind, instance, launch, capture, prefix)
        if row is None:
            unknown.append(f"  {label} {launch} -> {capture}")
        else:
            row["found"].append((label, launch, capture, figure, slack, pair))

    for entry in report["synchronized"]:
        label = f"{entry['kind']} {entry['instance']}.{entry['register']}"
        figure = f"{entry['max']:.3f} ns" + (f", skew {entry['skew']:.3f} ns" if entry["skew"] is not None else "")
        place(entry["kind"], entry["instance"], entry["launch"], entry["capture"], label, figure, entry["slack"])
    for entry in report["held"]:
        place("held", entry["instance"], entry["launch"], entry["capture"], f"{entry['kind']} {entry['instance']}",
              f"{entry['max']:.3f} ns", entry["slack"])
    for ram in rams:
        place("block RAM", ram["cell"], ram["write"], ram["read"], f"block RAM {ram['cell']}", "no path", None,
              prefix=True)
    for (launch, capture), group in related.items():
        for crossing in group:
            place("related", crossing["endpoint"].split("/")[0], launch, capture,
                  f"phase-related into {crossing['endpoint']}",
                  f"setup slack {crossing['setup_slack']:.3f} ns, hold slack {crossing['hold_slack']:.3f} ns",
                  min(crossing["setup_slack"], crossing["hold_slack"]), prefix=True,
                  pair=(crossing["setup_slack"], crossing["hold_slack"]))
    lines += ["", f"Crossing table of {args.table}"]
    missing = 0
    for row in table:
        names = ", ".join(row["instances"])
        head = f"  {names} ({row['text'][3][:40]}, {row['text'][1]} -> {row['text'][2]})"
        entry = {"instances": row["instances"], "kind": row["kind"], "found": len(row["found"]),
                 "worst": None, "slack": None}
        report.setdefault("table", []).append(entry)
        if not row["routed"]:
            lines.append(head + ": no register path")
            continue
        if not row["found"]:
            missing += 1
            lines.append(head + ": NOT FOUND in the routed design")
            continue
        worst = min((f for f in row["found"] if f[4] is not None), key=lambda f: f[4], default=row["found"][0])
        figure = worst[3]
        if worst[5]:
            figure = (f"setup slack {min(f[5][0] for f in row['found']):.3f} ns, "
                      f"hold slack {min(f[5][1] for f in row['found']):.3f} ns")
        lines.append(head + f": {len(row['found'])} found, worst {figure}" +
                     (f", slack {worst[4]:.3f} ns" if worst[4] is not None else ""))
        entry.update(worst=figure, slack=worst[4])
    if unknown:
        failed = True
        lines += ["", f"Crossings missing from the crossing table ({len(unknown)})"] + sorted(set(unknown))
    if missing and not args.partial:
        failed = True
    report["unknown"] = sorted(set(unknown))
    report["missing"] = missing
    lines.append(f"{len(set(unknown))} crossings not in the table, {missing} table rows not found"
                 + (" (a partial design, not counted)" if args.partial and missing else ""))

    total = sum(len(g) for g in synchronized.values()) + sum(len(g) for g in held.values()) + len(unsynchronized)
    lines += ["", f"{total} crossing paths between asynchronous clocks, "
              f"{sum(len(g) for g in related.values())} phase-related, {time.time() - started:.1f} s",
              "RESULT: " + ("FAIL" if failed else "PASS")]
    print("\n".join(lines))
    if args.json:
        report["result"] = "FAIL" if failed else "PASS"
        report["clocks"] = {name: {"period": c.period, "phase": c.phase, "source": c.source}
                            for name, c in clocks.items()}
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_checked(main))
