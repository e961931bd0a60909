import copy
from dataclasses import dataclass, field

import numpy as np

from . import MAX_HEIGHT, NUM_VIEWS, NUM_HYPOTHESES

# STAGED ADDRESSES
FRAME_TIMING = {
    0x0100: "frame_period",
    0x0104: "line_period",
    0x0108: "row0_delay",
    0x010C: "trigger_width",
    0x0110: "frame_height",
}

MATCHING = {
    0x0200: ("p1", 9, False),
    0x0204: ("p2", 9, False),
    0x0208: ("cost_shift", 3, False),
    0x020C: ("uniq_ratio", 8, False),
    0x0210: ("inj_tol", 8, False),
    0x0214: ("excl_narrow", 8, False),
    0x0218: ("excl_wide", 8, False),
    0x021C: ("narrow_bias", 8, False),
    0x0220: ("offset_narrow", 16, True),
    0x0224: ("step_narrow", 9, False),
    0x0228: ("offset_wide", 16, True),
    0x022C: ("step_wide", 9, False),
}

VIEW_BASE = 0x0400
VIEW_STRIDE = 0x80
LENS = {
    0x24: ("k1", 18, True),
    0x28: ("k2", 18, True),
    0x2C: ("k3", 18, True),
    0x30: ("tangential1", 18, True),
    0x34: ("tangential2", 18, True),
    0x38: ("fx", 16, False),
    0x3C: ("fy", 16, False),
    0x40: ("cx", 14, False),
    0x44: ("cy", 14, False),
}

REACH_BASE = 0x1000
REACH_STRIDE = 0x800

# VERSION WORD
FORMAT_VERSION = 1


def version_word(nh):
    return (FORMAT_VERSION << 8) | (nh & 0xFF)


# Identity-like rectification for f = 457 px and the principal point at the image center
IDENTITY_M = [round(2**26 / 457), 0, round(-319.5 / 457 * 2**26),
              0, round(2**26 / 457), round(-239.5 / 457 * 2**26),
              0, 0, 2**26]


def _field(value, bits, signed):
    value &= (1 << bits) - 1
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class ViewCalibration:
    m: list = field(default_factory=lambda: list(IDENTITY_M))
    k1: int = 0
    k2: int = 0
    k3: int = 0
    tangential1: int = 0
    tangential2: int = 0
    fx: int = 457 * 64
    fy: int = 457 * 64
    cx: int = 5112
    cy: int = 3832


@dataclass
class Registers:
    # frame timing
    frame_period: int = 1_250_000
    line_period: int = 2381
    row0_delay: int = 4500
    trigger_width: int = 75
    frame_height: int = 480

    # matching
    p1: int = 10
    p2: int = 60
    cost_shift: int = 2
    uniq_ratio: int = 68
    inj_tol: int = 24
    excl_narrow: int = 4
    excl_wide: int = 1
    narrow_bias: int = 12
    offset_narrow: int = 351
    step_narrow: int = 64
    offset_wide: int = -1404
    step_wide: int = 256

    views: list = field(default_factory=lambda: [ViewCalibration() for _ in range(NUM_VIEWS)])
    reach_a: np.ndarray = field(default_factory=lambda: np.full((NUM_VIEWS, MAX_HEIGHT), 2, np.int64))
    reach_b: np.ndarray = field(default_factory=lambda: np.full((NUM_VIEWS, MAX_HEIGHT), 2, np.int64))

    num_hypotheses: int = NUM_HYPOTHESES

    @property
    def height(self):
        return self.frame_height

    def offset(self, pair):
        return self.offset_narrow if pair == 0 else self.offset_wide

    def step(self, pair):
        return self.step_narrow if pair == 0 else self.step_wide

    def excl(self, pair):
        return self.excl_narrow if pair == 0 else self.excl_wide

    @property
    def version(self):
        return version_word(self.num_hypotheses)

    def copy(self):
        return copy.deepcopy(self)

    # REGISTER IMAGE
    def staged_writes(self):
        writes = []
        for address, name in FRAME_TIMING.items():
            writes.append((address, getattr(self, name) & 0xFFFFFFFF))
        for address, (name, bits, _) in MATCHING.items():
            writes.append((address, getattr(self, name) & ((1 << bits) - 1)))
        for v, view in enumerate(self.views):
            base = VIEW_BASE + VIEW_STRIDE * v
            for i, value in enumerate(view.m):
                writes.append((base + 4 * i, value & 0xFFFFFFFF))
            for offset, (name, bits, _) in LENS.items():
                writes.append((base + offset, getattr(view, name) & ((1 << bits) - 1)))
        for v in range(NUM_VIEWS):
            for j in range(MAX_HEIGHT):
                word = (int(self.reach_b[v, j]) & 63) | ((int(self.reach_a[v, j]) & 63) << 8)
                writes.append((REACH_BASE + REACH_STRIDE * v + 4 * j, word))
        return sorted(writes)

    def write(self, address, value):
        """Apply one staged register write; returns False for an unmapped address."""
        value &= 0xFFFFFFFF
        if address in FRAME_TIMING:
            setattr(self, FRAME_TIMING[address], value)
            return True
        if address in MATCHING:
            name, bits, signed = MATCHING[address]
            setattr(self, name, _field(value, bits, signed))
            return True
        if VIEW_BASE <= address < VIEW_BASE + VIEW_STRIDE * NUM_VIEWS:
            v, offset = divmod(address - VIEW_BASE, VIEW_STRIDE)
            if offset <= 0x20 and offset % 4 == 0:
                self.views[v].m[offset // 4] = _field(value, 32, True)
                return True
            if offset in LENS:
                name, bits, signed = LENS[offset]
                setattr(self.views[v], name, _field(value, bits, signed))
                return True
            return False
        if REACH_BASE <= address < REACH_BASE + REACH_STRIDE * NUM_VIEWS:
            v, offset = divmod(address - REACH_BASE, REACH_STRIDE)
            j = offset // 4
            if offset % 4 or j >= MAX_HEIGHT:
                return False
            self.reach_b[v, j] = value & 63
            self.reach_a[v, j] = (value >> 8) & 63
            return True
        return False

    @classmethod
    def from_writes(cls, writes, base=None):
        regs = (base or cls()).copy()
        for address, value in writes:
            if not regs.write(address, value):
                raise ValueError(f"unmapped staged address 0x{address:04X}")
        return regs

    # JSON FORM
    def to_dict(self):
        out = {name: getattr(self, name) for name in FRAME_TIMING.values()}
        out.update({name: getattr(self, name) for name, _, _ in MATCHING.values()})
        out["views"] = [dict(view.__dict__, m=list(view.m)) for view in self.views]
        out["reach_a"] = self.reach_a.tolist()
        out["reach_b"] = self.reach_b.tolist()
        out["num_hypotheses"] = self.num_hypotheses
        return out

    @classmethod
    def from_dict(cls, data):
        regs = cls()
        for key, value in data.items():
            if key == "views":
                regs.views = [ViewCalibration(**{k: (list(x) if k == "m" else x) for k, x in view.items()})
                              for view in value]
            elif key in ("reach_a", "reach_b"):
                setattr(regs, key, np.array(value, np.int64).reshape(NUM_VIEWS, MAX_HEIGHT))
            elif hasattr(regs, key):
                setattr(regs, key, value)
            else:
                raise KeyError(f"unknown register field {key}")
        return regs

    def override(self, changes):
        regs = self.copy()
        for key, value in changes.items():
            if not hasattr(regs, key) or key in ("views", "reach_a", "reach_b"):
                raise KeyError(f"register override {key} not supported")
            setattr(regs, key, value)
        return regs
