# Fusion update tests

import random

import numpy as np
import pytest

import reference
from sicmodel import core, fusion

ONE = 1 << 24
DEFAULTS = {"LAMBDA_INV": 0x2052C, "NOISE_INV": 0x1000, "P_MIN": 0x10, "P_MAX": 0x10000000}
PILOT_PRODUCTS = (2, -2, 2j, -2j)


def gram(generator, window_length):
    value = sum(generator.choice(PILOT_PRODUCTS) for _ in range(window_length))
    return int(value.real), int(value.imag)


def consistent_snapshot(h_true, gd, g01):
    """Noise-free c rows for leakage rows h_true (floats, per row two complex values)."""
    g01 = complex(*g01)
    c = []
    for h0, h1 in h_true:
        c0 = 8192 * (h0 * gd + h1 * g01.conjugate())
        c1 = 8192 * (h0 * g01 + h1 * gd)
        c.append(((round(c0.real), round(c0.imag)), (round(c1.real), round(c1.imag))))
    return {"c": tuple(c), "g01": g01_pair(g01), "gd": gd}


def g01_pair(value):
    return int(value.real), int(value.imag)


def random_case(generator, extreme=False):
    window_length = 16 if extreme else generator.randint(1, 16)
    regs = {
        "NOISE_INV": 0xFFFF if extreme else generator.randint(0, 0xFFFF),
        "LAMBDA_INV": 0x3FFFF if extreme else generator.randint(0, 0x3FFFF),
        "P_MIN": generator.randint(0, 1 << 12),
        "P_MAX": 0x7FFFFFFF if extreme else generator.randint(1 << 20, 0x7FFFFFFF),
    }
    p_min = max(regs["P_MIN"], 1)
    p00 = regs["P_MAX"] if extreme else generator.randint(p_min, regs["P_MAX"])
    p11 = generator.randint(p_min, regs["P_MAX"])
    radius = int(((p00 - p_min) * (p11 - p_min)) ** 0.5 * 0.7)

    # load a state from before a change of P_MAX in some cases
    if not extreme and generator.random() < 0.3:
        p00, p11 = generator.randint(1, 0x7FFFFFFF), generator.randint(1, 0x7FFFFFFF)
        radius = int((p00 * p11) ** 0.5 * 0.9)
    hpart = lambda: generator.randint(-(1 << 17), (1 << 17) - 1)
    cpart = (lambda: generator.choice((-(1 << 23), (1 << 23) - 1))) if extreme else \
        (lambda: generator.randint(-(65536 * window_length), 65536 * window_length))
    state = {
        "h": tuple(tuple((hpart(), hpart()) for _ in range(2)) for _ in range(2)),
        "p00": p00, "p11": p11,
        "p01": (generator.randint(-radius, radius), generator.randint(-radius, radius)),
    }
    snapshot = {
        "c": tuple(tuple((cpart(), cpart()) for _ in range(2)) for _ in range(2)),
        "g01": gram(generator, window_length), "gd": 2 * window_length,
    }
    return state, snapshot, regs


def same_state(model, expected):
    as_ints = lambda state: {
        "h": tuple(tuple((int(re), int(im)) for re, im in row) for row in state["h"]),
        "p00": int(state["p00"]), "p11": int(state["p11"]),
        "p01": (int(state["p01"][0]), int(state["p01"][1])),
    }
    return as_ints(model) == as_ints(expected)


def check_clamped(state, regs):
    p_min, p_max = max(regs["P_MIN"], 1), regs["P_MAX"]
    p00, p11 = state["p00"], state["p11"]
    p01_re, p01_im = state["p01"]
    assert p_min <= p00 <= max(p_max, p_min) and p_min <= p11 <= max(p_max, p_min)
    assert p01_re ** 2 + p01_im ** 2 <= (p00 - p_min) * (p11 - p_min)
    for row in state["h"]:
        for re, im in row:
            assert -(1 << 17) <= re < (1 << 17) and -(1 << 17) <= im < (1 << 17)


