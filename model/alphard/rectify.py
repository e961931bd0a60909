import numpy as np

from . import WIDTH


def seed(i):
    return (1 << 32) // (i * 512 + 256)


def coordinates(view, x, y):
    """Fixed-point raw coordinate of rectified pixels (x, y); every intermediate as int64 arrays."""
    x = np.asarray(x, np.int64)
    y = np.asarray(y, np.int64)
    m = [int(value) for value in view.m]
    out = {}

    # ray and rotation
    X = m[0] * x + m[1] * y + m[2]
    Y = m[3] * x + m[4] * y + m[5]
    Z = m[6] * x + m[7] * y + m[8]
    out.update(X=X, Y=Y, Z=Z)

    # reciprocal
    zq = Z >> 10
    ok = (zq > (1 << 15)) & (zq < 3 * (1 << 15))
    zc = np.clip(zq, (1 << 15) + 1, 3 * (1 << 15) - 1)
    i = zc >> 9
    r0 = (1 << 32) // (i * 512 + 256)
    e = ((1 << 32) - zc * r0) >> 8
    r1 = np.clip(r0 + ((r0 * e) >> 24), 0, (1 << 17) - 1)
    out.update(zq=zq, i=i, r0=r0, e=e, r1=r1)

    # normalized coordinates
    xs = X >> 10
    ys = Y >> 10
    ok &= (np.abs(xs) < (1 << 17)) & (np.abs(ys) < (1 << 17))
    xs = np.clip(xs, -(1 << 17), 1 << 17)
    ys = np.clip(ys, -(1 << 17), 1 << 17)
    xn = (xs * r1) >> 16
    yn = (ys * r1) >> 16
    ok &= (np.abs(xn) < (1 << 16)) & (np.abs(yn) < (1 << 16))
    xn = np.clip(xn, -(1 << 16), 1 << 16)
    yn = np.clip(yn, -(1 << 16), 1 << 16)
    out.update(xs=xs, ys=ys, xn=xn, yn=yn)

    # lens model
    x2 = (xn * xn) >> 16
    y2 = (yn * yn) >> 16
    xy = (xn * yn) >> 16
    r2 = x2 + y2
    ok &= r2 < (1 << 16)
    r2 = np.minimum(r2, 1 << 16)
    r4 = (r2 * r2) >> 16
    r6 = (r4 * r2) >> 16
    radial = (1 << 16) + ((view.k1 * r2 + view.k2 * r4 + view.k3 * r6) >> 16)
    p1, p2 = view.tangential1, view.tangential2
    xd = ((xn * radial) >> 16) + ((2 * p1 * xy + p2 * (r2 + 2 * x2)) >> 16)
    yd = ((yn * radial) >> 16) + ((p1 * (r2 + 2 * y2) + 2 * p2 * xy) >> 16)
    out.update(x2=x2, y2=y2, xy=xy, r2=r2, r4=r4, r6=r6, radial=radial, xd=xd, yd=yd)

    # projection
    u = ((view.fx * xd) >> 18) + view.cx
    w = ((view.fy * yd) >> 18) + view.cy
    out.update(u=u, w=w, u0=u >> 4, fu=u & 15, v0=w >> 4, fv=w & 15, ok=ok)
    return out


def row_usable(regs, view, usable_rows):
    height = regs.frame_height
    j = np.arange(height)
    last = np.minimum(height - 1, j + regs.reach_b[view, :height] + 1)
    return last < usable_rows


def rectify_view(raw, usable_rows, regs, view):
    height = regs.frame_height
    raw = np.asarray(raw, np.int64)
    assert raw.shape == (height, WIDTH)
    y, x = np.mgrid[0:height, 0:WIDTH]
    c = coordinates(regs.views[view], x, y)
    u0, fu, v0, fv = c["u0"], c["fu"], c["v0"], c["fv"]

    inside = c["ok"] & (u0 >= 0) & (u0 <= WIDTH - 2) & (v0 >= 0) & (v0 <= height - 2)
    a = regs.reach_a[view, :height][:, None]
    b = regs.reach_b[view, :height][:, None]
    reach = (y - a <= v0) & (v0 <= y + b)
    reach_error = np.any(inside & ~reach, axis=1)
    valid = inside & reach & row_usable(regs, view, usable_rows)[:, None]

    # bilinear gather
    uc = np.clip(u0, 0, WIDTH - 2)
    vc = np.clip(v0, 0, height - 2)
    value = ((16 - fu) * (16 - fv) * raw[vc, uc] + fu * (16 - fv) * raw[vc, uc + 1]
             + (16 - fu) * fv * raw[vc + 1, uc] + fu * fv * raw[vc + 1, uc + 1] + 128) >> 8
    value = np.where(valid, value, 0).astype(np.uint8)
    return value, valid, reach_error


def rectify_pixel(regs, view, x, y):
    c = coordinates(regs.views[view], x, y)
    out = {key: (bool(v) if key == "ok" else int(v)) for key, v in c.items()}
    height = regs.frame_height
    out["inside"] = out["ok"] and 0 <= out["u0"] <= WIDTH - 2 and 0 <= out["v0"] <= height - 2
    if 0 <= y < height:
        a, b = int(regs.reach_a[view, y]), int(regs.reach_b[view, y])
        out["in_reach"] = y - a <= out["v0"] <= y + b
    return out
