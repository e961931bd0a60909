#!/usr/bin/env python3
import heapq
import json
import os
import re
import sys
import time
from collections import defaultdict

# SETTINGS
# The model's hold slack of a direct link is its minimum route, with the
# importer's 10% uplift taken off, plus OFFSET. OFFSET is clock to Q less the
# pin's hold and the clock arrival difference that the model gives two tiles;
# CLOCK_ALLOWANCE covers a pair of tiles whose model clocks lie further apart
# than those of the calibration.
UPLIFT = 1.1
OFFSET = 0.078
CLOCK_ALLOWANCE = 0.100
MARGIN = 0.020
REACH = 12                         # tiles searched for a free LUT around the sink
BUFFER_INIT = "1010101010101010"   # Z = A
SUFFIX = "$hold_eco"
# Guided mode: a hold report of a routed run of the same netlist and seed
# names the links that fell short (the placement before this script is the
# same). A buffer into DI gains about 0.205 ns and a routed one about 0.274
# ns (the 64-stage chain: -0.125 ns went to 0.080 and 0.149 ns).
GUIDE_LIMIT = 0.030
DI_GAIN = 0.205
GUIDE_MARGIN = 0.030
REGISTER_CELLS = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
SLICE_PINS = ("CE",)               # both flip-flops of a slice share it
TILE_PINS = ("LSR", "CLK")         # every flip-flop of a tile shares these
SLICE_LETTERS = "ABCD"

# Pins a flip-flop can drive with no logic between, by sink cell type. Clock
# pins and the asynchronous set or reset never see a hold check.
SINK_PINS = {
    "TRELLIS_FF": re.compile(r"^M$"),
    "DP16KD": re.compile(r"^(AD[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|CS[AB]\d)$"),
    "TRELLIS_RAMW": re.compile(r"^[ABCD][01]$"),
}


def clock_pin(cell_type, pin):
    if cell_type == "DP16KD":
        return "CLKA" if re.match(r"(AD|CE|OCE|WE|CS)A", pin) else "CLKB"
    return "WCK" if cell_type == "TRELLIS_RAMW" else "CLK"


def root():
    here = globals().get("__file__")
    return os.path.dirname(os.path.dirname(os.path.abspath(here))) if here else os.getcwd()


sys.path.insert(0, os.path.join(root(), "scripts"))
from sta_hold import branch_skew, guard_band  # noqa: E402


# SELECTION

def needed_slack(skew, band, margin=MARGIN):
    return skew + band + margin


def route_budget(skew, band, offset=OFFSET, allowance=CLOCK_ALLOWANCE, margin=MARGIN):
    """Route delay in ps, uplift included, below which a direct link can fall short."""
    return (needed_slack(skew, band, margin) - offset + allowance) * UPLIFT * 1000.0


def estimate(route_ps, offset=OFFSET, allowance=CLOCK_ALLOWANCE):
    """Least model hold slack of a link whose shortest route is route_ps."""
    return route_ps / UPLIFT / 1000.0 + offset - allowance


def is_short(link, skew, band, offset=OFFSET, allowance=CLOCK_ALLOWANCE, margin=MARGIN):
    """A link is short when the skew is charged to it and its shortest route leaves too little slack.

    The skew is charged when launch and capture clock pins sit in different
    tiles of one clock net, because each tile's branch wire is a separate
    link that the model does not time. A route of None lies beyond the search
    budget, which is set so that such a link keeps the slack.
    """
    if link["source_clock"] is None or link["source_clock"] != link["sink_clock"]:
        return False
    if link["source_tile"] == link["sink_tile"]:
        return False
    if link["route"] is None:
        return False
    return estimate(link["route"], offset, allowance) < needed_slack(skew, band, margin)


def select(links, skew, band, **options):
    return [link for link in links if is_short(link, skew, band, **options)]


def free_index(bels):
    """Free comb bels by tile, from a map of bel to tile."""
    index = defaultdict(list)
    for bel, tile in bels.items():
        index[tile].append(bel)
    for tile in index:
        index[tile].sort()
    return index


def guide_links(reports, limit=GUIDE_LIMIT):
    """Links of hold reports (sta_hold.py --json) whose slack after the skew is below limit, worst first.

    A report may be a dict or a list of them, the runs of one seed with and
    without buffers. A link is kept once, at its least slack, and a link
    into or out of a buffer of an earlier run is left out: the buffer is
    not in the netlist that the placement gives.
    """
    if isinstance(reports, dict):
        reports = [reports]
    least = {}
    for report in reports:
        if "links" not in report:
            raise ValueError("hold report has no links")
        for link in report["links"]:
            if link["slack"] >= limit or SUFFIX in link["endpoint"] or SUFFIX in link.get("driver", ""):
                continue
            key = (link["source"], link["endpoint"])
            if key not in least or link["slack"] < least[key]["slack"]:
                least[key] = link
    return sorted(least.values(), key=lambda link: link["slack"])


