import numpy as np

from . import WIDTH, NUM_VIEWS
from .calib import schedule, nominal_row
from .cost import cost_volume
from .rectify import rectify_view, row_usable
from .sgm import aggregate
from .winner import select

SENSOR_LINE_CLOCKS = 800 * 75.0 / 25.2  # 2,380.95 core clocks
MAGIC = 0xA1F5_0000


def raw_pixel(data10):
    return (np.asarray(data10, np.int64) >> 2).astype(np.uint8)


# VIEW STATE
def usable_rows(regs, view, event=None):
    """U_v from the sensor events of one frame.

    Event keys: start_offset (rows, negative when early), line_clocks, drop_row (PCLK stops
    inside that row), torn_row (that line is short), never_starts.
    """
    event = event or {}
    height = regs.frame_height
    if event.get("never_starts"):
        return 0
    stop = min([height] + [int(event[key]) for key in ("drop_row", "torn_row") if key in event])
    if stop == 0:
        return 0
    first = regs.row0_delay + event.get("start_offset", 0.0) * regs.line_period
    line = event.get("line_clocks", SENSOR_LINE_CLOCKS)
    done = [int(np.floor(first + r * line)) for r in range(stop)]
    if not -1 <= nominal_row(regs, done[0]) <= 3:
        return 0

    # rows, nominal steps and slot starts after row 0, in time order
    events = [(t, 0, r + 1) for r, t in enumerate(done)]
    n = nominal_row(regs, done[0]) + 1
    while regs.row0_delay + (n - 1) * regs.line_period <= done[-1] + 8 * regs.line_period:
        events.append((regs.row0_delay + (n - 1) * regs.line_period, 1, n))
        n += 1
    starts = schedule(regs)
    events += [(starts[s], 2, s) for s in range(height) if starts[s] >= done[0]]
    events.sort()

    completed, nominal = 0, nominal_row(regs, done[0])
    for t, kind, value in events:
        if kind == 0:
            completed = value
            if completed == height:
                return height
        elif kind == 1:
            nominal = value
        elif completed < min(height - 1, value + int(regs.reach_b[view, value]) + 1) + 1:
            return completed
        if completed > nominal + 3 or completed < nominal - 3:
            return completed
    return completed


# USABILITY
def rect_rows(regs, usable):
    return np.stack([row_usable(regs, v, usable[v]) for v in range(NUM_VIEWS)])


def depth_rows(regs, usable):
    height = regs.frame_height
    rows = rect_rows(regs, usable)
    padded = np.zeros((NUM_VIEWS, height + 6), bool)
    padded[:, 3:-3] = rows
    window = np.stack([padded[:, i:i + height] for i in range(7)]).all(axis=0)
    ref = window[0]
    narrow = ref & window[1]
    wide = ref & window[2]
    return (ref.astype(np.uint8) | (narrow.astype(np.uint8) << 1) | (wide.astype(np.uint8) << 2))


# PIXEL PIPELINE
def run_frame(raw, usable, regs):
    """All intermediate results of one frame from three raw 8-bit frames and U_v."""
    out = dict(raw=raw, usable=list(usable))
    rect = [rectify_view(raw[v], usable[v], regs, v) for v in range(NUM_VIEWS)]
    out["rect_value"] = [r[0] for r in rect]
    out["rect_valid"] = [r[1] for r in rect]
    out["reach_error"] = np.stack([r[2] for r in rect])
    out["rect_rows"] = rect_rows(regs, usable)
    out["depth_rows"] = depth_rows(regs, usable)
    cost, pair, avail, refwin = cost_volume(out["rect_value"], out["rect_valid"], out["depth_rows"], regs)
    out.update(cost=cost, pair=pair, avail=avail, refwin=refwin)
    out["sum"] = aggregate(cost, regs.p1, regs.p2)
    out["depth"], out["detail"] = select(out["sum"], pair, avail, refwin, out["depth_rows"], regs, detail=True)
    return out


# RECORDS
def xor(words):
    value = 0
    for word in words:
        value ^= word
    return value


def row_words(depth, reference):
    d = depth.astype(np.uint32)
    r = reference.astype(np.uint32)
    depth_words = d[0::2] | (d[1::2] << 16)
    ref_words = r[0::4] | (r[1::4] << 8) | (r[2::4] << 16) | (r[3::4] << 24)
    return [int(w) for w in depth_words] + [int(w) for w in ref_words]


def records(result, regs, frame_number=1, sequence=1, dropped=()):
    """Row records and trailer of one frame as a list of 32-bit words."""
    height = regs.frame_height
    depth = result["depth"]
    reference = result["rect_value"][0]
    rows = result["depth_rows"]
    words = []
    torn = False
    dropped_count = 0
    invalid_total = 0
    degraded_total = 0
    for y in range(height):
        invalid = int(np.count_nonzero(((depth[y] >> 11) & 1) == 0))
        invalid_total += invalid
        degraded_total += int(np.count_nonzero((depth[y] >> 12) & 1))
        if y in dropped:
            dropped_count += 1
            torn = True
            continue
        flags = int(rows[y]) & 7
        ref_ok, pairs = flags & 1, ((flags >> 1) & 1) + ((flags >> 2) & 1)
        degraded = int(ref_ok and pairs == 1)
        header = [MAGIC | 1, frame_number & 0xFFFFFFFF, y | (height << 16),
                  (sequence & 0xFFFF) | (flags << 16) | (degraded << 19) | (int(torn) << 20),
                  invalid | (dropped_count << 16), 0, 0]
        words += header + [xor(header)] + row_words(depth[y], reference[y])
    trailer = [MAGIC | 2, frame_number & 0xFFFFFFFF, (height - dropped_count) | (height << 16),
               (sequence & 0xFFFF) | (int(torn) << 20), dropped_count, invalid_total, degraded_total]
    words += trailer + [xor(trailer)]
    counts = dict(invalid=invalid_total, degraded=degraded_total, dropped=dropped_count, torn=torn)
    return words, counts


# REGISTER SETS AND FRAME SEQUENCE
COMMIT = 0x0010


class Session:
    """Staged and active register sets across triggers."""

    def __init__(self, staged=None, num_hypotheses=None):
        from .regs import Registers
        # The hypothesis count is a build parameter, not a register, so the
        # reset set takes it from the staged set or the caller.
        if num_hypotheses is None:
            num_hypotheses = staged.num_hypotheses if staged is not None else Registers().num_hypotheses
        self.staged = (staged or Registers(num_hypotheses=num_hypotheses)).copy()
        self.active = Registers(num_hypotheses=num_hypotheses)
        self.sequence = 0
        self.pending = False
        self.frame_number = 0

    def write(self, address, value):
        if address == COMMIT:
            if value & 1:
                self.pending = True
            return
        if not self.staged.write(address, value):
            raise ValueError(f"unmapped staged address 0x{address:04X}")

    def trigger(self, raw, events, dropped=()):
        if self.pending:
            self.active = self.staged.copy()
            self.sequence += 1
            self.pending = False
        self.frame_number += 1
        regs = self.active
        usable = [usable_rows(regs, v, events[v]) for v in range(NUM_VIEWS)]
        result = run_frame(raw, usable, regs)
        words, counts = records(result, regs, self.frame_number, self.sequence, set(dropped))
        result.update(regs=regs.copy(), records=words, counts=counts, frame_number=self.frame_number,
                      sequence=self.sequence)
        return result
