# Pilot generator tests

import numpy as np
import pytest

import reference
import scenarios
from sicmodel import core, pilots

BURST_BITS = 306 * 14 * 80


@pytest.mark.parametrize("transmitter", [0, 1])
def test_gold_sequence(transmitter):
    expected = np.array(reference.gold(transmitter), dtype=np.uint8)
    model = np.asarray(pilots.gold_sequence(transmitter))
    assert len(model) >= BURST_BITS
    mismatched = np.flatnonzero(model[:BURST_BITS] != expected)
    print(f"transmitter {transmitter}: {len(mismatched)} of {BURST_BITS} bits differ")
    assert len(mismatched) == 0, mismatched[:10]

    # check the balance that a Gold sequence of length 2^31 - 1 gives
    assert abs(int(expected.sum()) - BURST_BITS // 2) < 2000


def test_transmitters_differ():
    first = np.array(reference.gold(0)[:4096])
    second = np.array(reference.gold(1)[:4096])
    assert 1800 < int(np.sum(first != second)) < 2300


def test_warm_up_states():
    x1, (x2_0, x2_1) = pilots.warm_up_states()
    assert x1 == reference.registers_after_warm_up(0)[0] == reference.registers_after_warm_up(1)[0]
    assert x2_0 == reference.registers_after_warm_up(0)[1]
    assert x2_1 == reference.registers_after_warm_up(1)[1]
    for state in (x1, x2_0, x2_1):
        assert 0 < state < 2 ** 31


@pytest.mark.parametrize("slot, symbol", [(0, 0), (0, 1), (0, 13), (1, 0), (3, 7), (40, 5), (79, 13)])
def test_unit_pilots_use_the_symbol_index(slot, symbol):
    unit = pilots.unit_pilots(slot, symbol)
    assert unit.shape == (2, 153)
    for a in range(2):
        for j in range(153):
            assert unit[a, j] == reference.unit_pilot(a, slot, symbol, j), (a, j)
    assert np.array_equal(pilots.pilot_values(slot, symbol), 8192 * unit)
    assert set(np.real(unit).ravel()) <= {-1.0, 1.0} and set(np.imag(unit).ravel()) <= {-1.0, 1.0}


def test_pilot_index_written_out():
    # n_I = 306 (14 s + m) + 2 j for s = 2, m = 3, j = 100 is 306 x 31 + 200
    c = reference.gold(1)
    n_i = 306 * 31 + 200
    expected = complex(1 - 2 * c[n_i], 1 - 2 * c[n_i + 1])
    assert pilots.unit_pilots(2, 3)[1, 100] == expected


def guard_cells_are_pilots(x, slots, mask):
    for s in range(slots):
        for m in range(14):
            if not (mask >> m) & 1:
                continue
            for a in range(2):
                expected = np.zeros(612, dtype=np.complex128)
                expected[0::4] = [8192 * reference.unit_pilot(a, s, m, j) for j in range(153)]
                if not np.array_equal(x[s, m, :, a], expected):
                    return False
    return True


def test_guard_symbols_carry_pilots_only():
    mask = 0b10000000000101
    slots = 2
    tones = scenarios.host_tones(7, slots)
    model = core.CoreModel()
    regs = {"GUARD_MASK": mask, "SUBBAND_START": 0, "SUBBAND_LEN": 612}
    tx = model.modulate(tones, regs, slots)
    expected = reference.modulate(tones, mask)
    assert tx.shape == expected.shape
    mismatched = np.argwhere(tx != expected)
    print(f"modulate: {len(mismatched)} of {tx.size} samples differ")
    assert len(mismatched) == 0, mismatched[:8]

    # check the tones of the cancel step as well
    model.cancel(np.zeros((slots * 15360, 2), dtype=np.complex128), tones)
    x = model.taps["x"]
    assert guard_cells_are_pilots(x, slots, mask)
    assert np.array_equal(x[:, 1], tones[:, 1]) and np.array_equal(x[:, 12], tones[:, 12])


def test_sequence_restarts_every_burst():
    mask = 0b11
    slots = 2
    model = core.CoreModel()
    regs = {"GUARD_MASK": mask}
    first = model.modulate(scenarios.host_tones(1, slots), regs, slots)
    second = model.modulate(scenarios.host_tones(2, slots), regs, slots)

    # compare the two guard symbols of slot 0 between bursts
    guard_end = 88 + 1024 + 72 + 1024
    assert np.array_equal(first[:guard_end], second[:guard_end])
    assert not np.array_equal(first[guard_end:], second[guard_end:])

    # expect slot 1 of a burst to differ from slot 0, since n runs on
    assert not np.array_equal(first[:guard_end], first[15360:15360 + guard_end])

    # check the cancel step after more slots than the modulate step before it
    tones = scenarios.host_tones(3, 3)
    model.modulate(tones, regs, 3)
    model.cancel(np.zeros((3 * 15360, 2), dtype=np.complex128), tones)
    model.modulate(tones, regs, 3)
    model.cancel(np.zeros((3 * 15360, 2), dtype=np.complex128), tones)
    assert guard_cells_are_pilots(model.taps["x"], 3, mask)
