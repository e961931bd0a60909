import numpy as np

from .cost import SIGMA, hypothesis_table


def subpixel(S):
    """Winner w and offset off per pixel, from S (H, W, NH)."""
    s = np.asarray(S, np.int64)
    nh = s.shape[2]
    w = s.argmin(axis=2)
    inner = (w > 0) & (w < nh - 1)
    wl = np.clip(w - 1, 0, nh - 1)
    wr = np.clip(w + 1, 0, nh - 1)
    sl = np.take_along_axis(s, wl[..., None], 2)[..., 0]
    sr = np.take_along_axis(s, wr[..., None], 2)[..., 0]
    s0 = np.take_along_axis(s, w[..., None], 2)[..., 0]
    num = sl - sr
    den = sl + sr - 2 * s0
    off = np.where(den == 0, 0, (16 * num + den) // np.where(den == 0, 1, 2 * den))
    off = np.where(inner, off, 0)
    return w, off, s0


def second_best(S, w, excl):
    s = np.asarray(S, np.int64)
    nh = s.shape[2]
    h = np.arange(nh)
    far = np.abs(h[None, None, :] - w[..., None]) > excl[..., None]
    return np.where(far, s, 2047).min(axis=2)


def injective(candidates, x_order, w, off, sw, pair, regs):
    """Claim-table pass over one row; returns the surviving subset of candidate columns.

    An entry holds a group of agreeing claims: the disparity of its first pixel, the lowest
    S of the group and every pixel in it. Claims on one column have strictly falling disparity
    in x, so a claim that agrees with the first pixel agrees with the whole group.
    """
    keep = set(candidates)
    tables = ({}, {})
    for x in x_order:
        if x not in keep:
            continue
        k = int(pair[x])
        delta = 16 * regs.offset(k) + SIGMA[k] * regs.step(k) * (16 * int(w[x]) + int(off[x]))
        col = x + ((delta + 2048) >> 12)
        dsp = delta >> 8
        score = int(sw[x])
        entry = tables[k].get(col)
        if entry is None:
            tables[k][col] = [dsp, score, [x]]
        elif abs(dsp - entry[0]) <= regs.inj_tol:
            entry[1] = min(entry[1], score)
            entry[2].append(x)
        elif score < entry[1]:
            keep.difference_update(entry[2])
            tables[k][col] = [dsp, score, [x]]
        else:
            keep.discard(x)
    return keep


def full_range(avail):
    """Check 3 per pixel: some usable pair is available at every hypothesis of the range."""
    return np.asarray(avail, bool).all(axis=2)


def select(S, pair, avail, refwin, depth_rows, regs, detail=False):
    s = np.asarray(S, np.int64)
    height, width, nh = s.shape
    depth_rows = np.asarray(depth_rows, np.int64)
    w, off, sw = subpixel(s)
    k = np.take_along_axis(np.asarray(pair), w[..., None], 2)[..., 0].astype(np.int64)
    ok_avail = np.take_along_axis(np.asarray(avail), w[..., None], 2)[..., 0]

    # checks 1 to 5
    check = {}
    check["window"] = ((np.asarray(refwin) >> 8) & 1) == 1
    check["avail"] = ok_avail
    check["full_range"] = full_range(avail)
    check["ends"] = (w > 0) & (w < nh - 1)
    excl = np.where(k == 1, regs.excl_wide, regs.excl_narrow)
    s2 = second_best(s, w, excl)
    check["unique"] = ~(64 * s2 <= regs.uniq_ratio * sw)
    passed = check["window"] & check["avail"] & check["full_range"] & check["ends"] & check["unique"]

    # injective check
    valid = np.zeros_like(passed)
    for y in range(height):
        xs = np.nonzero(passed[y])[0].tolist()
        keep = injective(xs, xs, w[y], off[y], sw[y], k[y], regs)
        valid[y, sorted(keep)] = True

    # depth word
    inverse = 16 * w + off
    ref_ok = (depth_rows & 1) == 1
    pairs = ((depth_rows >> 1) & 1) + ((depth_rows >> 2) & 1)
    degraded = ref_ok & (pairs == 1)
    word = np.where(valid, inverse | (1 << 11) | (k << 13), 0)
    word |= degraded[:, None].astype(np.int64) << 12
    word = word.astype(np.uint16)
    if detail:
        return word, dict(w=w, off=off, sw=sw, s2=s2, pair=k, passed=passed, valid=valid, **check)
    return word
