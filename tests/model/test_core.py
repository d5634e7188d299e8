# Whole-core tests

import numpy as np
import pytest

import reference
import scenarios
from sicmodel import core, depth, fusion, registers

FULL_BAND = {"SUBBAND_START": 0, "SUBBAND_LEN": 612, "P_INIT": 0x10000000}


def ratio_db(numerator, denominator):
    return 10 * np.log10(np.sum(np.abs(numerator) ** 2) / np.sum(np.abs(denominator) ** 2))


def assert_same(result, expected, what):
    mismatched = np.argwhere(result != expected)
    print(f"{what}: {len(mismatched)} of {result.size} words differ")
    assert len(mismatched) == 0, mismatched[:8]


def assert_same_state(model_state, expected_state):
    for name, value in expected_state.items():
        assert np.array_equal(model_state[name], value), name


@pytest.fixture(scope="module")
def converged():
    regs = dict(FULL_BAND, GUARD_MASK=0b110000011, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=8, regs=regs, noise_rms=3.0)
    runs = [bench.burst(regs, 4) for _ in range(2)]
    return bench, regs, runs


def test_converged_bursts_are_bit_exact(converged):
    bench, _, runs = converged
    for index, (result, expected, _) in enumerate(runs):
        assert_same(result, expected, f"burst {index}")
    assert_same_state(bench.model.state, bench.core.state_arrays())


def test_pilot_cells_of_guard_symbols_are_cancelled(converged):
    _, regs, runs = converged
    result, _, log = runs[1]
    guard = np.array(reference.guard_symbols(regs["GUARD_MASK"]))
    y = log["y"]

    # compare with the figure of a subtraction that leaves the pilots out
    no_pilot = np.array(log["x"])
    no_pilot[:, guard] = 0
    without = np.stack([reference.subtract_fast(y[s], no_pilot[s], log["slot_sets"][s], 0, 612)
                        for s in range(4)])
    guard_depth = ratio_db(y[:, guard], result[:, guard])
    no_pilot_depth = ratio_db(y[:, guard], without[:, guard])
    other_depth = ratio_db(y[:, ~guard], result[:, ~guard])
    print(f"guard depth {guard_depth:.1f} dB, without pilots {no_pilot_depth:.1f} dB, "
          f"other symbols {other_depth:.1f} dB")
    assert guard_depth > no_pilot_depth + 30
    assert guard_depth > 40
    cells = depth.measured_cells(4, regs["GUARD_MASK"], 0, guard=True)
    assert abs(depth.leakage_depth(y, result, cells, 0, 0) - guard_depth) < 1e-9

    # check the pilot tones alone, where all the guard-symbol power is
    pilot_depth = ratio_db(y[:, guard, 0::4], result[:, guard, 0::4])
    assert pilot_depth > 40


def test_off_diagonal_covariance_is_reached(converged):
    bench, _, _ = converged
    state = bench.model.state
    nonzero = int(np.count_nonzero((state["p01_re"] != 0) | (state["p01_im"] != 0)))
    distinct = len(set(zip(state["p00"].tolist(), state["p01_re"].tolist(), state["p01_im"].tolist())))
    print(f"{nonzero} of 153 tones have a non-zero P01, {distinct} distinct covariances")
    assert nonzero > 100
    assert distinct > 100


def test_last_symbol_is_present():
    regs = dict(FULL_BAND, GUARD_MASK=0b11, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=9, regs=regs)
    slots = 3
    result, expected, log = bench.burst(regs, slots)
    assert_same(result, expected, "result")

    # check the last prefix and body in the modulate output
    tx = log["tx"]
    assert tx.shape == (slots * 15360, 2)
    last = reference.symbol_start(slots - 1, 13)
    assert last + 72 + 1024 == slots * 15360
    assert np.count_nonzero(tx[last:]) > 2000
    assert np.array_equal(tx[-72:], tx[-1096:-1024])

    # check that the last window sample reaches the last result symbol
    assert np.count_nonzero(result[-1, 13]) > 1000
    capture = np.array(log["capture"])
    capture[slots * 15360 - 1 - 8] = 20000 - 20000j
    model = core.CoreModel(dict(regs))
    model.modulate(log["tones"], regs, slots)
    changed = model.cancel(capture, log["tones"])
    differs = np.argwhere(np.any(changed != result, axis=(2, 3)))
    assert differs.tolist() == [[slots - 1, 13]]


