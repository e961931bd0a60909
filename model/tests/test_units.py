import numpy as np
import pytest

from alphard import WIDTH
from alphard.cost import hypothesis_table, interpolate, sad_volume, cost_volume, pair_costs
from alphard.rectify import coordinates, rectify_view, seed
from alphard.regs import Registers, ViewCalibration
from alphard.sgm import paths, aggregate
from alphard.winner import subpixel, second_best, injective, select


def small_regs(height=8, **changes):
    regs = Registers(frame_height=height, num_hypotheses=changes.pop("num_hypotheses", 64))
    for key, value in changes.items():
        setattr(regs, key, value)
    return regs


# RECTIFIER
def test_reciprocal_seed_and_refinement():
    assert seed(64) == 130055
    assert seed(191) == (1 << 32) // (191 * 512 + 256)
    c = coordinates(ViewCalibration(), np.array([0]), np.array([0]))
    assert int(c["zq"][0]) == 65536 and int(c["i"][0]) == 128
    assert int(c["r0"][0]) == 65280
    assert int(c["e"][0]) == 65536
    assert int(c["r1"][0]) == 65535


def test_reciprocal_range():
    view = ViewCalibration(m=[0, 0, 0, 0, 0, 0, 0, 0, (1 << 25) + 1023])
    assert not coordinates(view, np.array([0]), np.array([0]))["ok"][0]
    view.m[8] = (1 << 25) + 1024
    assert coordinates(view, np.array([0]), np.array([0]))["ok"][0]


def test_identity_rectifier_reproduces_raw():
    regs = small_regs(8)
    rng = np.random.default_rng(0)
    raw = rng.integers(0, 256, (8, WIDTH), dtype=np.uint8)
    value, valid, error = rectify_view(raw, 8, regs, 0)
    c = coordinates(regs.views[0], np.arange(WIDTH)[None, :], np.arange(8)[:, None])
    assert (np.abs(c["u"] - 16 * np.arange(WIDTH)) <= 1).all()
    assert (np.abs(c["w"] - 16 * np.arange(8)[:, None]) <= 1).all()
    assert not error.any()
    for y, x in ((3, 100), (5, 333), (6, 638)):
        u0, fu, v0, fv = (int(c[key][y, x]) for key in ("u0", "fu", "v0", "fv"))
        p = raw.astype(int)
        expected = ((16 - fu) * (16 - fv) * p[v0, u0] + fu * (16 - fv) * p[v0, u0 + 1]
                    + (16 - fu) * fv * p[v0 + 1, u0] + fu * fv * p[v0 + 1, u0 + 1] + 128) >> 8
        assert valid[y, x] and value[y, x] == expected


def test_bilinear_rounding():
    regs = small_regs(8)
    regs.views[0].cx += 8
    raw = np.zeros((8, WIDTH), np.uint8)
    raw[:, 1::2] = 255
    value, valid, _ = rectify_view(raw, 8, regs, 0)
    c = coordinates(regs.views[0], np.array([100]), np.array([4]))
    fu, fv = int(c["fu"][0]), int(c["fv"][0])
    u0 = int(c["u0"][0])
    left, right = raw[4, u0], raw[4, u0 + 1]
    expected = ((16 - fu) * 16 * left + fu * 16 * right + 128) >> 8 if fv == 0 else None
    if expected is not None:
        assert value[4, 100] == expected


def test_reach_error_and_usability():
    regs = small_regs(16)
    regs.reach_a[:] = 0
    regs.reach_b[:] = 0
    regs.views[0].cy += 16 * 2
    raw = np.full((16, WIDTH), 100, np.uint8)
    value, valid, error = rectify_view(raw, 16, regs, 0)
    assert error[:12].all()
    assert not valid[:12].any()
    regs.reach_b[:] = 3
    value, valid, error = rectify_view(raw, 10, regs, 0)
    assert not error[:12].any()
    usable = np.minimum(15, np.arange(16) + 4) < 10
    assert (valid.any(axis=1) == usable & (np.arange(16) < 14)).all()
    assert (value[~valid] == 0).all()


