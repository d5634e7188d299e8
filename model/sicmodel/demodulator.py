"""Receive demodulator: symbol windows and the forward transform."""

import numpy as np

from . import fft, frame


def window_indices(slots, window_offset):
    """Capture sample index of every window sample, shape (slots, 14, 1024)."""
    starts = np.array([[frame.symbol_start(s, m) + frame.prefix_length(m) - window_offset
                        for m in range(frame.SYMBOLS)] for s in range(slots)])
    return starts[..., None] + np.arange(frame.SIZE)


def demodulate(capture, slots, window_offset):
    """Receive tones y_r(t) from a capture (slots * 15,360, 2) complex.

    Returns complex (slots, 14, 612, 2) of integer values, receive antenna last.
    """
    capture = np.asarray(capture)
    assert capture.shape == (slots * frame.SLOT_SAMPLES, 2), capture.shape
    index = window_indices(slots, window_offset)
    windows = np.moveaxis(capture[index], -1, -2)
    real, imag = fft.fft1024_parts(np.real(windows).astype(np.int64), np.imag(windows).astype(np.int64))
    bins = frame.tone_bins()
    y = real[..., bins] + 1j * imag[..., bins]
    return np.swapaxes(y, -1, -2)
