"""Tone source with pilot insertion and the downlink modulator."""

import numpy as np

from . import fft, frame, pilots


def guard_symbols(guard_mask):
    """Booleans for symbols 0..13 of a slot, True where the mask bit is set."""
    return np.array([(guard_mask >> m) & 1 == 1 for m in range(frame.SYMBOLS)])


def transmitted_tones(tones, guard_mask):
    """X_a(t) of every symbol: host tones, or pilots and zeros in guard symbols.

    tones: complex (slots, 14, 612, 2) host tones, antenna last.
    Returns complex (slots, 14, 612, 2) of integer values.
    """
    tones = np.array(tones, dtype=np.complex128)
    slots = tones.shape[0]
    guard = guard_symbols(guard_mask)
    result = tones.copy()
    for m in np.nonzero(guard)[0]:
        result[:, m] = 0
        unit = pilots.unit_pilots_block(np.arange(slots), np.full(slots, m))
        result[:, m, frame.PILOT_POSITIONS, :] = pilots.PILOT_AMPLITUDE * np.swapaxes(unit, -1, -2)
    return result


def modulate_symbols(x):
    """Inverse transform of complex tones (slots, 14, 612, 2).

    Returns int64 (re, im) of shape (slots, 14, 2, 1024): time samples of each
    symbol body per transmitter.
    """
    slots = x.shape[0]
    bins_re = np.zeros((slots, frame.SYMBOLS, 2, frame.SIZE), dtype=np.int64)
    bins_im = np.zeros_like(bins_re)
    bins = frame.tone_bins()
    bins_re[..., bins] = np.real(np.swapaxes(x, -1, -2)).astype(np.int64)
    bins_im[..., bins] = np.imag(np.swapaxes(x, -1, -2)).astype(np.int64)
    return fft.fft1024_parts(bins_re, bins_im, inverse=True)


def add_prefix(body_re, body_im):
    """Burst samples (slots * 15,360, 2) complex from symbol bodies with prefixes."""
    slots = body_re.shape[0]
    out = np.zeros((slots * frame.SLOT_SAMPLES, 2), dtype=np.complex128)
    body = body_re + 1j * body_im
    for m in range(frame.SYMBOLS):
        cp = frame.prefix_length(m)
        symbol = np.concatenate((body[:, m, :, frame.SIZE - cp:], body[:, m]), axis=-1)
        for s in range(slots):
            start = frame.symbol_start(s, m)
            out[start:start + cp + frame.SIZE] = symbol[s].T
    return out