def test_random_tones_match_the_written_update():
    generator = random.Random(20)
    failures = []
    for index in range(1500):
        state, snapshot, regs = random_case(generator, extreme=index % 10 == 0)
        expected = reference.update(state, snapshot, regs)
        try:
            model = fusion.update_tone(state, snapshot, regs)
        except AssertionError as error:
            failures.append((index, f"model raised {error}"))
            continue
        if not same_state(model, expected):
            failures.append((index, model, expected))
    print(f"{len(failures)} of 1500 random tones differ")
    assert not failures, failures[:3]


def test_reciprocal_and_determinant_trace():
    generator = random.Random(21)
    for _ in range(300):
        state, snapshot, regs = random_case(generator)
        trace, expected = {}, {}
        fusion.update_tone(state, snapshot, regs, trace)
        reference.update(state, snapshot, regs, expected)
        assert trace["det"] == expected["det"] >= 1 << 16
        assert trace["msb"] == expected["msb"]
        assert trace["mantissa"] == expected["mantissa"]
        assert trace["reciprocal"] == expected["reciprocal"]
        assert 1 << 17 <= trace["mantissa"] < 1 << 18


def test_indefinite_covariance_keeps_determinant_at_one():
    # load a P whose off-diagonal exceeds the diagonal, which no update writes
    state = {"h": (((0, 0), (0, 0)), ((0, 0), (0, 0))), "p00": ONE, "p11": ONE, "p01": (8 * ONE, 0)}
    snapshot = {"c": (((0, 0), (0, 0)), ((0, 0), (0, 0))), "g01": (0, 0), "gd": 4}
    trace = {}
    model = fusion.update_tone(state, snapshot, DEFAULTS, trace)
    assert trace["det"] == 1 << 16
    assert trace["reciprocal"] == (1 << 18) - 1
    assert same_state(model, reference.update(state, snapshot, DEFAULTS))


def test_array_update_matches_tone_update():
    generator = random.Random(22)
    states, snapshots = [], []
    regs = {"NOISE_INV": 0x3000, "LAMBDA_INV": 0x21000, "P_MIN": 0x40, "P_MAX": 0x08000000}
    for _ in range(153):
        state, snapshot, _ = random_case(generator)
        state["p00"] = min(state["p00"], regs["P_MAX"])
        state["p11"] = min(state["p11"], regs["P_MAX"])
        radius = int(((state["p00"] - 0x40) * (state["p11"] - 0x40)) ** 0.5 * 0.5)
        state["p01"] = (generator.randint(-radius, radius), generator.randint(-radius, radius))
        snapshot["g01"] = gram(generator, 5)
        snapshot["gd"] = 10
        snapshot["c"] = tuple(tuple((generator.randint(-300000, 300000), generator.randint(-300000, 300000))
                                    for _ in range(2)) for _ in range(2))
        states.append(state)
        snapshots.append(snapshot)

    array_state = {
        "h_re": np.array([[[s["h"][r][a][0] for s in states] for a in range(2)] for r in range(2)]),
        "h_im": np.array([[[s["h"][r][a][1] for s in states] for a in range(2)] for r in range(2)]),
        "p00": np.array([s["p00"] for s in states]), "p11": np.array([s["p11"] for s in states]),
        "p01_re": np.array([s["p01"][0] for s in states]), "p01_im": np.array([s["p01"][1] for s in states]),
    }
    array_snapshot = {
        "c_re": np.array([[[s["c"][r][a][0] for s in snapshots] for a in range(2)] for r in range(2)]),
        "c_im": np.array([[[s["c"][r][a][1] for s in snapshots] for a in range(2)] for r in range(2)]),
        "g01_re": np.array([s["g01"][0] for s in snapshots]),
        "g01_im": np.array([s["g01"][1] for s in snapshots]), "gd": 10,
    }
    result = fusion.update_tones(array_state, array_snapshot, regs)
    for j in range(153):
        expected = reference.update(states[j], snapshots[j], regs)
        assert same_state(fusion.state_tone(result, j), expected), j