def into_di(slack, gain=DI_GAIN, margin=GUIDE_MARGIN):
    """Whether a buffer beside the sink, into DI, leaves the margin on a link of this slack."""
    return slack + gain >= margin


def legal_slot(bel, other_mode, ramw_bound):
    """Whether a free LUT can take a LOGIC buffer.

    The other LUT of its slice is free or in LOGIC mode (a CCU2 or LUT RAM
    slice takes no other mode), and a tile whose SLICEC holds a LUT RAM write
    port keeps slices A to C in RAM mode.
    """
    letter = bel.split("/SLICE")[1][0]
    if other_mode not in (None, "LOGIC"):
        return False
    return not (ramw_bound and letter in "ABC")


def slice_of(bel):
    return bel.rsplit(".", 1)[0]


def slot_candidates(link, free, reach=REACH):
    """Comb bels for a short link's buffer, nearest first, each with whether it feeds the flip-flop's DI.

    A flip-flop sink takes the LUT beside it in its own slice half when that
    LUT is free, so the buffer output reaches DI inside the slice and the route
    stays as it was. Otherwise the nearest free LUT of the sink's tile or of a
    tile up to reach away takes it, and the buffer output is routed to the pin.
    """
    x, y = link["sink_tile"]
    if link["sink_type"] == "TRELLIS_FF" and link["sink_pin"] == "M" and link.get("into_di", True):
        paired = link["sink_bel"].replace(".FF", ".K")
        if paired in free.get((x, y), ()):
            yield paired, True
    for radius in range(reach + 1):
        ring = [bel for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius for bel in free.get((x + dx, y + dy), ())]
        for bel in sorted(ring):
            yield bel, False


def sink_slot(link, free, reach=REACH):
    """The first of slot_candidates, or (None, False)."""
    return next(slot_candidates(link, free, reach), (None, False))


# ROUTE SEARCH

class Search:
    def __init__(self, ctx, budget):
        self.ctx = ctx
        self.budget = budget
        self.downhill = {}
        self.table = {}

    def pips(self, wire):
        found = self.downhill.get(wire)
        if found is None:
            # The pip ranges of the Python API only work in a plain for loop
            found = []
            for pip in self.ctx.getPipsDownhill(wire):
                found.append((self.ctx.getPipDelay(pip).minDelay(), self.ctx.getPipDstWire(pip)))
            self.downhill[wire] = found
        return found

    def shortest(self, source, targets=None):
        best = {source: 0}
        heap = [(0, source)]
        left = set(targets) if targets else None
        while heap:
            delay, wire = heapq.heappop(heap)
            if delay > best[wire]:
                continue
            if left is not None:
                left.discard(wire)
                if not left:
                    break
            for step, sink in self.pips(wire):
                total = delay + step
                if total <= self.budget and total < best.get(sink, total + 1):
                    best[sink] = total
                    heapq.heappush(heap, (total, sink))
        return best


def wire_place(name):
    match = re.match(r"X(\d+)/Y(\d+)/(.+)$", name)
    return int(match.group(1)), int(match.group(2)), match.group(3)


def sample_tiles(comb_bels, count=4):
    """Logic tiles spread over the device, each with logic tiles all around."""
    tiles = {place for place in comb_bels.values()}
    inner = sorted(tile for tile in tiles
                   if all((tile[0] + dx, tile[1] + dy) in tiles for dx in (-1, 0, 1) for dy in (-1, 0, 1)))
    xs = sorted({x for x, _ in inner})
    ys = sorted({y for _, y in inner})
    picks = []
    for fx, fy in ((0.3, 0.3), (0.7, 0.3), (0.3, 0.7), (0.7, 0.7))[:count]:
        target = (xs[int(fx * (len(xs) - 1))], ys[int(fy * (len(ys) - 1))])
        picks.append(min(inner, key=lambda t: abs(t[0] - target[0]) + abs(t[1] - target[1])))
    return picks


