# Interpolation tests

import random

import numpy as np

import reference
from sicmodel import fusion


def test_linear_ramp_is_reproduced():
    # h(j) = 4j on re and -4j on im gives exactly t and -t
    h = np.array([4 * j - 4j * j for j in range(153)])
    coefficients = fusion.interpolate(h)
    assert coefficients.shape == (612,)
    t = np.arange(608)
    assert np.array_equal(coefficients[:608], t - 1j * t)
    assert np.all(coefficients[608:] == 608 - 608j)


def test_weights_and_negative_ties():
    h = np.zeros(153, dtype=np.complex128)
    h[10], h[11] = 0, -2 - 1j
    coefficients = fusion.interpolate(h)

    # check (4 - d) h(10) + d h(11) rounded half up by 2 bits
    assert coefficients[40] == 0
    assert coefficients[41] == complex(reference.rhu(-2, 2), reference.rhu(-1, 2)) == 0
    assert coefficients[42] == complex(reference.rhu(-4, 2), reference.rhu(-2, 2)) == -1 + 0j
    assert coefficients[43] == complex(reference.rhu(-6, 2), reference.rhu(-3, 2)) == -1 - 1j
    assert coefficients[44] == -2 - 1j


def test_random_rows_match_the_written_rule():
    generator = random.Random(30)
    for _ in range(20):
        pairs = [(generator.randint(-(1 << 17), (1 << 17) - 1), generator.randint(-(1 << 17), (1 << 17) - 1))
                 for _ in range(153)]
        expected = reference.interpolate(pairs)
        h = np.array([re + 1j * im for re, im in pairs])
        model = fusion.interpolate(h)
        assert [(int(v.real), int(v.imag)) for v in model] == expected

        # check the array form on a stack of rows
        real, imag = fusion.interpolate_parts(np.array([[p[0] for p in pairs]] * 2),
                                              np.array([[p[1] for p in pairs]] * 2))
        assert real.shape == (2, 612)
        assert [(int(a), int(b)) for a, b in zip(real[1], imag[1])] == expected


def test_edge_tones_take_the_last_pilot():
    h = np.zeros(153, dtype=np.complex128)
    h[151] = 1000 + 1000j
    h[152] = -5000 + 300j
    coefficients = fusion.interpolate(h)
    assert np.all(coefficients[608:612] == -5000 + 300j)
    assert coefficients[607] == complex(reference.rhu(1000 + 3 * -5000, 2), reference.rhu(1000 + 3 * 300, 2))
    assert coefficients[604] == 1000 + 1000j
