"""Floating-point leakage channel, uplink and receiver quantisation."""

import dataclasses

import numpy as np

from . import frame

FULL_SCALE = 32768.0


def _db_to_amplitude(level_db):
    return 10.0 ** (level_db / 20.0)


def random_tones(rng, slots, shape_tail, rms, order=16):
    """Random QPSK (order 4) or 16QAM (order 16) tones of a given complex RMS."""
    size = (slots, frame.SYMBOLS) + tuple(shape_tail)
    if order == 4:
        levels = np.array([-1.0, 1.0])
    elif order == 16:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    else:
        raise ValueError("order must be 4 or 16")
    scale = rms / np.sqrt(2.0 * np.mean(levels ** 2))
    return scale * (rng.choice(levels, size) + 1j * rng.choice(levels, size))


def host_tones(rng, slots, rms=8192.0, order=16):
    """Integer downlink tones (slots, 14, 612, 2) for the core's tone memory."""
    tones = random_tones(rng, slots, (frame.TONES, 2), rms, order)
    return np.round(tones.real) + 1j * np.round(tones.imag)


def quantise(signal):
    """Round to integers and clip to 16-bit two's complement on I and Q."""
    real = np.clip(np.round(signal.real), -32768, 32767)
    imag = np.clip(np.round(signal.imag), -32768, 32767)
    return real + 1j * imag


@dataclasses.dataclass
class ChannelConfig:
    """Channel parameters.  Levels are in dB; tap delays in samples."""

    seed: int = 1
    tap_delays: tuple = (0, 1, 2, 3)
    tap_decay_db: float = 6.0
    leakage_gain_db: float = -3.0
    drift_db: float = -30.0
    uplink_start: int = 255
    uplink_length: int = 102
    uplink_level_db: float = -40.0
    uplink_order: int = 16
    uplink_delay: int = 8
    uplink_in_guard: bool = False
    noise_dbfs: float = -80.0


class Channel:
    """2x2 leakage, uplink and noise from transmit samples to a capture.

    Each path from transmitter a to receive antenna r is an FIR filter with
    complex Gaussian taps at the configured delays and an exponential power
    profile.  Leakage gain is the power gain of a receive antenna summed over
    its taps and both transmitters, before the drift.
    """

    def __init__(self, config=None):
        self.config = config or ChannelConfig()
        self.rng = np.random.default_rng(self.config.seed)
        delays = np.asarray(self.config.tap_delays)
        profile = 10.0 ** (-self.config.tap_decay_db * np.arange(len(delays)) / 10.0)
        profile *= 10.0 ** (self.config.leakage_gain_db / 10.0) / (2.0 * profile.sum())
        gains = (self.rng.standard_normal((2, 2, len(delays))) + 1j * self.rng.standard_normal((2, 2, len(delays))))
        self.taps = gains * np.sqrt(profile / 2.0)
        self.profile = profile

    def drift(self):
        """Move every tap by a random step, drift_db below its profile power."""
        step = (self.rng.standard_normal(self.taps.shape) + 1j * self.rng.standard_normal(self.taps.shape))
        self.taps = self.taps + step * np.sqrt(self.profile / 2.0) * _db_to_amplitude(self.config.drift_db)

    def response(self, residual_delay):
        """Leakage of every tone seen by the demodulator, complex (2, 2, 612)."""
        k = np.arange(frame.TONES) - frame.HALF_TONES
        delays = np.asarray(self.config.tap_delays)[:, None] + residual_delay
        phase = np.exp(-2j * np.pi * delays * k / frame.SIZE)
        return np.einsum("rad,dk->rak", self.taps, phase)

    def leakage(self, tx, shift):
        """Leakage of both receive antennas; capture sample n sees tx[n - shift - delay]."""
        samples = tx.shape[0]
        out = np.zeros((samples, 2), dtype=np.complex128)
        for index, delay in enumerate(self.config.tap_delays):
            lag = shift + delay
            source = np.zeros((samples, 2), dtype=np.complex128)
            if lag >= 0:
                source[lag:] = tx[:samples - lag]
            else:
                source[:lag] = tx[-lag:]
            # multiply element by element, because a BLAS product may round differently on another machine
            for r in range(2):
                out[:, r] += source[:, 0] * self.taps[r, 0, index] + source[:, 1] * self.taps[r, 1, index]
        return out

    def uplink(self, slots, guard_mask):
        """Uplink OFDM signal on its subband, same numerology, complex (samples, 2)."""
        config = self.config
        rms = FULL_SCALE * _db_to_amplitude(config.uplink_level_db) * frame.SIZE / np.sqrt(config.uplink_length)
        tones = random_tones(self.rng, slots, (config.uplink_length,), rms, config.uplink_order)
        if not config.uplink_in_guard:
            for m in range(frame.SYMBOLS):
                if (guard_mask >> m) & 1:
                    tones[:, m] = 0
        bins = (np.arange(config.uplink_start, config.uplink_start + config.uplink_length) - frame.HALF_TONES) % frame.SIZE
        spectrum = np.zeros((slots, frame.SYMBOLS, frame.SIZE), dtype=np.complex128)
        spectrum[..., bins] = tones
        body = np.fft.ifft(spectrum, axis=-1)
        signal = np.zeros(slots * frame.SLOT_SAMPLES, dtype=np.complex128)
        for s in range(slots):
            for m in range(frame.SYMBOLS):
                cp = frame.prefix_length(m)
                start = frame.symbol_start(s, m) + config.uplink_delay
                symbol = np.concatenate((body[s, m, frame.SIZE - cp:], body[s, m]))
                end = min(start + cp + frame.SIZE, signal.size)
                signal[start:end] = symbol[:end - start]

        # draw one flat gain per receive antenna
        gain = (self.rng.standard_normal(2) + 1j * self.rng.standard_normal(2)) / np.sqrt(2.0)
        return signal[:, None] * gain[None, :]

    def receive(self, tx, residual_delay, window_offset, guard_mask):
        """Capture of both antennas for a residual delay tau.

        tau = loop delay + window offset - capture offset, so the capture is
        the transmit signal shifted by tau - window offset.  Returns a dict with
        the quantised "capture" and the leakage-free "clean" capture (uplink
        plus noise, quantised), plus the float "leakage", "uplink" and "noise".
        """
        tx = np.asarray(tx, dtype=np.complex128)
        slots = tx.shape[0] // frame.SLOT_SAMPLES
        leakage = self.leakage(tx, residual_delay - window_offset)
        uplink = self.uplink(slots, guard_mask)
        sigma = FULL_SCALE * _db_to_amplitude(self.config.noise_dbfs) / np.sqrt(2.0)
        noise = sigma * (self.rng.standard_normal(tx.shape) + 1j * self.rng.standard_normal(tx.shape))
        return {
            "capture": quantise(leakage + uplink + noise),
            "clean": quantise(uplink + noise),
            "leakage": leakage, "uplink": uplink, "noise": noise,
        }