def route_table(ctx, search, tiles):
    """Least route delay from each flip-flop output of a tile to every wire within the budget, by offset."""
    table = {}
    for tx, ty in tiles:
        for index in range(8):
            source = f"X{tx}/Y{ty}/Q{index}_SLICE"
            for wire, delay in search.shortest(source).items():
                x, y, name = wire_place(str(wire))
                key = (f"Q{index}_SLICE", x - tx, y - ty, name)
                if delay < table.get(key, delay + 1):
                    table[key] = delay
    return table


# DESIGN

def synchronizer_nets(path):
    """Names of every net that carries a bit of an async_reg register in the synthesized netlist."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    names = defaultdict(set)
    flagged = set()
    for module in modules.values():
        for name, net in module.get("netnames", {}).items():
            bits = [bit for bit in net["bits"] if isinstance(bit, int)]
            for bit in bits:
                names[bit].add(name)
            value = str(net.get("attributes", {}).get("async_reg", "")).strip().lower()
            if value not in ("", "0", "false", "00000000000000000000000000000000"):
                flagged.update(bits)
    return {name for bit in flagged for name in names[bit]}


class Buffers:
    """LUT4 buffers (Z = A) placed on free comb bels where a LOGIC LUT is legal."""

    def __init__(self, ctx):
        self.ctx = ctx

    def legal(self, bel):
        # The arch's own check reads cell data that nextpnr only assigns to new
        # cells when routing starts, so the rule is read from cell parameters.
        tile, slot = bel.split("/SLICE")
        other = self.ctx.getBoundBelCell(f"{tile}/SLICE{slot[0]}.K{1 - int(slot[-1])}")
        mode = None
        if other is not None:
            mode = str(other.params["MODE"]) if "MODE" in [key for key, _ in list(other.params)] else "?"
        return legal_slot(bel, mode, self.ctx.getBoundBelCell(f"{tile}/SLICEC.RAMW") is not None)

    def cell(self, name):
        cell = self.ctx.createCell(name, "TRELLIS_COMB")
        for letter in "ABCD":
            cell.addInput(letter)
        cell.addOutput("F")
        cell.setParam("MODE", "LOGIC")
        cell.setParam("INITVAL", BUFFER_INIT)
        return cell

    def insert(self, net, sinks, candidates):
        """A buffer between net and every (cell, pin) of sinks, on the first candidate bel where it is legal.

        A candidate that feeds DI moves the flip-flop's input from the pin to
        DI. Returns the bel and whether it feeds DI, or (None, False) with the
        netlist unchanged.
        """
        ctx = self.ctx
        first, pin = sinks[0]
        for bel, paired in candidates:
            if self.legal(bel):
                break
        else:
            return None, False
        cell = self.cell(first + "." + pin + SUFFIX)
        ctx.bindBel(bel, cell, STRENGTH_STRONG)  # noqa: F821 (nextpnr global)
        output = ctx.createNet(cell.name + "$F")
        ctx.connectPort(net, cell.name, "A")
        ctx.connectPort(output.name, cell.name, "F")
        for name, port in sinks:
            ctx.disconnectPort(name, port)
            if paired:
                sink = ctx.cells[name]
                if "DI" not in [p for p, _ in list(sink.ports)]:
                    sink.addInput("DI")
                ctx.connectPort(output.name, name, "DI")
                sink.setParam("SD", "1")
            else:
                ctx.connectPort(output.name, name, port)
        return bel, paired


def guided(ctx, guide_path, report):
    """Buffers on the links that a routed run of the same netlist and seed reports short."""
    started = time.time()
    reports = []
    for path in guide_path.split(os.pathsep):
        with open(path) as handle:
            reports.append(json.load(handle))
    chosen = guide_links(reports, float(os.environ.get("HOLD_ECO_GUIDE_LIMIT", GUIDE_LIMIT)))

    def port_net(cell, pin):
        for name, port in list(cell.ports):
            if name == pin:
                return port.net
        return None

    free = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_COMB" and ctx.checkBelAvail(bel):
            place = ctx.getBelLocation(bel)
            free[str(bel)] = (place.x, place.y)
    slots = free_index(free)
    buffers = Buffers(ctx)
    done = set()
    counts = defaultdict(int)
    records = []
    def buffer_link(link):
        source = link["source"]
        cell_name, pin = link["endpoint"].rsplit("/", 1)
        if source not in ctx.cells or cell_name not in ctx.cells:
            raise RuntimeError(f"guide names {source} -> {link['endpoint']}, not in this design")
        endpoint = ctx.cells[cell_name]
        here = port_net(endpoint, pin)
        if here is None:
            raise RuntimeError(f"guide link {source} -> {link['endpoint']} has no net here")
        if (cell_name, pin) in done:
            return
        if endpoint.type == "TRELLIS_FF" and pin in TILE_PINS:
            counts["tile-wide control"] += 1
            records.append({"source": source, "endpoint": link["endpoint"], "slack": link["slack"],
                            "buffer": None, "reason": "tile-wide control"})
            return
        # A register that drives the pin directly takes the buffer at the pin;
        # a LUT RAM's write port passes the launching register's net on.
        driver = here.driver.cell
        targets = []
        if driver is not None and driver.type in REGISTER_CELLS:
            targets = [(cell_name, pin, here)]
        elif driver is not None and driver.type == "TRELLIS_RAMW":
            if (driver.name, source) in done:
                return
            done.add((driver.name, source))
            for name, port in list(driver.ports):
                feed = port.net
                if (name != "WCK" and feed is not None and feed.driver.cell is not None
                        and feed.driver.cell.name == source):
                    targets.append((driver.name, name, feed))
        if not targets:
            counts["through logic"] += 1
            records.append({"source": source, "endpoint": link["endpoint"], "slack": link["slack"],
                            "buffer": None, "reason": "through logic"})
            return
        for name, port, net in targets:
            if (name, port) in done:
                continue
            sink = ctx.cells[name]
            group = [(name, port)]
            if sink.type == "TRELLIS_FF" and port in SLICE_PINS:
                # the slice's other flip-flop on the same net moves with it
                here_slice = slice_of(str(sink.bel))
                for user in net.users:
                    other = user.cell
                    if (other.name != name and other.type == "TRELLIS_FF" and str(user.port) == port
                            and other.bel and slice_of(str(other.bel)) == here_slice):
                        group.append((other.name, port))
            place = ctx.getBelLocation(sink.bel)
            where = {"sink_tile": (place.x, place.y), "sink_type": sink.type, "sink_pin": port,
                     "sink_bel": str(sink.bel), "into_di": into_di(link["slack"])}
            done.update(group)
            bel, paired = buffers.insert(net.name, group, slot_candidates(where, slots))
            if bel is None:
                counts["no free LUT"] += 1
                records.append({"source": source, "endpoint": link["endpoint"], "slack": link["slack"],
                                "buffer": None, "reason": "no free LUT"})
                continue
            slots[free[bel]].remove(bel)
            counts["DI" if paired else "routed"] += 1
            records.append({"source": source, "endpoint": link["endpoint"], "slack": link["slack"],
                            "sinks": ["/".join(item) for item in group], "buffer": bel, "into_di": paired})

    for link in chosen:
        try:
            buffer_link(link)
        except Exception as error:  # one odd link must not stop the run; it is counted and reported
            counts["error"] += 1
            records.append({"source": link["source"], "endpoint": link["endpoint"], "slack": link["slack"],
                            "buffer": None, "reason": f"error: {error}"})
    total = counts["DI"] + counts["routed"]
    print(f"hold_eco: guided by {guide_path}: {len(chosen)} links below {GUIDE_LIMIT:.3f} ns; {total} LUT buffers "
          f"({counts['DI']} into DI, {counts['routed']} routed), {counts['no free LUT']} without a free LUT "
          f"within {REACH} tiles, {counts['through logic']} through logic and {counts['tile-wide control']} into a "
          f"tile-wide reset left alone, {counts['error']} errors")
    if report:
        with open(report, "w") as handle:
            json.dump({"guide": guide_path, "chosen": len(chosen), "buffers": total, "into_di": counts["DI"],
                       "routed": counts["routed"], "unbuffered": counts["no free LUT"],
                       "through_logic": counts["through logic"],
                       "tile_wide": counts["tile-wide control"], "errors": counts["error"], "seconds": time.time() - started,
                       "links": records}, handle, indent=1)


def main(ctx):
    started = time.time()
    skew = branch_skew()
    band = guard_band()
    budget = route_budget(skew, band)
    report = os.environ.get("HOLD_ECO_REPORT")
    if os.environ.get("HOLD_ECO_GUIDE"):
        guided(ctx, os.environ["HOLD_ECO_GUIDE"], report)
        return
    # Stages of a synchronizer keep their direct links, so that a metastable
    # stage has the whole clock period to settle.
    netlist = os.environ.get("HOLD_ECO_NETLIST") or os.path.join(os.environ.get("BUILD", "build"), "synth",
                                                                 "alphard_top.json")
    synchronizers = synchronizer_nets(netlist)

    cells = list(ctx.cells)
    comb_bels = {}
    free = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_COMB":
            place = ctx.getBelLocation(bel)
            comb_bels[str(bel)] = (place.x, place.y)
            if ctx.checkBelAvail(bel):
                free[str(bel)] = (place.x, place.y)

    def port_net(cell, pin):
        for name, port in list(cell.ports):
            if name == pin:
                return port.net
        return None

    links = []
    unmapped = []
    for name, cell in cells:
        if cell.type != "TRELLIS_FF" or not cell.bel:
            continue
        net = port_net(cell, "Q")
        if net is None:
            continue
        clock = port_net(cell, "CLK")
        place = ctx.getBelLocation(cell.bel)
        for user in net.users:
            sink = user.cell
            pattern = SINK_PINS.get(sink.type)
            pin = str(user.port)
            if not pattern or not pattern.match(pin) or not sink.bel:
                continue
            if net.name in synchronizers and sink.type == "TRELLIS_FF":
                after = port_net(sink, "Q")
                if after is not None and after.name in synchronizers:
                    continue
            sink_clock = port_net(sink, clock_pin(sink.type, pin))
            try:
                wire = str(ctx.getBelPinWire(sink.bel, pin))
            except Exception:
                unmapped.append(f"{sink.name}/{pin}")
                continue
            x, y, _ = wire_place(wire)
            sink_place = ctx.getBelLocation(sink.bel)
            links.append({"source": name, "net": net.name, "sink": sink.name, "sink_pin": pin,
                          "sink_type": sink.type, "sink_bel": str(sink.bel),
                          "source_wire": str(ctx.getBelPinWire(cell.bel, "Q")), "sink_wire": wire,
                          "source_tile": (place.x, place.y), "sink_tile": (sink_place.x, sink_place.y),
                          "source_clock": clock.name if clock else None,
                          "sink_clock": sink_clock.name if sink_clock else None, "route": None})

    # Shortest routes by offset, from sample tiles
    search = Search(ctx, budget)
    table = route_table(ctx, search, sample_tiles(comb_bels))
    searched = time.time() - started
    exposed = 0
    slow = []
    for link in links:
        if not link["source_clock"] or link["source_clock"] != link["sink_clock"] \
                or link["source_tile"] == link["sink_tile"]:
            continue
        exposed += 1
        sx, sy, source_name = wire_place(link["source_wire"])
        x, y, sink_name = wire_place(link["sink_wire"])
        if sink_name.endswith("_SLICE"):
            link["route"] = table.get((source_name, x - sx, y - sy, sink_name))
        else:
            slow.append(link)
    by_source = defaultdict(list)
    for link in slow:
        by_source[link["source_wire"]].append(link)
    for source, group in sorted(by_source.items()):
        best = search.shortest(source, {link["sink_wire"] for link in group})
        for link in group:
            link["route"] = best.get(link["sink_wire"])
    searched = time.time() - started

    short = select(links, skew, band)
    added = {"DI": 0, "routed": 0, "no free LUT": 0}
    slots = free_index(free)
    buffers = Buffers(ctx)
    for link in short:
        bel, paired = buffers.insert(link["net"], [(link["sink"], link["sink_pin"])], slot_candidates(link, slots))
        if bel is None:
            added["no free LUT"] += 1
            link["buffer"] = None
            continue
        slots[free[bel]].remove(bel)
        added["DI" if paired else "routed"] += 1
        link["buffer"] = bel

    total = added["DI"] + added["routed"]
    print(f"hold_eco: skew {skew:.3f} ns, band {band:.3f} ns, route budget {budget:.0f} ps; "
          f"{len(links)} direct links outside synchronizers, {exposed} with the skew, route table in {searched:.0f} s, "
          f"{len(short)} short; {total} LUT buffers ({added['DI']} into DI, {added['routed']} routed), "
          f"{added['no free LUT']} without a free LUT within {REACH} tiles, {len(unmapped)} sink pins without a wire")
    if report:
        with open(report, "w") as handle:
            json.dump({"skew": skew, "band": band, "budget_ps": budget, "links": len(links),
                       "short": len(short), "buffers": total, "into_di": added["DI"],
                       "routed": added["routed"], "unbuffered": added["no free LUT"], "unmapped": unmapped,
                       "seconds": time.time() - started,
                       "short_links": [{key: link[key] for key in ("source", "sink", "sink_pin", "sink_type",
                                                                    "route", "buffer")} for link in short]},
                      handle, indent=1)


if "ctx" in globals():
    main(ctx)  # noqa: F821 (nextpnr global)