# PAIR COST
def test_hypothesis_table():
    m, t = hypothesis_table(351, 64, 1, 64)
    assert (m[0], t[0]) == (1, 6)
    m, t = hypothesis_table(-1404, 256, -1, 64)
    assert (m[0], t[0]) == (-5, -8)
    assert (m[63], t[63]) == (-68, -8)
    assert ((t >= -8) & (t <= 8)).all()


def test_parabola_at_half_step():
    assert int(interpolate(40, 20, 30, 8)) == 21
    assert int(interpolate(40, 20, 30, 0)) == 20
    assert int(interpolate(40, 20, 30, -8)) == 26
    assert int(interpolate(0, 255, 255, -16)) == 0
    assert int(interpolate(255, 0, 255, 16)) == 255


def test_sad_window_and_availability():
    height = 9
    ref = np.zeros((height, WIDTH), np.int64)
    ref[4, 100] = 70
    partner = np.zeros((height, WIDTH), np.int64)
    valid = np.ones((height, WIDTH), bool)
    sad, ok = sad_volume(ref, partner, valid, [0, 1], 2)
    assert sad[0, 4, 100] == 70 >> 2
    assert sad[0, 1, 97] == 70 >> 2 and sad[0, 0, 100] == 0
    assert ok[0, 3, 3] and not ok[0, 2, 3] and not ok[0, 3, 2]
    assert not ok[1, 4, WIDTH - 4] and ok[1, 4, WIDTH - 5]
    valid[4, 101] = False
    sad, ok = sad_volume(ref, partner, valid, [0, 1], 2)
    assert not ok[0, 4, 101] and not ok[1, 4, 100] and ok[1, 4, 92]


def test_cost_combination():
    regs = small_regs(10, num_hypotheses=4, offset_narrow=0, step_narrow=256, offset_wide=0, step_wide=256,
                      narrow_bias=0)
    rng = np.random.default_rng(1)
    ref = rng.integers(0, 256, (10, WIDTH)).astype(np.uint8)
    narrow = np.roll(ref, 2, axis=1)
    wide = np.roll(ref, -1, axis=1)
    valid = np.ones((10, WIDTH), bool)
    rows = np.array([0, 0, 0, 7, 7, 3, 5, 0, 0, 0])
    cost, pair, avail, refwin = cost_volume([ref, narrow, wide], [valid] * 3, rows, regs)
    assert cost[4, 100, 2] == 0 and not pair[4, 100, 2]
    assert cost[4, 100, 1] == 0 and pair[4, 100, 1]
    assert cost[5, 100, 1] > 0 and not pair[5, 100, 1]
    assert cost[6, 100, 2] > 0 and pair[6, 100, 2]
    assert not avail[0].any() and (cost[0] == 255).all()
    assert (refwin[4, 3:-3] >> 8 == 1).all() and refwin[4, 2] >> 8 == 0 and refwin[0, 100] >> 8 == 0
    assert (refwin[4] & 255 == ref[4]).all()

    # narrow bias, saturating, and a near tie left to the wide pair
    regs.narrow_bias = 12
    biased, pair, avail, _ = cost_volume([ref, narrow, wide], [valid] * 3, rows, regs)
    assert biased[4, 100, 2] == 12 and not pair[4, 100, 2]
    assert biased[5, 100, 1] == min(255, int(cost[5, 100, 1]) + 12) and not pair[5, 100, 1]
    (cn, an), (cw, aw) = pair_costs([ref, narrow, wide], [valid] * 3, rows, regs)
    both = an & aw
    lifted = np.minimum(255, cn.astype(np.int64) + 12)
    assert (pair[both] == (cw[both] < lifted[both])).all()
    assert (biased[both] == np.minimum(cw, lifted)[both]).all()

    # both pairs match at h = 2, the wide one 5 units worse
    wide = np.roll(ref, -2, axis=1).astype(np.int64)
    wide[4, 98] += 20 if wide[4, 98] < 236 else -20
    for bias, wide_wins in ((0, False), (4, False), (5, False), (6, True), (12, True)):
        regs.narrow_bias = bias
        tie, pair, _, _ = cost_volume([ref, narrow, wide], [valid] * 3, rows, regs)
        assert pair[4, 100, 2] == wide_wins and tie[4, 100, 2] == min(bias, 5)


