import numpy as np


def compare(name, expected, actual, limit=10):
    """Mismatch report lines for two arrays of equal shape; empty when they agree."""
    expected = np.asarray(expected)
    actual = np.asarray(actual)
    if expected.shape != actual.shape:
        return [f"{name}: shape {actual.shape}, expected {expected.shape}"]
    where = np.argwhere(expected != actual)
    lines = [f"{name}{tuple(int(i) for i in index)}: {actual[tuple(index)]}, expected {expected[tuple(index)]}"
             for index in where[:limit]]
    if len(where) > limit:
        lines.append(f"{name}: {len(where)} mismatches in all")
    return lines


def read_hex(path):
    with open(path) as f:
        return [int(line.split()[-1], 16) for line in f if line.strip()]
