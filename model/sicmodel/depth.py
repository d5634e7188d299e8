"""Cancellation depth from the model's outputs."""

import numpy as np

from . import demodulator, frame, modulator


def _ratio_db(numerator, denominator):
    numerator = float(numerator)
    denominator = float(denominator)
    if denominator == 0.0:
        return float("inf")
    return 10.0 * np.log10(numerator / denominator)


def measured_cells(slots, guard_mask, first_slot, guard=False):
    """Boolean (slots, 14): non-guard (or guard) symbols from first_slot on."""
    mask = np.zeros((slots, frame.SYMBOLS), dtype=bool)
    symbols = modulator.guard_symbols(guard_mask)
    mask[first_slot:] = symbols if guard else ~symbols
    return mask


def leakage_depth(y, e, cells, uplink_start, uplink_length, tones=None):
    """10 log10(sum |y|^2 / sum |e|^2) over tones outside the uplink subband.

    y and e are complex (slots, 14, 612, 2): demodulated tones and the result
    extracted over all 612 tones.  cells selects the symbols (measured_cells)
    and tones, if given, is a boolean (612,) mask that narrows the tones.
    """
    tones = np.ones(frame.TONES, dtype=bool) if tones is None else np.array(tones, dtype=bool)
    tones[uplink_start:uplink_start + uplink_length] = False
    y_sel = y[cells][:, tones]
    e_sel = e[cells][:, tones]
    return _ratio_db(np.sum(np.abs(y_sel) ** 2), np.sum(np.abs(e_sel) ** 2))


def subband_depth(y, e, u, cells, uplink_start, uplink_length):
    """10 log10(sum |y - u|^2 / sum |e - u|^2) over the uplink subband.

    u is the leakage-free receive signal (uplink plus noise) through the same
    demodulator, complex (slots, 14, 612, 2).
    """
    tones = slice(uplink_start, uplink_start + uplink_length)
    y_sel = y[cells][:, tones]
    e_sel = e[cells][:, tones]
    u_sel = u[cells][:, tones]
    return _ratio_db(np.sum(np.abs(y_sel - u_sel) ** 2), np.sum(np.abs(e_sel - u_sel) ** 2))


def clean_tones(clean_capture, slots, window_offset):
    """Demodulate the leakage-free capture with the core's demodulator."""
    return demodulator.demodulate(clean_capture, slots, window_offset)