@pytest.mark.parametrize("g01", [(2, 0), (-2, 0), (0, 2), (0, -2)])
def test_singular_gram_matrix(g01):
    # W = 1 observes only one combination of the two transmitters
    h_true = ((0.40 - 0.20j, -0.30 + 0.10j), (0.05 + 0.50j, 0.25 + 0.00j))
    snapshot = consistent_snapshot(h_true, 2, g01)
    state = reference.clear_tone(ONE, DEFAULTS["P_MIN"], DEFAULTS["P_MAX"])
    observed = np.array([[2, g01[0] + 1j * g01[1]], [g01[0] - 1j * g01[1], 2]])
    for step in range(60):
        trace = {}
        expected = reference.update(state, snapshot, DEFAULTS, trace)
        model = fusion.update_tone(state, snapshot, DEFAULTS)
        assert same_state(model, expected), step
        check_clamped(expected, DEFAULTS)
        state = expected

    # expect the observed combination to converge and the state to stay finite
    for r in range(2):
        h = np.array([complex(*state["h"][r][a]) / 32768 for a in range(2)])
        error = np.abs((h - np.array(h_true[r])) @ observed)
        print(f"g01 {g01} row {r}: observed error {error.max():.5f}")
        assert error.max() < 0.01
    assert state["p01"] != (0, 0)


@pytest.mark.parametrize("g01", [(30, 0), (0, -28), (22, 20), (-32, 0)])
def test_strongly_non_diagonal_gram_matrix(g01):
    h_true = ((0.70 + 0.10j, -0.20 - 0.60j), (-0.45 + 0.30j, 0.15 + 0.35j))
    gd = 32
    snapshot = consistent_snapshot(h_true, gd, g01)
    regs = dict(DEFAULTS, NOISE_INV=0x0400)
    state = reference.clear_tone(4 * ONE, regs["P_MIN"], regs["P_MAX"])
    for step in range(80):
        expected = reference.update(state, snapshot, regs)
        model = fusion.update_tone(state, snapshot, regs)
        assert same_state(model, expected), step
        check_clamped(expected, regs)
        state = expected
    g = np.array([[gd, complex(*g01)], [complex(*g01).conjugate(), gd]])
    for r in range(2):
        h = np.array([complex(*state["h"][r][a]) / 32768 for a in range(2)])
        error = np.abs((h - np.array(h_true[r])) @ g) / gd
        print(f"g01 {g01} row {r}: observed error {error.max():.5f}, h {np.round(h, 3)}")
        assert error.max() < 0.01
    assert state["p01"] != (0, 0)


def test_floor_of_r_and_largest_forgetting_factor():
    # run many windows at 1/r = 16 and 1/lambda = 2 with P_MAX at its largest
    generator = random.Random(23)
    regs = {"NOISE_INV": 0xFFFF, "LAMBDA_INV": 0x3FFFF, "P_MIN": 1, "P_MAX": 0x7FFFFFFF}
    states = [reference.clear_tone(0x7FFFFFFF, 1, 0x7FFFFFFF) for _ in range(4)]
    for window in range(150):
        for index in range(len(states)):
            g01 = gram(generator, 16) if index < 3 else (32, 0)
            c = tuple(tuple((generator.choice((-(1 << 23), (1 << 23) - 1, 0)),
                             generator.choice((-(1 << 23), (1 << 23) - 1, 0))) for _ in range(2)) for _ in range(2))
            snapshot = {"c": c, "g01": g01, "gd": 32}
            expected = reference.update(states[index], snapshot, regs)
            model = fusion.update_tone(states[index], snapshot, regs)
            assert same_state(model, expected), (window, index)
            check_clamped(expected, regs)
            states[index] = expected
    print("P after 150 windows:", [(s["p00"], s["p11"], s["p01"]) for s in states])


