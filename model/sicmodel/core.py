"""Whole-core model with the state that persists between bursts."""

import numpy as np

from . import demodulator, frame, fusion, modulator, registers
from .estimator import Estimator
from .subtraction import subtract


def pack_words(values):
    """Complex integer values to 32-bit words, I in bits 15:0, Q in 31:16."""
    values = np.asarray(values)
    real = np.real(values).astype(np.int64)
    imag = np.imag(values).astype(np.int64)
    for part in (real, imag):
        assert part.min(initial=0) >= -32768 and part.max(initial=0) <= 32767
    return ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)).astype(np.uint32)


def unpack_words(words):
    """32-bit words to complex values of integer parts."""
    words = np.asarray(words, dtype=np.int64)
    real = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real + 1j * imag


class CoreModel:
    """Bit-exact model of the canceller core.

    The fusion state, the coefficient banks, the processed-slot count and the
    window count persist between calls, as they do in the core.  A new model
    starts as a core after reset, cleared with the P_INIT, P_MIN and P_MAX of
    regs (the reset values if regs is None).
    """

    def __init__(self, regs=None):
        self.shadow = None
        self.slots_done = 0
        self.windows_done = 0
        self.banks = fusion.CoefficientBanks()
        self.taps = None
        self.clear(regs)

    def clear(self, regs=None):
        """Run a clear with P_INIT, P_MIN and P_MAX as currently written."""
        values = registers.written(regs)
        self.state = fusion.clear_state(values)
        self.banks.clear()

    def arm(self, regs, slots):
        """Take the shadow copy of the registers, as a modulate step does."""
        self.shadow = registers.shadow_copy(regs, slots)
        return self.shadow

    def modulate(self, tones, regs, slots):
        """Modulate step: returns transmit samples, complex (slots * 15,360, 2)."""
        shadow = self.arm(regs, slots)
        slots = shadow["SLOTS"]
        tones = self._check_tones(tones, slots)
        x = modulator.transmitted_tones(tones, shadow["GUARD_MASK"])
        body_re, body_im = modulator.modulate_symbols(x)
        return modulator.add_prefix(body_re, body_im)

    def cancel(self, capture, tones, regs=None, slots=None, abort_at=None):
        """Cancel step: returns the result, complex (slots, 14, L, 2).

        The step uses the shadow copy of the last modulate step.  Passing regs
        (and slots) takes a new copy first, which the core itself never does;
        it is meant for runs that skip the modulate step.  abort_at = (slot,
        symbol) stops before that symbol: the open window is discarded, the
        unfinished slot is not counted and its result and later ones are zero.
        Intermediate values are left in self.taps.
        """
        if regs is not None:
            self.arm(regs, slots if slots is not None else len(tones))
        if self.shadow is None:
            raise RuntimeError("cancel needs the shadow copy of a modulate step")
        shadow = self.shadow
        slots = shadow["SLOTS"]
        tones = self._check_tones(tones, slots)
        start, length = shadow["SUBBAND_START"], shadow["SUBBAND_LEN"]

        y = demodulator.demodulate(capture, slots, shadow["WINDOW_OFFSET"])
        x = modulator.transmitted_tones(tones, shadow["GUARD_MASK"])
        guard = modulator.guard_symbols(shadow["GUARD_MASK"])
        estimator = Estimator(shadow["WINDOW_LEN"])
        result = np.zeros((slots, frame.SYMBOLS, length, 2), dtype=np.complex128)
        taps = {"y": y, "x": x, "windows": [], "promotions": [], "slot_sets": [], "slot_applied": [],
                "aborted": False}
        self.taps = taps

        for s in range(slots):
            count = self.slots_done
            if abort_at is not None and (s, 0) >= tuple(abort_at):
                taps["aborted"] = True
                break
            promoted = self.banks.slot_start(count)
            if promoted is not None:
                taps["promotions"].append({"slot": s, "count": count, "effective": promoted})
            taps["slot_sets"].append(self.banks.in_use)
            taps["slot_applied"].append(self.banks.applied)

            # subtract with the set in use for the whole slot
            result[s] = subtract(y[s], x[s], self.banks.in_use, start, length)

            for m in range(frame.SYMBOLS):
                if abort_at is not None and (s, m) >= tuple(abort_at):
                    result[s, m:] = 0
                    taps["aborted"] = True
                    break
                if not guard[m]:
                    continue
                snapshot = estimator.add_guard_symbol(y[s, m], s, m)
                if snapshot is not None:
                    self._fuse(snapshot, s, m, count)
            if taps["aborted"]:
                break
            self.slots_done += 1

        return result

    def _fuse(self, snapshot, slot, symbol, count):
        self.state = fusion.update_tones(self.state, snapshot, self.shadow)
        self.windows_done += 1
        coefficients = fusion.interpolate_parts(self.state["h_re"], self.state["h_im"])
        self.banks.add(count + 2, coefficients)
        self.taps["windows"].append({
            "slot": slot, "symbol": symbol, "count": count, "effective": count + 2,
            "snapshot": snapshot, "state": {name: value.copy() for name, value in self.state.items()},
            "coefficients": coefficients,
        })

    @staticmethod
    def _check_tones(tones, slots):
        tones = np.asarray(tones)
        assert tones.shape == (slots, frame.SYMBOLS, frame.TONES, 2), tones.shape
        return tones

    def coef_state(self):
        """Observable bank status: number of pending sets and whether a set was applied."""
        return {"pending": len(self.banks.pending), "applied": self.banks.applied}
