# Transform tests

import math

import numpy as np
import pytest

import reference
from sicmodel import arith, fft


def random_words(seed, shape, bits=16):
    rng = np.random.default_rng(seed)
    low, high = -2 ** (bits - 1), 2 ** (bits - 1)
    return rng.integers(low, high, shape), rng.integers(low, high, shape)


def test_rhu_rounds_ties_up_on_negative_values():
    # check the operator on every tie from -9.5 to 9.5 at shift 1, and others
    cases = [(-5, 1, -2), (-3, 1, -1), (-1, 1, 0), (1, 1, 1), (5, 1, 3), (-6, 2, -1), (-2, 2, 0),
             (-10, 2, -2), (6, 2, 2), (-12, 3, -1), (-4, 3, 0), (-7, 0, -7), (7, 0, 7), (-3, 2, -1)]
    for x, shift, expected in cases:
        assert arith.rhu(x, shift) == expected, (x, shift)
    for x in range(-19, 20, 2):
        assert arith.rhu(x, 1) == math.floor((x + 1) / 2)
    values = np.arange(-4096, 4096, dtype=np.int64)
    for shift in (1, 2, 5, 11):
        expected = np.array([(v + 2 ** (shift - 1)) // 2 ** shift for v in values.tolist()])
        assert np.array_equal(arith.rhu(values, shift), expected)


def test_sat_and_trz():
    assert arith.sat(131072, 18) == 131071
    assert arith.sat(-131073, 18) == -131072
    assert arith.sat(-131072, 18) == -131072
    assert arith.sat(32768, 16) == 32767
    assert arith.sat(-32769, 16) == -32768
    assert arith.sat(-5, 16) == -5
    values = np.array([-40000, -32768, -1, 0, 32767, 40000])
    assert arith.sat(values, 16).tolist() == [-32768, -32768, -1, 0, 32767, 32767]
    assert arith.trz(-7, 1) == -3
    assert arith.trz(7, 1) == 3
    assert arith.trz(-1, 1) == 0
    assert arith.trz(-8, 2) == -2
    assert arith.trz(np.array([-7, 7, -9]), 2).tolist() == [-1, 1, -2]


def test_twiddle_table():
    cosine, sine = fft.twiddle_table()
    assert len(cosine) == 1024 and len(sine) == 1024
    for q in range(1024):
        exact_c = 65536 * math.cos(2 * math.pi * q / 1024)
        exact_s = 65536 * math.sin(2 * math.pi * q / 1024)
        assert abs(int(cosine[q]) - exact_c) < 0.5, q
        assert abs(int(sine[q]) - exact_s) < 0.5, q
        assert (int(cosine[q]), int(sine[q])) == reference.twiddle(q)
        assert -2 ** 17 <= cosine[q] < 2 ** 17 and -2 ** 17 <= sine[q] < 2 ** 17
    assert (cosine[0], sine[0]) == (65536, 0)
    assert (cosine[128], sine[128]) == (46341, 46341)
    assert (cosine[256], sine[256]) == (0, 65536)
    assert (cosine[512], sine[512]) == (-65536, 0)
    assert (cosine[765], sine[765]) == (-1206, -65525)
    assert (cosine[1], sine[1]) == (65535, 402)


def test_bit_reverse():
    for i in (0, 1, 2, 3, 512, 1023, 0x155, 0x2AA, 37):
        assert int(fft.bit_reverse(i)) == reference.rev10(i)
    assert fft.bit_reverse(np.arange(1024)).tolist() == [reference.rev10(i) for i in range(1024)]


def test_reference_schedule_is_a_scaled_dft():
    # check the transcription itself against a floating-point DFT over 32
    real, imag = random_words(3, (4, 1024), bits=12)
    x = real + 1j * imag
    for inverse in (False, True):
        out_re, out_im = reference.transform(real, imag, inverse)
        ideal = (np.fft.ifft(x) * 1024 if inverse else np.fft.fft(x)) / 32
        error = np.abs(out_re + 1j * out_im - ideal)
        rms = np.sqrt(np.mean(error ** 2))
        print(f"inverse={inverse} error rms {rms:.2f}, largest {error.max():.2f} LSB, signal rms 1,670")

        # Allow about 16 LSB in a few outputs, because round half up is biased and its
        # bias collects in output 0 and a few others
        assert rms < 3 and error.max() < 32


@pytest.mark.parametrize("inverse", [False, True])
def test_schedule_matches_random_inputs(inverse):
    real, imag = random_words(11 + inverse, (24, 1024))
    # add small, tie-heavy and extreme vectors
    real[0], imag[0] = 0, 0
    real[1], imag[1] = -1, 1
    real[2], imag[2] = np.where(np.arange(1024) % 2, -3, 5), -5
    real[3], imag[3] = -32768, -32768
    real[4], imag[4] = 32767, -32768
    expected_re, expected_im = reference.transform(real, imag, inverse)
    model_re, model_im = fft.fft1024_parts(real, imag, inverse=inverse)
    mismatched = np.argwhere((model_re != expected_re) | (model_im != expected_im))
    print(f"inverse={inverse}: {len(mismatched)} mismatched words of {real.size}")
    assert len(mismatched) == 0, mismatched[:8]

    # check the complex form on one vector
    model = fft.fft1024(real[5] + 1j * imag[5], inverse=inverse)
    assert np.array_equal(model, expected_re[5] + 1j * expected_im[5])


def test_small_inputs_hit_negative_ties():
    # isolate values of -1 and -3, which the first stage halves to ties
    real = np.zeros((3, 1024), dtype=np.int64)
    imag = np.zeros((3, 1024), dtype=np.int64)
    real[0, 0] = -1
    real[1, 0], real[1, 512] = -3, 0
    imag[2, 7], real[2, 519] = -5, -1
    for inverse in (False, True):
        expected = reference.transform(real, imag, inverse)
        model = fft.fft1024_parts(real, imag, inverse=inverse)
        assert np.array_equal(model[0], expected[0]) and np.array_equal(model[1], expected[1])

    # follow -1 through: the first stage gives RHU(-1, 1) = 0 in both halves
    model_re, model_im = fft.fft1024_parts(real[:1], imag[:1])
    assert not model_re.any() and not model_im.any()


def test_forward_then_inverse_of_a_tone():
    n = np.arange(1024)
    amplitude = 900
    for k in (1, 37, 306, 511, 700, 1000):
        tone = amplitude * np.exp(2j * np.pi * k * n / 1024)
        tone = np.round(tone.real) + 1j * np.round(tone.imag)

        # expect gain 1,024 / 32 on the forward transform, at bin k
        spectrum = fft.fft1024(tone)
        peak = int(np.argmax(np.abs(spectrum)))
        assert peak == k
        assert abs(spectrum[k] - 32 * amplitude) <= 0.01 * 32 * amplitude, spectrum[k]
        others = np.delete(spectrum, k)
        assert np.abs(others).max() <= 16, np.abs(others).max()

        # expect the inverse to give the tone back at gain 1
        back = fft.fft1024(spectrum, inverse=True)
        error = np.abs(back - tone)
        rms = np.sqrt(np.mean(error ** 2))
        print(f"bin {k}: peak {spectrum[k]}, round-trip error rms {rms:.2f}, largest {error.max():.2f}")
        assert rms <= 2 and error.max() <= 10


def test_inverse_of_one_bin_is_a_tone_over_32():
    bins = np.zeros(1024, dtype=np.complex128)
    bins[5] = 8192 + 8192j
    samples = fft.fft1024(bins, inverse=True)
    n = np.arange(1024)
    ideal = (8192 + 8192j) / 32 * np.exp(2j * np.pi * 5 * n / 1024)
    assert np.abs(samples - ideal).max() <= 2


@pytest.mark.parametrize("inverse", [False, True])
def test_full_scale_clipped_input_saturates(inverse):
    n = np.arange(1024)
    vectors = {
        "constant": (np.full(1024, 32767), np.full(1024, 32767)),
        "negative": (np.full(1024, -32768), np.full(1024, -32768)),
        "clipped tone": tuple(np.clip(np.round(part * 65536), -32768, 32767).astype(np.int64)
                              for part in (np.cos(2 * np.pi * 9 * n / 1024), np.sin(2 * np.pi * 9 * n / 1024))),
        "signs": tuple(np.where(np.random.default_rng(5).integers(0, 2, 1024) == 1, 32767, -32768)
                       for _ in range(2)),
    }
    for name, (real, imag) in vectors.items():
        expected_re, expected_im = reference.transform(real, imag, inverse)
        model_re, model_im = fft.fft1024_parts(real, imag, inverse=inverse)
        assert np.array_equal(model_re, expected_re), name
        assert np.array_equal(model_im, expected_im), name

        # check that every large ideal bin keeps its sign, so nothing wrapped
        x = real + 1j * imag
        ideal = (np.fft.ifft(x) * 1024 if inverse else np.fft.fft(x)) / 32
        for model_part, ideal_part in ((model_re, ideal.real), (model_im, ideal.imag)):
            large = np.abs(ideal_part) > 40000
            assert np.all(np.sign(model_part[large]) == np.sign(ideal_part[large])), name
            assert np.all(np.abs(model_part[large]) >= 32767), name
        print(f"{name}: {int(np.sum(np.abs(ideal.real) > 40000))} saturated real bins")

    # expect the constant to land on bin 0 as the positive or negative limit
    real, imag = vectors["constant"]
    model_re, model_im = fft.fft1024_parts(real, imag, inverse=inverse)
    assert (model_re[0], model_im[0]) == (32767, 32767)
    assert not model_re[1:].any() and not model_im[1:].any()
    real, imag = vectors["negative"]
    model_re, model_im = fft.fft1024_parts(real, imag, inverse=inverse)
    assert (model_re[0], model_im[0]) == (-32768, -32768)
