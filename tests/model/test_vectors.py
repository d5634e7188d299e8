# Committed core vectors against the reference core

import json
import os

import numpy as np
import pytest

import reference

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")


def read_words(path):
    with open(path) as handle:
        return np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)


def complex_words(words):
    real = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real + 1j * imag


def signed(words):
    return np.where(words >= 1 << 31, words - (1 << 32), words)


def state_words(core):
    words = []
    for tone in core.state:
        for r in range(2):
            for a in range(2):
                words.extend(tone["h"][r][a])
        words.extend((tone["p00"], tone["p11"]) + tuple(tone["p01"]))
    return np.array(words, dtype=np.int64)


@pytest.mark.parametrize("name", ["core_chain2x4", "core_edge"])
def test_committed_vectors(name):
    with open(os.path.join(CASES, name, "case.json")) as handle:
        case = json.load(handle)
    written = {}
    core = reference.Core()
    for burst in case["bursts"]:
        directory = os.path.join(CASES, name, burst["directory"])
        slots = burst["slots"]
        written.update(burst["registers"])
        if burst["clear"]:
            core.clear(written)
        shadow = reference.shadow(written, slots)

        # check the modulate output
        tones = complex_words(read_words(os.path.join(directory, "tones.hex"))).reshape(slots, 14, 612, 2)
        tx = complex_words(read_words(os.path.join(directory, "tx.hex"))).reshape(-1, 2)
        expected_tx = reference.modulate(tones, shadow["GUARD_MASK"])
        assert np.array_equal(tx, expected_tx), burst["directory"]

        # check the cancel result, the counts and the state
        capture = complex_words(read_words(os.path.join(directory, "capture.hex"))).reshape(-1, 2)
        result = complex_words(read_words(os.path.join(directory, "result.hex")))
        expected, log = core.cancel(capture, tones, shadow)
        mismatched = int(np.count_nonzero(result != expected.ravel()))
        print(f"{name}/{burst['directory']}: {mismatched} of {result.size} result words differ")
        assert mismatched == 0
        assert (core.slots_done, core.windows_done) == (burst["slots_done"], burst["windows_done"])
        assert np.array_equal(signed(read_words(os.path.join(directory, "state.hex"))), state_words(core))
        windows = [(w["slot"], w["symbol"], w["count"], w["effective"]) for w in log["windows"]]
        assert windows == [(w["slot"], w["symbol"], w["count"], w["effective"]) for w in burst["windows"]]
