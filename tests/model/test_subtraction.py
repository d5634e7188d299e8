# Subtraction and word packing tests

import numpy as np

import reference
from sicmodel import core, subtraction


def random_set(generator, limit=1 << 17):
    shape = (2, 2, 612)
    return generator.integers(-limit, limit, shape), generator.integers(-limit, limit, shape)


def test_subtraction_matches_the_written_rule():
    generator = np.random.default_rng(40)
    for start, length, limit in ((0, 612, 1 << 17), (255, 102, 1 << 17), (611, 1, 1 << 17), (100, 300, 1 << 12)):
        coefficients = random_set(generator, limit)
        y = generator.integers(-32768, 32768, (612, 2)) + 1j * generator.integers(-32768, 32768, (612, 2))
        x = generator.integers(-32768, 32768, (612, 2)) + 1j * generator.integers(-32768, 32768, (612, 2))
        expected = reference.subtract(y, x, [[list(zip(coefficients[0][r, a].tolist(), coefficients[1][r, a].tolist()))
                                              for a in range(2)] for r in range(2)], start, length)
        model = subtraction.subtract(y[None], x[None], coefficients, start, length)[0]
        assert np.array_equal(model, expected), (start, length)


def test_subtraction_saturates():
    # subtract -4 x and 4j x from large y, which leaves values beyond 16 bits
    h_re = np.zeros((2, 2, 612), dtype=np.int64)
    h_im = np.zeros_like(h_re)
    h_re[0, 0] = -4 * 32768
    h_im[1, 1] = 4 * 32768 - 1
    y = np.full((612, 2), 30000 - 30000j)
    x = np.full((612, 2), 20000 + 20000j)
    out = subtraction.subtract(y, x, (h_re, h_im), 0, 612)
    assert np.all(out[:, 0] == 32767 + 32767j)
    v = 131071 * (-20000 + 20000j)
    row = complex(reference.sat(30000 - reference.rhu(int(v.real), 15), 16),
                  reference.sat(-30000 - reference.rhu(int(v.imag), 15), 16))
    assert row == 32767 - 32768j
    assert np.all(out[:, 1] == row)


def test_word_packing():
    values = np.array([1 - 2j, -32768 + 32767j, 0, -1 - 1j])
    words = core.pack_words(values)
    assert words.tolist() == [0xFFFE0001, 0x7FFF8000, 0, 0xFFFFFFFF]
    assert np.array_equal(core.unpack_words(words), values)