# AGGREGATION
def test_sgm_border_restart_and_recursion():
    cost = np.array([[[5, 9, 1], [0, 7, 7]],
                     [[3, 3, 3], [2, 8, 0]]], np.uint8)
    p1, p2 = 2, 5
    L = paths(cost, p1, p2)
    assert (L[:, 0, 0] == cost[0, 0]).all()
    assert (L[0, :, 0] == cost[:, 0]).all()
    # left to right at (1, 0): Ln(q) = [4, 8, 0]
    assert L[0, 0, 1].tolist() == [0 + 4, 7 + 2, 7 + 0]
    # down at (0, 1): Ln(q) = [4, 8, 0]
    assert L[2, 1, 0].tolist() == [3 + 4, 3 + 2, 3 + 0]
    # down-right restarts at x = 0, down-left at x = W - 1
    assert (L[1, 1, 0] == cost[1, 0]).all() and (L[3, 1, 1] == cost[1, 1]).all()
    # down-left at (0, 1) from (1, 0): Ln(q) = [0, 7, 7]
    assert L[3, 1, 0].tolist() == [3 + 0, 3 + 2, 3 + 5]
    assert (aggregate(cost, p1, p2) == L.sum(axis=0)).all()


def test_sgm_bounds():
    rng = np.random.default_rng(2)
    cost = rng.integers(0, 256, (6, 40, 64)).astype(np.uint8)
    L = paths(cost, 255, 256)
    assert L.max() <= 511 and aggregate(cost, 255, 256).max() <= 2044


# WINNER
def test_subpixel_offset():
    S = np.array([[[30, 10, 20, 40], [30, 10, 30, 40], [5, 10, 20, 30], [50, 10, 10, 50]]], np.int64)
    w, off, sw = subpixel(S)
    assert w.tolist() == [[1, 1, 0, 1]]
    # num = 10, den = 30: floor((160 + 30) / 60) = 3
    assert off.tolist() == [[3, 0, 0, 8]]


def test_uniqueness_exclusion():
    S = np.full((1, 1, 16), 500, np.int64)
    S[0, 0, 8] = 100
    S[0, 0, 12] = 104
    assert second_best(S, np.array([[8]]), np.array([[4]]))[0, 0] == 500
    assert second_best(S, np.array([[8]]), np.array([[3]]))[0, 0] == 104
    assert second_best(S[:, :, :9], np.array([[8]]), np.array([[8]]))[0, 0] == 2047


def run_injective(claims, regs):
    """claims: list of (x, w, off, S, pair)."""
    width = max(c[0] for c in claims) + 1
    w = np.zeros(width, np.int64)
    off = np.zeros(width, np.int64)
    s = np.zeros(width, np.int64)
    k = np.zeros(width, np.int64)
    for x, wx, ox, sx, kx in claims:
        w[x], off[x], s[x], k[x] = wx, ox, sx, kx
    xs = [c[0] for c in claims]
    return sorted(injective(xs, xs, w, off, s, k, regs))


def test_injective_rules():
    regs = small_regs(8, offset_wide=0, step_wide=256, inj_tol=24)
    # wide pair, sigma -1: claim column x - (w + off/16) rounded
    # x = 10 at w = 5 and x = 11 at w = 6 claim column 5 with the same disparity class: agree
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 0, 90, 1)], regs) == [10, 11]
    # beyond the tolerance, the lower S wins and the earlier loses
    regs.inj_tol = 8
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 0, 90, 1)], regs) == [11]
    # a tie keeps the earlier pixel
    assert run_injective([(10, 5, 0, 90, 1), (11, 6, 0, 90, 1)], regs) == [10]
    # an invalidated pixel keeps no claim: the entry stays with the winner
    assert run_injective([(10, 5, 0, 80, 1), (11, 6, 0, 90, 1), (12, 7, 0, 85, 1)], regs) == [10]
    # tolerance is inclusive: 8/16 pixel apart still agrees
    assert run_injective([(10, 5, 0, 80, 1), (11, 5, 8, 90, 1)], regs) == [10, 11]
    # narrow and wide claims never meet
    assert run_injective([(10, 5, 0, 80, 1), (11, 6, 0, 90, 0)], regs) == [10, 11]


