"""Radix-2^2 transform of 1,024 points, bit-exact to the core."""

import math

import numpy as np

from .arith import rhu, sat

SIZE = 1024
STAGES = 10
SHIFTS = (1, 0, 1, 0, 1, 0, 1, 0, 1, 0)
WORD_BITS = 18
TWIDDLE_ONE = 65536


def _twiddle_table():
    cosine = np.zeros(SIZE, dtype=np.int64)
    sine = np.zeros(SIZE, dtype=np.int64)
    for q in range(SIZE):
        for table, value in ((cosine, math.cos), (sine, math.sin)):
            exact = TWIDDLE_ONE * value(2 * math.pi * q / SIZE)
            # reject a value near a tie, which would round differently elsewhere
            assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, q
            table[q] = int(math.floor(exact + 0.5))
    return cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = _twiddle_table()


def twiddle_table():
    """C(q) and S(q) for q = 0..1023 as int64 arrays (1.0 = 65,536)."""
    return TWIDDLE_COS.copy(), TWIDDLE_SIN.copy()


def bit_reverse(index, bits=10):
    """rev10 of an int or an int array."""
    index = np.asarray(index)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


BIT_REVERSED = bit_reverse(np.arange(SIZE))


def _twiddle_indices(pair):
    quarter = SIZE // 4 ** (pair + 1)
    half = np.arange(2)[:, None, None]
    k2 = np.arange(2)[None, :, None]
    n3 = np.arange(quarter)[None, None, :]
    return n3 * (half + 2 * k2) * 4 ** pair


_TWIDDLE_Q = [_twiddle_indices(pair) for pair in range(4)]


def _round_stage(value, stage):
    return sat(rhu(value, SHIFTS[stage]), WORD_BITS)


def fft1024_parts(real, imag, inverse=False):
    """Transform int arrays (..., 1024) of real and imaginary parts.

    Inputs must be 16-bit values.  Returns (real, imag) int64 arrays of the
    16-bit outputs in natural order (bin order for the forward transform,
    sample order for the inverse).
    """
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    assert real.shape == imag.shape and real.shape[-1] == SIZE
    assert real.min(initial=0) >= -32768 and real.max(initial=0) <= 32767
    assert imag.min(initial=0) >= -32768 and imag.max(initial=0) <= 32767
    batch = real.shape[:-1]

    for pair in range(5):
        block = SIZE // 4 ** pair
        quarter = block // 4
        shape = batch + (SIZE // block, 2, 2, quarter)
        real = real.reshape(shape)
        imag = imag.reshape(shape)

        # run stage 2p
        a_re, b_re = real[..., 0, :, :], real[..., 1, :, :]
        a_im, b_im = imag[..., 0, :, :], imag[..., 1, :, :]
        real = np.stack((_round_stage(a_re + b_re, 2 * pair), _round_stage(a_re - b_re, 2 * pair)), axis=-3)
        imag = np.stack((_round_stage(a_im + b_im, 2 * pair), _round_stage(a_im - b_im, 2 * pair)), axis=-3)

        # rotate by -j or +j
        b_re = real[..., :, 1, :].copy()
        b_im = imag[..., :, 1, :].copy()
        if inverse:
            b_re[..., 1, :], b_im[..., 1, :] = -imag[..., 1, 1, :], real[..., 1, 1, :]
        else:
            b_re[..., 1, :], b_im[..., 1, :] = imag[..., 1, 1, :], -real[..., 1, 1, :]
        a_re, a_im = real[..., :, 0, :], imag[..., :, 0, :]

        # run stage 2p + 1
        stage = 2 * pair + 1
        real = np.stack((_round_stage(a_re + b_re, stage), _round_stage(a_re - b_re, stage)), axis=-2)
        imag = np.stack((_round_stage(a_im + b_im, stage), _round_stage(a_im - b_im, stage)), axis=-2)

        # apply the twiddles
        if pair < 4:
            q = _TWIDDLE_Q[pair]
            cosine = TWIDDLE_COS[q]
            sine = -TWIDDLE_SIN[q] if not inverse else TWIDDLE_SIN[q]
            product_re = real * cosine - imag * sine
            product_im = real * sine + imag * cosine
            real = sat(rhu(product_re, 16), WORD_BITS)
            imag = sat(rhu(product_im, 16), WORD_BITS)

    real = real.reshape(batch + (SIZE,))[..., BIT_REVERSED]
    imag = imag.reshape(batch + (SIZE,))[..., BIT_REVERSED]
    return sat(real, 16), sat(imag, 16)


def fft1024(x, inverse=False):
    """Transform a complex array (..., 1024) whose parts are 16-bit integers.

    Returns a complex128 array of integer values (exact: every value is far
    below 2^53).  inverse selects W(q) = C(q) + j S(q) and +j in the rotator.
    """
    x = np.asarray(x)
    real = np.real(x)
    imag = np.imag(x)
    assert np.all(real == np.round(real)) and np.all(imag == np.round(imag))
    out_re, out_im = fft1024_parts(real.astype(np.int64), imag.astype(np.int64), inverse)
    return out_re + 1j * out_im


def write_twiddle_rom(directory, command):
    """Write the twiddle ROM as a SystemVerilog package and a $readmemh file.

    The hex file holds one 36-bit word per line for q = 0..1023, S(q) in bits
    35:18 and C(q) in bits 17:0, both 18-bit two's complement.
    """
    import pathlib

    directory = pathlib.Path(directory)
    mask = (1 << WORD_BITS) - 1
    lines = [f"{((int(s) & mask) << 18) | (int(c) & mask):09x}" for c, s in zip(TWIDDLE_COS, TWIDDLE_SIN)]
    (directory / "sic_twiddle_rom.hex").write_text("\n".join(lines) + "\n")

    def entries(table):
        words = []
        for value in reversed(table):
            value = int(value)
            words.append(f"-18'sd{-value}" if value < 0 else f"18'sd{value}")
        rows = [", ".join(words[i:i + 8]) for i in range(0, SIZE, 8)]
        return ",\n    ".join(rows)

    text = (
        "// Twiddle ROM\n"
        f"// Generated by {command}; do not edit.\n"
        "// C(q) = round(65536 cos(2 pi q / 1024)), S(q) = round(65536 sin(2 pi q / 1024)).\n"
        "\n"
        "package sic_twiddle_pkg;\n"
        "\n"
        "  localparam int TWIDDLE_SIZE = 1024;\n"
        "\n"
        "  // Tables as flat vectors\n"
        "  // Icarus Verilog takes no array parameter, packed or unpacked, so each table is one vector with\n"
        "  // C(q) or S(q) in bits 18q + 17 to 18q, listed from q = 1023 down to q = 0.\n"
        "  localparam logic [18*TWIDDLE_SIZE-1:0] TWIDDLE_COS_TABLE = {\n"
        f"    {entries(TWIDDLE_COS)}\n"
        "  };\n"
        "\n"
        "  localparam logic [18*TWIDDLE_SIZE-1:0] TWIDDLE_SIN_TABLE = {\n"
        f"    {entries(TWIDDLE_SIN)}\n"
        "  };\n"
        "\n"
        "  function automatic logic signed [17:0] twiddle_cosine(int q);\n"
        "    return TWIDDLE_COS_TABLE[18*q +: 18];\n"
        "  endfunction\n"
        "\n"
        "  function automatic logic signed [17:0] twiddle_sine(int q);\n"
        "    return TWIDDLE_SIN_TABLE[18*q +: 18];\n"
        "  endfunction\n"
        "\n"
        "endpackage\n"
    )
    (directory / "sic_twiddle_pkg.sv").write_text(text)
