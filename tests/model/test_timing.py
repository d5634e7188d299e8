# Coefficient timing tests

import numpy as np
import pytest

import reference
import scenarios

FULL_BAND = {"SUBBAND_START": 0, "SUBBAND_LEN": 612, "P_INIT": 0x10000000}


def windows_of(taps):
    return [(w["slot"], w["symbol"], w["count"], w["effective"]) for w in taps["windows"]]


def promotions_of(taps):
    return [(p["slot"], p["count"], p["effective"]) for p in taps["promotions"]]


def same_set(first, second):
    return np.array_equal(first[0], second[0]) and np.array_equal(first[1], second[1])


def slot_result(log, s, coefficients):
    return reference.subtract_fast(log["y"][s], log["x"][s], coefficients, 0, 612)


def check_burst(bench, result, expected, log):
    mismatched = np.argwhere(result != expected)
    print(f"burst {bench.bursts}: {len(mismatched)} of {result.size} result words differ")
    assert len(mismatched) == 0, mismatched[:8]
    state = bench.core.state_arrays()
    for name, value in state.items():
        assert np.array_equal(bench.model.state[name], value), name
    assert bench.model.slots_done == bench.core.slots_done
    assert bench.model.windows_done == bench.core.windows_done


@pytest.fixture(scope="module")
def consecutive():
    regs = dict(FULL_BAND, GUARD_MASK=0b11, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=4, regs=regs)
    runs = []
    for _ in range(2):
        result, expected, log = bench.burst(regs, 4)
        runs.append((result, expected, log, bench.model.taps, bench.model.coef_state()))
    return bench, runs


def test_consecutive_windows_are_bit_exact(consecutive):
    bench, runs = consecutive
    for result, expected, log, _, _ in runs:
        mismatched = np.argwhere(result != expected)
        assert len(mismatched) == 0, mismatched[:8]
    state = bench.core.state_arrays()
    for name, value in state.items():
        assert np.array_equal(bench.model.state[name], value), name
    assert (bench.model.slots_done, bench.model.windows_done) == (8, 8)


def test_consecutive_windows_take_effect_two_slots_later(consecutive):
    _, runs = consecutive
    first, second = runs[0][3], runs[1][3]
    assert windows_of(first) == [(s, 1, s, s + 2) for s in range(4)]
    assert windows_of(second) == [(s, 1, 4 + s, 6 + s) for s in range(4)]
    assert promotions_of(first) == [(2, 2, 2), (3, 3, 3)]
    assert promotions_of(second) == [(0, 4, 4), (1, 5, 5), (2, 6, 6), (3, 7, 7)]

    # expect slots 0 and 1 of the first burst to pass y through
    result, _, log, _, _ = runs[0]
    assert np.array_equal(result[:2], log["y"][:2])
    assert not np.array_equal(result[2], log["y"][2])

    # expect two sets waiting at the end of each burst
    assert runs[0][4]["pending"] == 2 and runs[0][4]["applied"]
    assert runs[1][4]["pending"] == 2


def test_set_of_the_last_slot_applies_in_the_next_burst(consecutive):
    _, runs = consecutive
    result, _, log, _, _ = runs[1]
    previous_log = runs[0][2]
    last_window_set = previous_log["windows"][3]["set"]
    neighbours = (previous_log["windows"][2]["set"], log["windows"][0]["set"])

    # slot 1 of the second burst has count 5 and uses the set of count 3
    assert np.array_equal(result[1], slot_result(log, 1, last_window_set))
    for other in neighbours:
        assert not same_set(other, last_window_set)
        assert not np.array_equal(result[1], slot_result(log, 1, other))


def test_later_set_in_one_slot_wins():
    regs = dict(FULL_BAND, GUARD_MASK=0b110000011, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=5, regs=regs)
    result, expected, log = bench.burst(regs, 4)
    check_burst(bench, result, expected, log)
    windows = windows_of(bench.model.taps)
    assert windows == [(s, m, s, s + 2) for s in range(4) for m in (1, 8)]
    assert promotions_of(bench.model.taps) == [(2, 2, 2), (3, 3, 3)]

    # slot 2 uses the set of the window closed at symbol 8 of slot 0
    early, late = log["windows"][0]["set"], log["windows"][1]["set"]
    assert np.array_equal(result[2], slot_result(log, 2, late))
    assert not np.array_equal(result[2], slot_result(log, 2, early))
    assert bench.model.coef_state()["pending"] == 2


def test_partial_window_is_discarded_at_the_burst_end():
    regs = dict(FULL_BAND, GUARD_MASK=0b111, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=6, regs=regs)
    expected_windows = [(0, 1, 0, 2), (1, 0, 1, 3), (1, 2, 1, 3), (2, 1, 2, 4)]
    for burst in range(2):
        result, expected, log = bench.burst(regs, 3)
        check_burst(bench, result, expected, log)
        base = 3 * burst
        assert windows_of(bench.model.taps) == [(s, m, q + base, e + base) for s, m, q, e in expected_windows]
    assert bench.model.windows_done == 8
    assert bench.model.slots_done == 6

    # the set of count 3 is the later of the two windows of slot 1
    assert promotions_of(bench.model.taps) == [(0, 3, 3), (1, 4, 4), (2, 5, 5)]


@pytest.mark.parametrize("mask, window_length, expected", [
    (0b11 << 12, 2, {
        "windows": [[(0, 13, 0, 2), (1, 13, 1, 3), (2, 13, 2, 4)], [(0, 13, 3, 5), (1, 13, 4, 6), (2, 13, 5, 7)]],
        "promotions": [[(2, 2, 2)], [(0, 3, 3), (1, 4, 4), (2, 5, 5)]],
    }),
    (1 | 1 << 13, 3, {
        "windows": [[(1, 0, 1, 3), (2, 13, 2, 4)], [(1, 0, 4, 6), (2, 13, 5, 7)]],
        "promotions": [[], [(0, 3, 3), (1, 4, 4)]],
    }),
])
def test_late_guard_symbols_and_windows_across_slots(mask, window_length, expected):
    regs = dict(FULL_BAND, GUARD_MASK=mask, WINDOW_LEN=window_length)
    bench = scenarios.Bench(seed=7, regs=regs)
    for burst in range(2):
        result, reference_result, log = bench.burst(regs, 3)
        check_burst(bench, result, reference_result, log)
        assert windows_of(bench.model.taps) == expected["windows"][burst]
        assert promotions_of(bench.model.taps) == expected["promotions"][burst]