def test_injective_chain_of_agreeing_claims():
    regs = small_regs(8, offset_wide=0, step_wide=256, inj_tol=24)
    # all claim column 5 of the wide partner: x = 10 at dsp -80, x = 11 at -100 (agrees, lower S),
    # x = 13 at -125, which conflicts with both and has the lowest S, so the whole group falls
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 4, 90, 1), (13, 8, -3, 80, 1)], regs) == [13]
    # the same claim with a higher S than the group's best falls alone
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 4, 90, 1), (13, 8, -3, 95, 1)], regs) == [10, 11]
    # x = 12 at -110 agrees with x = 11 but not with x = 10, so it does not join the group
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 4, 90, 1), (12, 7, -2, 95, 1)], regs) == [10, 11]
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 4, 90, 1), (12, 7, -2, 85, 1)], regs) == [12]
    # with a wider tolerance x = 12 agrees with the first of the group, and so with all of it
    regs.inj_tol = 40
    assert run_injective([(10, 5, 0, 100, 1), (11, 6, 4, 90, 1), (12, 7, -2, 95, 1)], regs) == [10, 11, 12]


def test_injective_subpixel_claim_rounding():
    regs = small_regs(8, offset_wide=0, step_wide=256, inj_tol=0)
    # x = 20, w = 10, off = 8: delta = -(16 * 10 + 8) * 256 = -43008, col = 20 + ((-43008 + 2048) >> 12) = 10
    # x = 21, w = 11, off = -8 gives the same delta, so the same column and disparity
    assert run_injective([(20, 10, 8, 50, 1), (21, 11, -8, 60, 1)], regs) == [20, 21]


def test_select_depth_word():
    regs = small_regs(8, num_hypotheses=8, uniq_ratio=64, excl_narrow=1, excl_wide=1)
    S = np.full((8, WIDTH, 8), 400, np.uint16)
    S[:, :, 3] = 100
    S[:, :, 2] = 200
    pair = np.zeros((8, WIDTH, 8), bool)
    pair[:, ::2, :] = True
    avail = np.ones((8, WIDTH, 8), bool)
    refwin = np.full((8, WIDTH), 0x100 | 42, np.uint16)
    refwin[:, :3] = 42
    rows = np.array([1, 1, 3, 7, 5, 1, 0, 0])
    regs.offset_narrow, regs.step_narrow, regs.offset_wide, regs.step_wide = 0, 16, 0, 16
    depth = select(S, pair, avail, refwin, rows, regs)
    # num = -200, den = 400: floor((-3200 + 400) / 800) = -4, inverse depth 44
    assert depth[3, 10] == (44 | 1 << 11 | 1 << 13)
    assert depth[3, 11] == (44 | 1 << 11)
    assert depth[2, 11] == (44 | 1 << 11 | 1 << 12)
    assert depth[4, 11] == (44 | 1 << 11 | 1 << 12)
    assert depth[3, 1] == 0 and depth[2, 1] == 1 << 12


