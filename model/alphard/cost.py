import numpy as np

from . import WIDTH, REFERENCE

SIGMA = (1, -1)  # narrow, wide
RADIUS = 3


def hypothesis_table(offset, step, sigma, nh):
    h = np.arange(nh, dtype=np.int64)
    p = offset + sigma * step * h
    m = (p + 128) >> 8
    t = (p - 256 * m + 8) >> 4
    return m, t


def interpolate(cm, c0, cp, t):
    """Parabola through the SADs at m - 1, m, m + 1, evaluated at t / 16."""
    cm, c0, cp, t = (np.asarray(v, np.int64) for v in (cm, c0, cp, t))
    num = 512 * c0 + 16 * t * (cp - cm) + t * t * (cp + cm - 2 * c0)
    return np.clip((num + 256) >> 9, 0, 255)


def box7(a):
    """7x7 window sums of an array padded by 3 on every side."""
    c = np.zeros((a.shape[0] + 1, a.shape[1] + 1), np.int64)
    c[1:, 1:] = a.cumsum(0).cumsum(1)
    n = 2 * RADIUS + 1
    return c[n:, n:] - c[:-n, n:] - c[n:, :-n] + c[:-n, :-n]


def shift_range(regs, pair):
    m, _ = hypothesis_table(regs.offset(pair), regs.step(pair), SIGMA[pair], regs.num_hypotheses)
    return int(m.min()) - 1, int(m.max()) + 1


def sad_volume(ref_value, partner_value, partner_valid, shifts, cost_shift):
    """sad_k(x, d) and its availability for every integer shift in shifts, shape (D, H, W)."""
    height = ref_value.shape[0]
    pad = RADIUS
    ref = np.zeros((height + 2 * pad, WIDTH + 2 * pad), np.int64)
    ref[pad:-pad, pad:-pad] = ref_value
    margin = max(abs(d) for d in shifts) + pad
    part = np.zeros((height + 2 * pad, WIDTH + 2 * margin), np.int64)
    part_ok = np.zeros(part.shape, np.int64)
    part[pad:-pad, margin:-margin] = partner_value
    part_ok[pad:-pad, margin:-margin] = partner_valid

    sad = np.zeros((len(shifts), height, WIDTH), np.uint8)
    avail = np.zeros((len(shifts), height, WIDTH), bool)
    for n, d in enumerate(shifts):
        lo = margin + d - pad
        window = part[:, lo:lo + WIDTH + 2 * pad]
        window_ok = part_ok[:, lo:lo + WIDTH + 2 * pad]
        total = box7(np.abs(ref - window))
        sad[n] = np.minimum(255, total >> cost_shift)
        avail[n] = box7(window_ok) == 49
    return sad, avail


def pair_cost(ref_value, partner_value, partner_valid, pair_rows, regs, pair):
    """C_k(x, h) and its availability, shape (H, W, NH)."""
    nh = regs.num_hypotheses
    m, t = hypothesis_table(regs.offset(pair), regs.step(pair), SIGMA[pair], nh)
    first, last = int(m.min()) - 1, int(m.max()) + 1
    shifts = list(range(first, last + 1))
    sad, avail = sad_volume(ref_value, partner_value, partner_valid, shifts, regs.cost_shift)
    sad = sad.astype(np.int64)

    k = m - first
    cost = interpolate(sad[k - 1], sad[k], sad[k + 1], t[:, None, None])
    ok = avail[k - 1] & avail[k] & avail[k + 1] & pair_rows[None, :, None]
    return np.moveaxis(cost, 0, 2).astype(np.uint8), np.moveaxis(ok, 0, 2)


def reference_window(ref_value, ref_valid, ref_rows):
    height = ref_value.shape[0]
    pad = RADIUS
    ok = np.zeros((height + 2 * pad, WIDTH + 2 * pad), np.int64)
    ok[pad:-pad, pad:-pad] = ref_valid
    usable = (box7(ok) == 49) & ref_rows[:, None]
    return (usable.astype(np.uint16) << 8) | ref_value.astype(np.uint16)


def pair_costs(rect_values, rect_valid, depth_rows, regs):
    """(C_k, available) of the narrow and the wide pair."""
    depth_rows = np.asarray(depth_rows, np.int64)
    ref = np.asarray(rect_values[REFERENCE], np.int64)
    costs = []
    for pair in (0, 1):
        rows = ((depth_rows >> (pair + 1)) & 1) == 1
        costs.append(pair_cost(ref, np.asarray(rect_values[pair + 1], np.int64),
                               np.asarray(rect_valid[pair + 1]), rows, regs, pair))
    return costs


def cost_volume(rect_values, rect_valid, depth_rows, regs):
    depth_rows = np.asarray(depth_rows, np.int64)
    ref = np.asarray(rect_values[REFERENCE], np.int64)
    (cn, an), (cw, aw) = pair_costs(rect_values, rect_valid, depth_rows, regs)

    # cost combination
    cn = np.minimum(255, cn.astype(np.int64) + regs.narrow_bias)
    wide = aw & (~an | (cw < cn))
    avail = an | aw
    combined = np.where(wide, cw, cn)
    combined = np.where(avail, combined, 255).astype(np.uint8)
    refwin = reference_window(ref, np.asarray(rect_valid[REFERENCE]), (depth_rows & 1) == 1)
    return combined, wide & avail, avail, refwin
