# Test inputs for the whole-core cases

import numpy as np

SLOT_SAMPLES = 15360


def host_tones(seed, slots, rms=8192):
    """Random 16QAM host tones, complex (slots, 14, 612, 2)."""
    rng = np.random.default_rng(seed)
    levels = np.array([-3, -1, 1, 3])
    step = rms / np.sqrt(10.0)
    real = np.round(step * rng.choice(levels, (slots, 14, 612, 2)))
    imag = np.round(step * rng.choice(levels, (slots, 14, 612, 2)))
    return real + 1j * imag


def leakage_taps(seed, delays=(0, 1, 2, 3), gain_db=-3.0, decay_db=6.0):
    """Complex taps [r, a, d] of a short 2x2 leakage channel."""
    rng = np.random.default_rng(seed)
    profile = 10.0 ** (-decay_db * np.arange(len(delays)) / 10.0)
    profile *= 10.0 ** (gain_db / 10.0) / (2.0 * profile.sum())
    taps = rng.standard_normal((2, 2, len(delays))) + 1j * rng.standard_normal((2, 2, len(delays)))
    return taps * np.sqrt(profile / 2.0)


def capture(tx, taps, shift, delays=(0, 1, 2, 3), noise_rms=0.0, seed=0):
    """Receive samples: sum of taps times tx delayed by shift + d, plus noise, rounded and clipped."""
    rng = np.random.default_rng(seed)
    samples = tx.shape[0]
    out = np.zeros((samples, 2), dtype=np.complex128)
    for index, delay in enumerate(delays):
        lag = shift + delay
        source = np.zeros((samples, 2), dtype=np.complex128)
        if lag >= 0:
            source[lag:] = tx[:samples - lag]
        else:
            source[:lag] = tx[-lag:]
        out += source @ taps[:, :, index].T
    out += noise_rms / np.sqrt(2.0) * (rng.standard_normal(out.shape) + 1j * rng.standard_normal(out.shape))
    return np.clip(np.round(out.real), -32768, 32767) + 1j * np.clip(np.round(out.imag), -32768, 32767)


def response(taps, delay, delays=(0, 1, 2, 3)):
    """Leakage that the demodulator sees on tone t, complex (2, 2, 612)."""
    k = np.arange(612) - 306
    phase = np.exp(-2j * np.pi * (np.asarray(delays)[:, None] + delay) * k / 1024)
    return np.einsum("rad,dk->rak", taps, phase)


class Bench:
    """Core model and reference core side by side on one leakage channel."""

    def __init__(self, seed=1, regs=None, residual_delay=2, noise_rms=2.0):
        import reference
        from sicmodel import core

        self.reference = reference
        self.model = core.CoreModel(regs)
        self.core = reference.Core(regs)
        self.taps = leakage_taps(seed)
        self.residual_delay = residual_delay
        self.noise_rms = noise_rms
        self.bursts = 0

    def burst(self, regs, slots, abort_at=None, capture_samples=None):
        """Run modulate and cancel on both; returns (model result, expected result, reference log)."""
        self.bursts += 1
        tones = host_tones(100 + self.bursts, slots)
        tx = self.model.modulate(tones, regs, slots)
        shadow = self.reference.shadow(regs, slots)
        expected_tx = self.reference.modulate(tones, shadow["GUARD_MASK"])
        assert np.array_equal(tx, expected_tx), "modulate output differs"
        if capture_samples is None:
            shift = self.residual_delay - shadow["WINDOW_OFFSET"]
            capture_samples = capture(expected_tx, self.taps, shift, noise_rms=self.noise_rms, seed=self.bursts)
        result = self.model.cancel(capture_samples, tones, abort_at=abort_at)
        expected, log = self.core.cancel(capture_samples, tones, shadow, abort_at)
        log["tx"] = tx
        log["tones"] = tones
        log["capture"] = capture_samples
        return result, expected, log
