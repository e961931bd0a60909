import numpy as np


def _step(cost, previous, p1, p2):
    """One path step: cost (N, NH) and the predecessor's L (N, NH), or None to restart."""
    if previous is None:
        return cost.copy()
    ln = previous - previous.min(axis=1, keepdims=True)
    best = ln.copy()
    best[:, 1:] = np.minimum(best[:, 1:], ln[:, :-1] + p1)
    best[:, :-1] = np.minimum(best[:, :-1], ln[:, 1:] + p1)
    best = np.minimum(best, p2)
    return cost + best


def paths(cost, p1, p2):
    """L_r for r = 0..3, each int32 (H, W, NH)."""
    c = np.asarray(cost, np.int32)
    height, width, nh = c.shape
    out = np.zeros((4, height, width, nh), np.int32)

    # left to right
    previous = None
    for x in range(width):
        previous = out[0, :, x] = _step(c[:, x], previous, p1, p2)

    # down-right, down, down-left
    for y in range(height):
        if y == 0:
            for r in (1, 2, 3):
                out[r, 0] = c[0]
            continue
        above = out[:, y - 1]
        out[2, y] = _step(c[y], above[2], p1, p2)
        out[1, y, 1:] = _step(c[y, 1:], above[1, :-1], p1, p2)
        out[1, y, 0] = c[y, 0]
        out[3, y, :-1] = _step(c[y, :-1], above[3, 1:], p1, p2)
        out[3, y, -1] = c[y, -1]
    return out


def aggregate(cost, p1, p2):
    return paths(cost, p1, p2).sum(axis=0).astype(np.uint16)