@pytest.mark.parametrize("case", ["infinite r", "no Gram matrix"])
def test_long_run_without_pilots(case):
    regs = dict(DEFAULTS, NOISE_INV=0) if case == "infinite r" else dict(DEFAULTS)
    gd = 4 if case == "infinite r" else 0
    snapshot = {"c": (((0, 0), (0, 0)), ((0, 0), (0, 0))), "g01": (0, 0), "gd": gd}
    h = (((1000, -2000), (-30000, 4)), ((77, 0), (131071, -131072)))
    state = {"h": h, "p00": ONE, "p11": ONE // 2, "p01": (ONE // 8, -ONE // 16)}
    previous = state
    for step in range(400):
        expected = reference.update(previous, snapshot, regs)
        model = fusion.update_tone(previous, snapshot, regs)
        assert same_state(model, expected), step
        assert expected["h"] == h
        assert expected["p00"] >= previous["p00"] and expected["p11"] >= previous["p11"]
        check_clamped(expected, regs)
        previous = expected
    assert previous["p00"] == previous["p11"] == regs["P_MAX"]


def test_off_diagonal_clamp_keeps_the_observed_direction():
    regs = {"NOISE_INV": 0x1000, "LAMBDA_INV": round((1 << 17) / 0.9), "P_MIN": 0x10, "P_MAX": ONE}
    p_min = regs["P_MIN"]
    state = {"h": (((0, 0), (0, 0)), ((0, 0), (0, 0))),
             "p00": round(0.995 * ONE), "p11": round(0.995 * ONE), "p01": (-round(0.985 * ONE), 0)}
    h_true = ((0.5 + 0.25j, -0.125 + 0.0j), (0.0 - 0.75j, 0.375 + 0.5j))
    snapshot = consistent_snapshot(h_true, 2, (2, 0))
    for step in range(40):
        trace = {}
        expected = reference.update(state, snapshot, regs, trace)
        model = fusion.update_tone(state, snapshot, regs)
        assert same_state(model, expected), step
        assert trace["det"] >= 1 << 16

        # check P - p_min I positive semi-definite and [1 1] P non-zero
        p00, p11 = expected["p00"], expected["p11"]
        p01 = complex(*expected["p01"])
        assert p00 >= p_min and p11 >= p_min
        assert abs(p01) ** 2 <= (p00 - p_min) * (p11 - p_min)
        assert p00 + p01.conjugate() != 0 and p01 + p11 != 0
        state = expected

    # expect the sum of both columns, which G observes, to reach the truth
    for r in range(2):
        h = sum(complex(*state["h"][r][a]) for a in range(2)) / 32768
        print(f"row {r}: h0 + h1 = {h:.5f}, truth {sum(h_true[r]):.5f}")
        assert abs(h - sum(h_true[r])) < 0.005


def test_equal_clamps_zero_the_off_diagonal():
    # with P_MIN = P_MAX the bound B is zero after every update
    regs = dict(DEFAULTS, P_MIN=ONE, P_MAX=ONE)
    state = reference.clear_tone(ONE, ONE, ONE)
    snapshot = consistent_snapshot(((0.3, 0.1j), (0.2, -0.4)), 4, (2, 2))
    expected = reference.update(state, snapshot, regs)
    assert expected["p01"] == (0, 0) and expected["p00"] == expected["p11"] == ONE
    model = fusion.update_tone(state, snapshot, regs)
    assert same_state(model, expected)


@pytest.mark.parametrize("p_init, p_min, p_max, expected", [
    (0x01000000, 0x10, 0x10000000, 0x01000000),
    (0x7FFFFFFF, 0x10, 0x10000000, 0x10000000),
    (0x00000004, 0x10, 0x10000000, 0x10),
    (0, 0, 0x10000000, 1),
])
def test_clear_values(p_init, p_min, p_max, expected):
    regs = {"P_INIT": p_init, "P_MIN": p_min, "P_MAX": p_max}
    state = fusion.clear_state(regs)
    assert np.all(state["p00"] == expected) and np.all(state["p11"] == expected)
    assert state["p00"].shape == (153,)
    for name in ("p01_re", "p01_im", "h_re", "h_im"):
        assert not np.any(state[name]), name

    model = core.CoreModel(regs)
    assert np.all(model.state["p00"] == expected) and np.all(model.state["p11"] == expected)
    assert not np.any(model.state["h_re"]) and not np.any(model.state["p01_re"])


def test_reset_values_after_reset():
    model = core.CoreModel()
    assert np.all(model.state["p00"] == 0x01000000) and np.all(model.state["p11"] == 0x01000000)
    assert model.slots_done == 0 and model.windows_done == 0
