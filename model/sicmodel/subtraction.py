"""Leakage subtraction and subband extraction."""

import numpy as np

from .arith import rhu, sat


def subtract(y, x, coefficients, start, length):
    """Cancel the leakage of symbols that share one coefficient set.

    y: complex (..., 612, 2) receive tones, receive antenna last.
    x: complex (..., 612, 2) transmitted tones, transmitter last.
    coefficients: int64 (re, im), each (2, 2, 612) indexed [r, a, t].
    Returns complex (..., length, 2) for tones start .. start + length - 1.
    """
    h_re, h_im = coefficients
    x_re = np.real(x).astype(np.int64)
    x_im = np.imag(x).astype(np.int64)
    y_re = np.real(y).astype(np.int64)
    y_im = np.imag(y).astype(np.int64)
    tones = slice(start, start + length)
    out = np.zeros(y.shape[:-2] + (length, 2), dtype=np.complex128)
    for r in range(2):
        v_re = sum(h_re[r, a, tones] * x_re[..., tones, a] - h_im[r, a, tones] * x_im[..., tones, a] for a in range(2))
        v_im = sum(h_re[r, a, tones] * x_im[..., tones, a] + h_im[r, a, tones] * x_re[..., tones, a] for a in range(2))
        e_re = sat(y_re[..., tones, r] - rhu(v_re, 15), 16)
        e_im = sat(y_im[..., tones, r] - rhu(v_im, 15), 16)
        out[..., r] = e_re + 1j * e_im
    return out
