# Channel model tests

import numpy as np
import pytest

import reference
import scenarios
from sicmodel import channel

QUIET = {"uplink_level_db": -300.0, "noise_dbfs": -300.0}


def ratio_db(numerator, denominator):
    return 10 * np.log10(np.sum(np.abs(numerator) ** 2) / np.sum(np.abs(denominator) ** 2))


@pytest.mark.parametrize("residual_delay, window_offset", [(0, 8), (5, 8), (20, 0), (60, 72), (0, 0)])
def test_demodulator_sees_the_delayed_taps(residual_delay, window_offset):
    link = channel.Channel(channel.ChannelConfig(seed=3, **QUIET))
    tones = scenarios.host_tones(31, 1)
    mask = 0b11
    tx = reference.modulate(tones, mask)
    capture = link.receive(tx, residual_delay, window_offset, mask)["capture"]
    y = reference.demodulate(capture, 1, window_offset)
    x = reference.transmitted_tones(tones, mask)

    # predict y from the taps, each delayed by tau + d
    k = np.arange(612) - 306
    delays = np.asarray(link.config.tap_delays)[:, None] + residual_delay
    response = np.einsum("rad,dk->rak", link.taps, np.exp(-2j * np.pi * delays * k / 1024))
    assert np.allclose(link.response(residual_delay), response)
    predicted = np.einsum("rat,smta->smtr", response, x)
    depth = ratio_db(y, y - predicted)
    print(f"tau {residual_delay}, offset {window_offset}: prediction {depth:.1f} dB below y")
    assert depth > 45


def test_levels_of_the_depth_runs():
    # use the guard symbols of the depth runs, which carry half the power of a data symbol
    config = channel.ChannelConfig(seed=4)
    link = channel.Channel(config)
    rng = np.random.default_rng(4)
    tones = channel.host_tones(rng, 2)
    tx = reference.modulate(tones, 0x81)
    received = link.receive(tx, 2, 8, 0x81)
    full_scale = 32768.0 ** 2
    tx_dbfs = 10 * np.log10(np.mean(np.abs(tx) ** 2) / full_scale)
    capture_dbfs = 10 * np.log10(np.mean(np.abs(received["capture"]) ** 2) / full_scale)
    noise_dbfs = 10 * np.log10(np.mean(np.abs(received["noise"]) ** 2) / full_scale)
    print(f"transmit {tx_dbfs:.1f} dBFS, capture {capture_dbfs:.1f} dBFS, noise {noise_dbfs:.1f} dBFS")
    assert abs(tx_dbfs + 14.6) < 0.3
    assert abs(noise_dbfs + 80) < 0.2
    assert abs(capture_dbfs - tx_dbfs + 3) < 3