@pytest.mark.parametrize("written, slots", [
    ({"WINDOW_LEN": 0, "WINDOW_OFFSET": 73, "SUBBAND_START": 612, "SUBBAND_LEN": 0}, 0),
    ({"WINDOW_LEN": 17, "WINDOW_OFFSET": 127, "SUBBAND_START": 1023, "SUBBAND_LEN": 1023}, 81),
    ({"WINDOW_LEN": 31, "WINDOW_OFFSET": 72, "SUBBAND_START": 600, "SUBBAND_LEN": 100}, 127),
    ({"WINDOW_LEN": 33, "WINDOW_OFFSET": 0x88, "SUBBAND_START": 0x405, "SUBBAND_LEN": 0x7FF}, 128 + 5),
    ({"WINDOW_LEN": 16, "WINDOW_OFFSET": 0, "SUBBAND_START": 0, "SUBBAND_LEN": 612}, 80),
    ({"WINDOW_LEN": 1, "WINDOW_OFFSET": 5, "SUBBAND_START": 611, "SUBBAND_LEN": 1}, 1),
    ({"GUARD_MASK": 0xFFFFF, "LAMBDA_INV": 0x7FFFF, "NOISE_INV": 0x1FFFF, "P_MIN": 0xFFFFFFFF}, 4),
])
def test_register_limits_at_the_shadow_copy(written, slots):
    expected = reference.shadow(written, slots)
    shadow = registers.shadow_copy(written, slots)
    for name, value in expected.items():
        assert shadow[name] == value, name

    model = core.CoreModel()
    model.arm(written, slots)
    assert model.shadow["WINDOW_OFFSET"] == expected["WINDOW_OFFSET"]
    assert model.shadow["SLOTS"] == expected["SLOTS"]


def test_limited_values_reach_the_cancel_step():
    regs = dict(FULL_BAND, GUARD_MASK=0b11, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=10, regs=regs)
    result, expected, log = bench.burst(regs, 2)

    # rerun on the same capture with out-of-range values
    limited = dict(regs, WINDOW_OFFSET=127, SUBBAND_START=500, SUBBAND_LEN=300, WINDOW_LEN=0)
    model = core.CoreModel(regs)
    model.modulate(log["tones"], limited, 2)
    out = model.cancel(log["capture"], log["tones"])
    assert out.shape == (2, 14, 112, 2)
    assert model.windows_done == 4
    y = reference.demodulate(log["capture"], 2, 72)
    assert np.array_equal(out, y[:, :, 500:612])

    # expect later writes to leave the copy of the modulate step alone
    model.modulate(log["tones"], regs, 2)
    regs["WINDOW_OFFSET"] = 3
    regs["SUBBAND_LEN"] = 5
    assert model.cancel(log["capture"], log["tones"]).shape == (2, 14, 612, 2)


def test_lambda_and_p_min_floors():
    state = {"h": (((5, 6), (7, 8)), ((9, 10), (11, 12))), "p00": 1 << 24, "p11": 1 << 23, "p01": (1 << 20, 3)}
    snapshot = {"c": (((9000, -7000), (123, 456)), ((-1, 2), (30000, 0))), "g01": (2, -2), "gd": 4}
    base = {"NOISE_INV": 0x1000, "P_MAX": 0x10000000}
    for low, floor in (({"LAMBDA_INV": 0, "P_MIN": 0}, {"LAMBDA_INV": 0x20000, "P_MIN": 1}),
                       ({"LAMBDA_INV": 0x1FFFF, "P_MIN": 1}, {"LAMBDA_INV": 0x20000, "P_MIN": 1})):
        assert fusion.update_tone(state, snapshot, dict(base, **low)) == \
            fusion.update_tone(state, snapshot, dict(base, **floor))


@pytest.mark.parametrize("abort_at, windows", [((2, 1), 2), ((2, 5), 3)])
def test_abort_discards_the_open_window(abort_at, windows):
    regs = dict(FULL_BAND, GUARD_MASK=0b11, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=11, regs=regs)
    result, expected, log = bench.burst(regs, 4, abort_at=abort_at)
    aborted_log = log

    # compare up to the abort point, since the shell drops later outputs
    assert_same(result[:2], expected[:2], "before the abort")
    assert_same(result[2, :abort_at[1]], expected[2, :abort_at[1]], "aborted slot")
    assert bench.model.slots_done == 2 and bench.model.windows_done == windows
    assert_same_state(bench.model.state, bench.core.state_arrays())

    # expect the state of a clean burst over the windows that closed
    clean = reference.Core(regs)
    clean.cancel(log["capture"], log["tones"], reference.shadow(regs, windows))
    assert_same_state(bench.model.state, clean.state_arrays())

    # continue with a full burst from the kept state and banks
    result, expected, log = bench.burst(regs, 4)
    assert_same(result, expected, "burst after the abort")
    assert [(p["slot"], p["count"]) for p in bench.model.taps["promotions"]] == [(1, 3), (2, 4), (3, 5)]
    assert bench.model.slots_done == 6 and bench.model.windows_done == windows + 4

    # a set of the aborted slot has count 4 too, and the newer set replaces it
    if windows == 3:
        replaced = aborted_log["windows"][2]["set"]
        assert not np.array_equal(result[2], reference.subtract_fast(log["y"][2], log["x"][2], replaced, 0, 612))


def test_clear_discards_pending_sets():
    regs = dict(FULL_BAND, GUARD_MASK=0b11, WINDOW_LEN=2)
    bench = scenarios.Bench(seed=12, regs=regs)
    bench.burst(regs, 4)
    assert bench.model.coef_state()["pending"] == 2

    bench.model.clear(regs)
    bench.core.clear(regs)
    expected_state = reference.clear_tone(0x10000000, 0x10, 0x10000000)
    assert fusion.state_tone(bench.model.state, 77) == expected_state
    assert bench.model.coef_state() == {"pending": 0, "applied": False}

    # expect y through until the first new set, two slots after its window
    result, expected, log = bench.burst(regs, 4)
    assert_same(result, expected, "burst after the clear")
    assert np.array_equal(result[:2], log["y"][:2])
    assert not np.array_equal(result[2], log["y"][2])


