"""Frame numerology shared by the modulator and the demodulator."""

import numpy as np

SIZE = 1024
TONES = 612
HALF_TONES = 306
PILOT_TONES = 153
SYMBOLS = 14
SLOT_SAMPLES = 15360


def prefix_length(symbol):
    """cp(m): 88 samples for symbol 0, 72 otherwise."""
    return 88 if symbol == 0 else 72


def symbol_start(slot, symbol):
    """S(s, m), the first prefix sample of a symbol within the burst."""
    if symbol == 0:
        return SLOT_SAMPLES * slot
    return SLOT_SAMPLES * slot + 1112 + 1096 * (symbol - 1)


def tone_bins():
    """b(t) = (t - 306) mod 1,024 for t = 0..611."""
    return (np.arange(TONES) - HALF_TONES) % SIZE


PILOT_POSITIONS = 4 * np.arange(PILOT_TONES)
