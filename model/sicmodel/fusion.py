"""Per-tone Kalman update, interpolation and coefficient banks."""

import numpy as np

from .arith import check_bound, rhu, sat, trz

PILOT_TONES = 153
TONES = 612
ONE_Q16 = 1 << 16


# Helpers that take Python ints or numpy object arrays alike

def _maximum(a, b):
    return np.maximum(a, b) if isinstance(a, np.ndarray) or isinstance(b, np.ndarray) else max(a, b)


def _minimum(a, b):
    return np.minimum(a, b) if isinstance(a, np.ndarray) or isinstance(b, np.ndarray) else min(a, b)


def _where(condition, a, b):
    if isinstance(condition, np.ndarray):
        return np.where(condition, a, b)
    return a if condition else b


_BIT_LENGTH = np.frompyfunc(lambda value: int(value).bit_length(), 1, 1)


def _msb(value):
    if isinstance(value, np.ndarray):
        return _BIT_LENGTH(value) - 1
    return int(value).bit_length() - 1


def _off_diagonal_shift(energy, bound):
    """Smallest k in 0..32 with energy <= bound 4^k, and 0 where bound is 0."""
    if isinstance(energy, np.ndarray) or isinstance(bound, np.ndarray):
        energy, bound = np.broadcast_arrays(np.asarray(energy, dtype=object), np.asarray(bound, dtype=object))
        shift = np.zeros(energy.shape, dtype=object)
        pending = np.array(bound != 0, dtype=bool)
        for k in range(33):
            fits = pending & np.array(energy <= bound * (1 << (2 * k)), dtype=bool)
            shift[fits] = k
            pending &= ~fits
        assert not pending.any()
        return shift
    if bound == 0:
        return 0
    for k in range(33):
        if energy <= bound * (1 << (2 * k)):
            return k
    raise AssertionError("off-diagonal clamp found no shift")


def _limits(regs):
    noise_inv = int(regs["NOISE_INV"])
    lambda_inv = max(int(regs["LAMBDA_INV"]), 1 << 17)
    p_min = max(int(regs["P_MIN"]), 1)
    p_max = int(regs["P_MAX"])
    return noise_inv, lambda_inv, p_min, p_max