def test_full_scale_capture_at_the_register_limits():
    regs = dict(FULL_BAND, GUARD_MASK=0x3FFF, WINDOW_LEN=16, NOISE_INV=0xFFFF, LAMBDA_INV=0x3FFFF,
                P_MIN=1, P_MAX=0x7FFFFFFF, P_INIT=0x7FFFFFFF, WINDOW_OFFSET=0)
    bench = scenarios.Bench(seed=13, regs=regs)
    generator = np.random.default_rng(13)
    for burst in range(2):
        signs = generator.integers(0, 2, (4 * 15360, 2, 2))
        capture = np.where(signs[..., 0] == 1, 32767, -32768) + 1j * np.where(signs[..., 1] == 1, 32767, -32768)
        result, expected, log = bench.burst(regs, 4, capture_samples=capture)
        assert_same(result, expected, f"full-scale burst {burst}")
        assert_same_state(bench.model.state, bench.core.state_arrays())
        assert np.count_nonzero(np.abs(log["y"].real) == 32767) > 1000

    # expect three windows a burst, the last eight guard symbols of each burst discarded
    assert bench.model.windows_done == 6
    state = bench.model.state
    assert np.all(state["p00"] >= 1) and np.all(state["p00"] <= 0x7FFFFFFF)
    energy = state["p01_re"].astype(object) ** 2 + state["p01_im"].astype(object) ** 2
    bound = (state["p00"].astype(object) - 1) * (state["p11"].astype(object) - 1)
    assert np.all(energy <= bound)


def test_register_map_and_reset_values():
    table = {
        "CORE_ID": (0x000, 0x5C1C0001), "CORE_CTRL": (0x004, 0), "CORE_STATUS": (0x008, 0),
        "GUARD_MASK": (0x010, 0x0001), "WINDOW_LEN": (0x014, 2), "LAMBDA_INV": (0x018, 0x2052C),
        "NOISE_INV": (0x01C, 0x1000), "P_INIT": (0x020, 0x01000000), "P_MIN": (0x024, 0x10),
        "P_MAX": (0x028, 0x10000000), "WINDOW_OFFSET": (0x02C, 8), "SUBBAND_START": (0x030, 255),
        "SUBBAND_LEN": (0x034, 102), "PROBE_SEL": (0x038, 0), "SLOTS_DONE": (0x040, 0),
        "WINDOWS_DONE": (0x044, 0), "COEF_STATE": (0x048, 0), "FUSION_CYCLES": (0x04C, 0),
    }
    for name, (address, reset) in table.items():
        assert registers.REGISTERS[name][:2] == (address, reset), name
    assert round((1 << 17) / 0.99) == 0x2052C
    values = registers.reset_values()
    for name in reference.RESET:
        assert values[name] == reference.RESET[name] == table[name][1], name


@pytest.mark.parametrize("seed", range(6))
def test_random_settings_are_bit_exact(seed):
    generator = np.random.default_rng(500 + seed)
    start = int(generator.integers(0, 612))
    regs = {
        "GUARD_MASK": int(generator.integers(0, 1 << 14)) & int(generator.integers(0, 1 << 14)),
        "WINDOW_LEN": int(generator.integers(0, 8)),
        "WINDOW_OFFSET": int(generator.integers(0, 80)),
        "SUBBAND_START": start,
        "SUBBAND_LEN": int(generator.integers(1, 700 - start)),
        "NOISE_INV": int(generator.integers(0, 1 << 16)),
        "LAMBDA_INV": int(generator.integers(0x1F000, 0x24000)),
        "P_INIT": int(generator.integers(1 << 20, 1 << 30)),
        "P_MIN": int(generator.integers(0, 1 << 12)),
        "P_MAX": int(generator.integers(1 << 24, 1 << 31)),
    }
    bench = scenarios.Bench(seed=600 + seed, regs=regs, residual_delay=int(generator.integers(0, 10)))
    print("registers", regs)
    for burst in range(2):
        slots = int(generator.integers(1, 4))
        abort_at = (int(generator.integers(0, slots)), int(generator.integers(0, 14))) if generator.random() < 0.3 \
            else None
        result, expected, log = bench.burst(regs, slots, abort_at=abort_at)
        if abort_at is None:
            assert_same(result, expected, f"burst {burst}")
        else:
            s, m = abort_at
            assert_same(result[:s], expected[:s], f"burst {burst} before the abort")
            assert_same(result[s, :m], expected[s, :m], f"burst {burst} aborted slot")
        assert_same_state(bench.model.state, bench.core.state_arrays())
        assert (bench.model.slots_done, bench.model.windows_done) == (bench.core.slots_done, bench.core.windows_done)
