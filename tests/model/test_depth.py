# Depth measure tests

import math

import numpy as np

from sicmodel import depth

SLOTS = 3
MASK = 0b10000000000011
START, LENGTH = 255, 102
BIG = 1.0e6


def cells(guard):
    mask = np.zeros((SLOTS, 14), dtype=bool)
    for s in range(1, SLOTS):
        for m in range(14):
            mask[s, m] = bool((MASK >> m) & 1) == guard
    return mask


def synthetic():
    """Tones of known power: measured cells hold small values, every other cell a huge one."""
    y = np.full((SLOTS, 14, 612, 2), BIG, dtype=np.complex128)
    e = np.full_like(y, BIG)
    u = np.zeros_like(y)
    outside = np.ones(612, dtype=bool)
    outside[START:START + LENGTH] = False
    normal, guard = cells(False), cells(True)

    # leakage cells: |y|^2 = 25 and 100, |e|^2 = 0.0025 and 1
    for s, m in zip(*np.nonzero(normal)):
        y[s, m, outside, 0], y[s, m, outside, 1] = 3 + 4j, 10j
        e[s, m, outside, 0], e[s, m, outside, 1] = 0.03 + 0.04j, 1j

    # guard cells: |y|^2 = 2 and |e|^2 = 0.002 on both antennas
    for s, m in zip(*np.nonzero(guard)):
        y[s, m, outside] = 1 + 1j
        e[s, m, outside] = 0.02 + 0.04j

    # subband cells: |y - u|^2 = 400, |e - u|^2 = 4, with a large u
    for s, m in zip(*np.nonzero(normal)):
        u[s, m, START:START + LENGTH] = 5000 - 7000j
        y[s, m, START:START + LENGTH] = 5000 - 7000j + 20
        e[s, m, START:START + LENGTH] = 5000 - 7000j - 2j
    return y, e, u


def test_measured_cells():
    assert np.array_equal(depth.measured_cells(SLOTS, MASK, 1), cells(False))
    assert np.array_equal(depth.measured_cells(SLOTS, MASK, 1, guard=True), cells(True))
    assert np.count_nonzero(depth.measured_cells(SLOTS, MASK, 1)) == 2 * 11


def test_leakage_depth():
    y, e, _ = synthetic()
    value = depth.leakage_depth(y, e, cells(False), START, LENGTH)
    expected = 10 * math.log10((25 + 100) / (0.0025 + 1))
    print(f"leakage depth {value:.4f} dB, expected {expected:.4f} dB")
    assert abs(value - expected) < 1e-9


def test_guard_depth():
    y, e, _ = synthetic()
    value = depth.leakage_depth(y, e, cells(True), START, LENGTH)
    assert abs(value - 30.0) < 1e-9


def test_leakage_depth_on_chosen_tones():
    y, e, _ = synthetic()
    tones = np.zeros(612, dtype=bool)
    tones[:100] = True
    tones[300] = True
    normal = cells(False)
    for s, m in zip(*np.nonzero(normal)):
        e[s, m, :50] = 3 + 4j
    value = depth.leakage_depth(y, e, normal, START, LENGTH, tones=tones)
    expected = 10 * math.log10((100 * 125) / (50 * 50 + 50 * 1.0025))
    assert abs(value - expected) < 1e-9


def test_subband_depth():
    y, e, u = synthetic()
    value = depth.subband_depth(y, e, u, cells(False), START, LENGTH)
    assert abs(value - 20.0) < 1e-9
