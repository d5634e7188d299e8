"""Integer operators shared by every model unit."""

import numpy as np


def rhu(x, s):
    """Round half up by s bits: floor((x + 2^(s-1)) / 2^s), x itself for s = 0.

    Works on Python ints, int64 arrays and object arrays.  s may be an array
    (object or integer) of shifts of at least 1.
    """
    if isinstance(s, (int, np.integer)) and s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    """Saturate to an n-bit signed word."""
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.minimum(np.maximum(x, low), high)
    return min(max(x, low), high)


def trz(x, k):
    """Shift the magnitude right by k and keep the sign."""
    if isinstance(x, np.ndarray):
        magnitude = np.abs(x) >> k
        return np.where(x < 0, -magnitude, magnitude)
    magnitude = abs(x) >> k
    return -magnitude if x < 0 else magnitude


def check_bound(value, bits, name):
    """Assert |value| < 2^bits for a scalar or an array."""
    if isinstance(value, np.ndarray):
        if value.size == 0:
            return
        largest = int(np.max(np.abs(value)))
    else:
        largest = abs(int(value))
    assert largest < (1 << bits), f"{name} exceeds 2^{bits}: {largest}"