def _update(state, snapshot, regs, trace):
    """One update on the nested layout; leaves are ints or object arrays."""
    ni, li, pmin, pmax = _limits(regs)
    gd = snapshot["gd"]
    (h00, h01), (h10, h11) = state["h"]
    p00, p11 = state["p00"], state["p11"]
    p01_re, p01_im = state["p01"]
    g01_re, g01_im = snapshot["g01"]

    # scale the Gram matrix
    gs_d = gd * ni
    gs_re = g01_re * ni
    gs_im = g01_im * ni
    for value in (gs_d, gs_re, gs_im):
        check_bound(value, 21, "Gs")

    # predict
    for value in (p00 * li, p11 * li, p01_re * li, p01_im * li):
        check_bound(value, 49, "Q before rounding")
    q00 = rhu(p00 * li, 17)
    q11 = rhu(p11 * li, 17)
    q01_re = rhu(p01_re * li, 17)
    q01_im = rhu(p01_im * li, 17)
    for value in (q00, q11, q01_re, q01_im):
        check_bound(value, 32, "Q")

    # form A = Q Gs
    sums = {
        "a00_re": q00 * gs_d + q01_re * gs_re + q01_im * gs_im,
        "a00_im": q01_im * gs_re - q01_re * gs_im,
        "a01_re": q00 * gs_re + q01_re * gs_d,
        "a01_im": q00 * gs_im + q01_im * gs_d,
        "a10_re": q01_re * gs_d + q11 * gs_re,
        "a10_im": -q01_im * gs_d - q11 * gs_im,
        "a11_re": q01_re * gs_re + q01_im * gs_im + q11 * gs_d,
        "a11_im": q01_re * gs_im - q01_im * gs_re,
    }
    a = {}
    for name, value in sums.items():
        check_bound(value, 55, "A before rounding")
        a[name] = rhu(value, 20)
        check_bound(a[name], 35, "A")

    # form det M, at least 1.0
    m00_re = ONE_Q16 + a["a00_re"]
    m00_im = a["a00_im"]
    m11_re = ONE_Q16 + a["a11_re"]
    m11_im = a["a11_im"]
    det_full = (m00_re * m11_re - m00_im * m11_im) - (a["a01_re"] * a["a10_re"] - a["a01_im"] * a["a10_im"])
    check_bound(det_full, 70, "D before rounding")
    det = _maximum(rhu(det_full, 16), ONE_Q16)
    check_bound(det, 54, "D")

    # take the reciprocal
    msb = _msb(det)
    mantissa = _where(msb >= 17, det >> _maximum(msb - 17, 0), 2 * det)
    reciprocal = _minimum((1 << 35) // mantissa, (1 << 18) - 1)

    # form N = adj(M) Q
    n00_full = m11_re * q00 - (a["a01_re"] * q01_re + a["a01_im"] * q01_im)
    n11_full = m00_re * q11 - (a["a10_re"] * q01_re - a["a10_im"] * q01_im)
    n01_re_full = m11_re * q01_re - m11_im * q01_im - a["a01_re"] * q11
    n01_im_full = m11_re * q01_im + m11_im * q01_re - a["a01_im"] * q11
    n = []
    for value in (n00_full, n11_full, n01_re_full, n01_im_full):
        check_bound(value, 69, "N before rounding")
        n.append(rhu(value, 16))
        check_bound(n[-1], 53, "N")

    # scale by 1 / det M
    scaled = []
    for value in n:
        product = value * reciprocal
        check_bound(product, 72, "P' before saturation")
        scaled.append(sat(rhu(product, msb + 2), 32))
    new_p00, new_p11, new_p01_re, new_p01_im = scaled

    # clamp the covariance
    new_p00 = _maximum(_minimum(new_p00, pmax), pmin)
    new_p11 = _maximum(_minimum(new_p11, pmax), pmin)
    bound = (new_p00 - pmin) * (new_p11 - pmin)
    energy = new_p01_re * new_p01_re + new_p01_im * new_p01_im
    shift = _off_diagonal_shift(energy, bound)
    if isinstance(shift, np.ndarray):
        new_p01_re = np.array([trz(v, k) for v, k in zip(new_p01_re, shift)], dtype=object)
        new_p01_im = np.array([trz(v, k) for v, k in zip(new_p01_im, shift)], dtype=object)
    else:
        new_p01_re = trz(new_p01_re, shift)
        new_p01_im = trz(new_p01_im, shift)
    new_p01_re = _where(bound == 0, 0 * new_p01_re, new_p01_re)
    new_p01_im = _where(bound == 0, 0 * new_p01_im, new_p01_im)

    # update both rows
    rows = []
    innovations = []
    for r, (h0, h1) in enumerate(state["h"]):
        (c0_re, c0_im), (c1_re, c1_im) = snapshot["c"][r]
        cs = []
        for value in (c0_re, c0_im, c1_re, c1_im):
            check_bound(value * ni, 39, "cs before rounding")
            cs.append(rhu(value * ni, 9))
            check_bound(cs[-1], 30, "cs")
        (h0_re, h0_im), (h1_re, h1_im) = h0, h1
        hg_full = (
            h0_re * gs_d + h1_re * gs_re + h1_im * gs_im,
            h0_im * gs_d + h1_im * gs_re - h1_re * gs_im,
            h0_re * gs_re - h0_im * gs_im + h1_re * gs_d,
            h0_re * gs_im + h0_im * gs_re + h1_im * gs_d,
        )
        hg = []
        for value in hg_full:
            check_bound(value, 41, "hg before rounding")
            hg.append(rhu(value, 11))
            check_bound(hg[-1], 30, "hg")
        e0_re, e0_im, e1_re, e1_im = (c - g for c, g in zip(cs, hg))
        for value in (e0_re, e0_im, e1_re, e1_im):
            check_bound(value, 31, "e")
        d_full = (
            e0_re * new_p00 + e1_re * new_p01_re + e1_im * new_p01_im,
            e0_im * new_p00 + e1_im * new_p01_re - e1_re * new_p01_im,
            e0_re * new_p01_re - e0_im * new_p01_im + e1_re * new_p11,
            e0_re * new_p01_im + e0_im * new_p01_re + e1_im * new_p11,
        )
        d = []
        for value in d_full:
            check_bound(value, 65, "d before rounding")
            d.append(rhu(value, 25))
            check_bound(d[-1], 40, "d")
        rows.append((
            (sat(h0_re + d[0], 18), sat(h0_im + d[1], 18)),
            (sat(h1_re + d[2], 18), sat(h1_im + d[3], 18)),
        ))
        innovations.append({"cs": cs, "hg": hg, "e": (e0_re, e0_im, e1_re, e1_im), "d": d})

    if trace is not None:
        trace.update({
            "gs": (gs_d, gs_re, gs_im), "q": (q00, q11, q01_re, q01_im), "a": a,
            "det": det, "msb": msb, "mantissa": mantissa, "reciprocal": reciprocal,
            "n": tuple(n), "p_scaled": tuple(scaled), "p01_shift": shift, "rows": innovations,
        })
    return {"h": tuple(rows), "p00": new_p00, "p11": new_p11, "p01": (new_p01_re, new_p01_im)}


def update_tone(state, snapshot, regs, trace=None):
    """Update one pilot tone on Python ints and return its new state.

    state:    {"h": ((h00, h01), (h10, h11)), "p00": int, "p11": int, "p01": (re, im)}
              where h[r][a] = (re, im) in Q2.15 and P in Q7.24.
    snapshot: {"c": c[r][a] = (re, im), "g01": (re, im), "gd": 2W}
    regs:     register dict with LAMBDA_INV, NOISE_INV, P_MIN and P_MAX.
    trace:    optional dict that receives the intermediate values.
    """
    return _update(state, snapshot, regs, trace)


def _objects(array):
    return np.array(array, dtype=np.int64).astype(object)


def update_tones(state, snapshot, regs, trace=None):
    """Vectorised update of many tones on integer arrays.

    state:    FusionState-style dict of int64 arrays: "h_re", "h_im" (2, 2, T),
              "p00", "p11", "p01_re", "p01_im" (T,).
    snapshot: "c_re", "c_im" (2, 2, T), "g01_re", "g01_im" (T,), "gd" int.
    Returns a new dict of int64 arrays in the state layout.
    """
    h_re, h_im = _objects(state["h_re"]), _objects(state["h_im"])
    c_re, c_im = _objects(snapshot["c_re"]), _objects(snapshot["c_im"])
    nested_state = {
        "h": tuple(tuple((h_re[r, a], h_im[r, a]) for a in range(2)) for r in range(2)),
        "p00": _objects(state["p00"]), "p11": _objects(state["p11"]),
        "p01": (_objects(state["p01_re"]), _objects(state["p01_im"])),
    }
    nested_snapshot = {
        "c": tuple(tuple((c_re[r, a], c_im[r, a]) for a in range(2)) for r in range(2)),
        "g01": (_objects(snapshot["g01_re"]), _objects(snapshot["g01_im"])),
        "gd": int(snapshot["gd"]),
    }
    result = _update(nested_state, nested_snapshot, regs, trace)
    rows = result["h"]
    as_int = lambda value: np.array(value, dtype=object).astype(np.int64)
    return {
        "h_re": np.array([[as_int(rows[r][a][0]) for a in range(2)] for r in range(2)]),
        "h_im": np.array([[as_int(rows[r][a][1]) for a in range(2)] for r in range(2)]),
        "p00": as_int(result["p00"]), "p11": as_int(result["p11"]),
        "p01_re": as_int(result["p01"][0]), "p01_im": as_int(result["p01"][1]),
    }


def clear_state(regs, tones=PILOT_TONES):
    """State after a clear: P = clamp(P_INIT) I, P01 = 0 and h = 0."""
    _, _, pmin, pmax = _limits({"NOISE_INV": 0, "LAMBDA_INV": 0, **regs})
    p_init = max(min(int(regs["P_INIT"]), pmax), pmin)
    zeros = np.zeros(tones, dtype=np.int64)
    return {
        "h_re": np.zeros((2, 2, tones), dtype=np.int64), "h_im": np.zeros((2, 2, tones), dtype=np.int64),
        "p00": zeros + p_init, "p11": zeros + p_init, "p01_re": zeros.copy(), "p01_im": zeros.copy(),
    }


def state_tone(state, tone):
    """One tone of an array state in the nested layout of update_tone."""
    return {
        "h": tuple(tuple((int(state["h_re"][r, a, tone]), int(state["h_im"][r, a, tone])) for a in range(2))
                   for r in range(2)),
        "p00": int(state["p00"][tone]), "p11": int(state["p11"][tone]),
        "p01": (int(state["p01_re"][tone]), int(state["p01_im"][tone])),
    }


def interpolate_parts(h_re, h_im):
    """Interpolate int arrays (..., 153) to (..., 612) on re and im."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    tone = np.arange(TONES)
    lower = np.minimum(tone // 4, PILOT_TONES - 1)
    upper = np.minimum(lower + 1, PILOT_TONES - 1)
    offset = tone % 4

    def one(part):
        value = rhu((4 - offset) * part[..., lower] + offset * part[..., upper], 2)
        # copy the last pilot to tones 608..611
        value[..., 608:] = part[..., PILOT_TONES - 1:PILOT_TONES]
        return value

    return one(h_re), one(h_im)


def interpolate(h):
    """Coefficients of 612 tones from pilot-tone values h, complex (..., 153).

    Parts must be integers; returns complex128 of integer values (..., 612).
    """
    h = np.asarray(h)
    real, imag = interpolate_parts(np.real(h).astype(np.int64), np.imag(h).astype(np.int64))
    return real + 1j * imag


class CoefficientBanks:
    """Coefficient set in use and pending sets, counted in processed slots.

    Sets are int64 pairs (re, im), each (2, 2, 612) indexed [r, a, t].  A set
    waits with its effective count; the newest set whose count has been reached
    is promoted at the start of a slot.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        zero = np.zeros((2, 2, TONES), dtype=np.int64)
        self.in_use = (zero, zero.copy())
        self.pending = []
        self.applied = False

    def add(self, effective, coefficients):
        """Queue a finished set; it replaces a pending set of the same count."""
        self.pending = [entry for entry in self.pending if entry[0] != effective]
        self.pending.append((effective, coefficients))

    def slot_start(self, count):
        """Promote the newest pending set whose effective count is at most count.

        Returns the effective count of the promoted set, or None.
        """
        ready = [entry for entry in self.pending if entry[0] <= count]
        if not ready:
            return None
        newest = max(ready, key=lambda entry: entry[0])
        self.in_use = newest[1]
        self.applied = True
        self.pending = [entry for entry in self.pending if entry[0] > count]
        return newest[0]
