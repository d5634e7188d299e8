"""Pilot cross-correlation estimator of both receive antennas."""

import numpy as np

from . import frame, pilots
from .arith import check_bound


class Estimator:
    """Accumulates c_{r,a}(j) and G01(j) over a window of W guard symbols."""

    def __init__(self, window_length):
        self.window_length = window_length
        self.restart()

    def restart(self):
        """Discard the open window."""
        self.count = 0
        self.c_re = np.zeros((2, 2, frame.PILOT_TONES), dtype=np.int64)
        self.c_im = np.zeros_like(self.c_re)
        self.g01_re = np.zeros(frame.PILOT_TONES, dtype=np.int64)
        self.g01_im = np.zeros_like(self.g01_re)

    def add_guard_symbol(self, y, slot, symbol):
        """Accumulate one guard symbol; y is complex (612, 2) receive tones.

        Returns the snapshot when this symbol closes the window, else None.
        """
        unit = pilots.unit_pilots(slot, symbol)
        u_re = np.real(unit).astype(np.int64)
        u_im = np.imag(unit).astype(np.int64)
        pilot_y = y[frame.PILOT_POSITIONS].T
        y_re = np.real(pilot_y).astype(np.int64)
        y_im = np.imag(pilot_y).astype(np.int64)

        # accumulate y conj(u_a)
        for a in range(2):
            self.c_re[:, a] += y_re * u_re[a] + y_im * u_im[a]
            self.c_im[:, a] += y_im * u_re[a] - y_re * u_im[a]

        # accumulate u_0 conj(u_1)
        self.g01_re += u_re[0] * u_re[1] + u_im[0] * u_im[1]
        self.g01_im += u_im[0] * u_re[1] - u_re[0] * u_im[1]
        for value in (self.c_re, self.c_im):
            check_bound(value, 23, "c accumulator")
        for value in (self.g01_re, self.g01_im):
            check_bound(value, 6, "G01 accumulator")

        self.count += 1
        if self.count < self.window_length:
            return None
        snapshot = {
            "c_re": self.c_re.copy(), "c_im": self.c_im.copy(),
            "g01_re": self.g01_re.copy(), "g01_im": self.g01_im.copy(),
            "gd": 2 * self.window_length,
        }
        self.restart()
        return snapshot