def scalar_rectifier(view, x, y, raw, height, a, b):
    """The rectifier arithmetic written out on Python integers, one pixel."""
    m = view.m
    X = m[0] * x + m[1] * y + m[2]
    Y = m[3] * x + m[4] * y + m[5]
    Z = m[6] * x + m[7] * y + m[8]
    zq = Z >> 10
    if not (1 << 15) < zq < 3 * (1 << 15):
        return None
    r0 = (1 << 32) // ((zq >> 9) * 512 + 256)
    e = ((1 << 32) - zq * r0) >> 8
    r1 = min(max(r0 + ((r0 * e) >> 24), 0), (1 << 17) - 1)
    xs, ys = X >> 10, Y >> 10
    if abs(xs) >= 1 << 17 or abs(ys) >= 1 << 17:
        return None
    xn, yn = (xs * r1) >> 16, (ys * r1) >> 16
    if abs(xn) >= 1 << 16 or abs(yn) >= 1 << 16:
        return None
    x2, y2, xy = (xn * xn) >> 16, (yn * yn) >> 16, (xn * yn) >> 16
    r2 = x2 + y2
    if r2 >= 1 << 16:
        return None
    r4 = (r2 * r2) >> 16
    r6 = (r4 * r2) >> 16
    radial = (1 << 16) + ((view.k1 * r2 + view.k2 * r4 + view.k3 * r6) >> 16)
    p1, p2 = view.tangential1, view.tangential2
    xd = ((xn * radial) >> 16) + ((2 * p1 * xy + p2 * (r2 + 2 * x2)) >> 16)
    yd = ((yn * radial) >> 16) + ((p1 * (r2 + 2 * y2) + 2 * p2 * xy) >> 16)
    u = ((view.fx * xd) >> 18) + view.cx
    w = ((view.fy * yd) >> 18) + view.cy
    u0, fu, v0, fv = u >> 4, u & 15, w >> 4, w & 15
    if not (0 <= u0 <= 638 and 0 <= v0 <= height - 2 and y - a <= v0 and v0 + 1 <= y + b + 1):
        return None
    p = lambda r, c: int(raw[r][c])
    return ((16 - fu) * (16 - fv) * p(v0, u0) + fu * (16 - fv) * p(v0, u0 + 1)
            + (16 - fu) * fv * p(v0 + 1, u0) + fu * fv * p(v0 + 1, u0 + 1) + 128) >> 8


def test_rectifier_matches_scalar_arithmetic():
    import os
    from conftest import CASES
    from alphard.calib import calibrate, load_rig
    regs = calibrate(load_rig(os.path.join(CASES, "rig_production.json")))
    rng = np.random.default_rng(5)
    raw = rng.integers(0, 256, (480, WIDTH), dtype=np.uint8)
    for v in range(3):
        value, valid, error = rectify_view(raw, 480, regs, v)
        assert not error.any()
        for y, x in zip(rng.integers(0, 480, 300), rng.integers(0, WIDTH, 300)):
            expected = scalar_rectifier(regs.views[v], int(x), int(y), raw, 480,
                                        int(regs.reach_a[v, y]), int(regs.reach_b[v, y]))
            assert valid[y, x] == (expected is not None)
            assert value[y, x] == (expected or 0)


def test_cost_matches_scalar_arithmetic():
    regs = small_regs(12)
    rng = np.random.default_rng(6)
    values = [rng.integers(0, 256, (12, WIDTH)).astype(np.uint8) for _ in range(3)]
    valid = [rng.random((12, WIDTH)) > 0.01 for _ in range(3)]
    values = [np.where(ok, v, 0).astype(np.uint8) for v, ok in zip(values, valid)]
    rows = np.array([0, 0, 0, 7, 7, 7, 7, 3, 5, 0, 0, 0])
    cost, pair, avail, _ = cost_volume(values, valid, rows, regs)

    def sad(k, x, y, d):
        total, ok = 0, True
        for i in range(-3, 4):
            for j in range(-3, 4):
                r = int(values[0][y + i, x + j]) if 0 <= x + j < WIDTH else 0
                c = x + d + j
                if not 0 <= c < WIDTH or not valid[k][y + i, c]:
                    ok = False
                    continue
                total += abs(r - int(values[k][y + i, c]))
        return min(255, total >> regs.cost_shift), ok

    for y, x, h in zip(rng.integers(3, 9, 60), rng.integers(0, WIDTH, 60), rng.integers(0, 64, 60)):
        found = []
        for k, sigma in ((1, 1), (2, -1)):
            p = regs.offset(k - 1) + sigma * regs.step(k - 1) * int(h)
            m = (p + 128) >> 8
            t = (p - 256 * m + 8) >> 4
            (cm, okm), (c0, ok0), (cp, okp) = (sad(k, int(x), int(y), m + d) for d in (-1, 0, 1))
            num = 512 * c0 + 16 * t * (cp - cm) + t * t * (cp + cm - 2 * c0)
            usable = (rows[y] >> k) & 1
            found.append((min(max((num + 256) >> 9, 0), 255), okm and ok0 and okp and usable))
        (cn, an), (cw, aw) = found
        expected = min([c for c, ok in found if ok], default=255)
        assert cost[y, x, h] == expected and avail[y, x, h] == (an or aw)
        assert pair[y, x, h] == (aw and (not an or cw < cn))
