# Reference computations of the canceller core

import functools
import math

import numpy as np

SIZE = 1024
TONES = 612
PILOT_TONES = 153
SYMBOLS = 14
SLOT_SAMPLES = 15360
SHIFTS = (1, 0, 1, 0, 1, 0, 1, 0, 1, 0)
SEEDS = (0x1A2B3C4, 0x4D5E6F7)
PILOT_AMPLITUDE = 8192
BITS_PER_SYMBOL = 306


# Operators

def rhu(x, s):
    if s == 0:
        return x
    return (x + 2 ** (s - 1)) // 2 ** s


def sat(x, n):
    low, high = -2 ** (n - 1), 2 ** (n - 1) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def trz(x, k):
    magnitude = abs(x) // 2 ** k
    return -magnitude if x < 0 else magnitude


def below(value, bits, name):
    assert abs(value) < 2 ** bits, f"{name} reaches 2^{bits}: {value}"


# Frame

def prefix(m):
    return 88 if m == 0 else 72


def symbol_start(s, m):
    if m == 0:
        return SLOT_SAMPLES * s
    return SLOT_SAMPLES * s + 1112 + 1096 * (m - 1)


def tone_bin(t):
    return (t - 306) % SIZE


def guard_symbols(mask):
    return [(mask >> m) & 1 == 1 for m in range(SYMBOLS)]


# Transform

def twiddle(q):
    cosine = math.floor(65536 * math.cos(2 * math.pi * q / SIZE) + 0.5)
    sine = math.floor(65536 * math.sin(2 * math.pi * q / SIZE) + 0.5)
    return cosine, sine


TWIDDLE_C = np.array([twiddle(q)[0] for q in range(SIZE)], dtype=np.int64)
TWIDDLE_S = np.array([twiddle(q)[1] for q in range(SIZE)], dtype=np.int64)


def rev10(i):
    return int(format(i, "010b")[::-1], 2)


def _stage_round(value, stage):
    return sat(rhu(value, SHIFTS[stage]), 18)


def transform(real, imag, inverse=False):
    """Ten-stage transform of int arrays (..., 1024), natural order out."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    lead = real.shape[:-1]
    assert real.min() >= -32768 and real.max() <= 32767
    assert imag.min() >= -32768 and imag.max() <= 32767
    x_re = real.reshape(-1, SIZE).copy()
    x_im = imag.reshape(-1, SIZE).copy()

    for p in range(5):
        block = SIZE // 4 ** p
        half = block // 2
        quarter = block // 4
        for o in range(0, SIZE, block):
            # run stage 2p
            first = slice(o, o + half)
            second = slice(o + half, o + block)
            a_re, a_im = x_re[:, first].copy(), x_im[:, first].copy()
            b_re, b_im = x_re[:, second].copy(), x_im[:, second].copy()
            x_re[:, first] = _stage_round(a_re + b_re, 2 * p)
            x_im[:, first] = _stage_round(a_im + b_im, 2 * p)
            x_re[:, second] = _stage_round(a_re - b_re, 2 * p)
            x_im[:, second] = _stage_round(a_im - b_im, 2 * p)

            # run stage 2p + 1
            for h in (0, 1):
                base = o + h * half
                first = slice(base, base + quarter)
                second = slice(base + quarter, base + 2 * quarter)
                a_re, a_im = x_re[:, first].copy(), x_im[:, first].copy()
                b_re, b_im = x_re[:, second].copy(), x_im[:, second].copy()
                if h == 1 and inverse:
                    b_re, b_im = -b_im, b_re
                elif h == 1:
                    b_re, b_im = b_im, -b_re
                x_re[:, first] = _stage_round(a_re + b_re, 2 * p + 1)
                x_im[:, first] = _stage_round(a_im + b_im, 2 * p + 1)
                x_re[:, second] = _stage_round(a_re - b_re, 2 * p + 1)
                x_im[:, second] = _stage_round(a_im - b_im, 2 * p + 1)

            # apply the twiddles
            if p == 4:
                continue
            n3 = np.arange(quarter)
            for h in (0, 1):
                for k2 in (0, 1):
                    index = o + h * half + k2 * quarter + n3
                    q = n3 * (h + 2 * k2) * 4 ** p
                    w_re = TWIDDLE_C[q]
                    w_im = TWIDDLE_S[q] if inverse else -TWIDDLE_S[q]
                    v_re, v_im = x_re[:, index], x_im[:, index]
                    product_re = v_re * w_re - v_im * w_im
                    product_im = v_re * w_im + v_im * w_re
                    x_re[:, index] = sat(rhu(product_re, 16), 18)
                    x_im[:, index] = sat(rhu(product_im, 16), 18)

    out_re = np.empty_like(x_re)
    out_im = np.empty_like(x_im)
    for i in range(SIZE):
        out_re[:, rev10(i)] = x_re[:, i]
        out_im[:, rev10(i)] = x_im[:, i]
    return sat(out_re, 16).reshape(lead + (SIZE,)), sat(out_im, 16).reshape(lead + (SIZE,))


def transform_complex(x, inverse=False):
    x = np.asarray(x)
    real, imag = transform(np.real(x).astype(np.int64), np.imag(x).astype(np.int64), inverse)
    return real + 1j * imag


# Pilots

def _recurrence(initial, taps, length):
    bits = list(initial) + [0] * length
    for n in range(length):
        value = 0
        for tap in taps:
            value ^= bits[n + tap]
        bits[n + 31] = value
    return bits


@functools.lru_cache(maxsize=2)
def gold(a, length=BITS_PER_SYMBOL * SYMBOLS * 80):
    """c_a(n) for n = 0..length - 1, as a tuple of ints."""
    x1 = _recurrence([1] + [0] * 30, (3, 0), length + 1600)
    x2 = _recurrence([(SEEDS[a] >> i) & 1 for i in range(31)], (3, 2, 1, 0), length + 1600)
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


@functools.lru_cache(maxsize=2)
def registers_after_warm_up(a):
    """(x1 state, x2 state) after 1,600 steps, bit i = x(1600 + i)."""
    x1 = _recurrence([1] + [0] * 30, (3, 0), 1600)
    x2 = _recurrence([(SEEDS[a] >> i) & 1 for i in range(31)], (3, 2, 1, 0), 1600)
    pack = lambda bits: sum(bit << i for i, bit in enumerate(bits[1600:1631]))
    return pack(x1), pack(x2)


def unit_pilot(a, s, m, j):
    c = gold(a)
    n_i = 306 * (14 * s + m) + 2 * j
    return complex(1 - 2 * c[n_i], 1 - 2 * c[n_i + 1])


def transmitted_tones(tones, guard_mask):
    """X_a(t) of every symbol, complex (slots, 14, 612, 2)."""
    tones = np.asarray(tones)
    x = np.array(tones, dtype=np.complex128)
    guard = guard_symbols(guard_mask)
    for s in range(tones.shape[0]):
        for m in range(SYMBOLS):
            if not guard[m]:
                continue
            x[s, m] = 0
            for a in range(2):
                for j in range(PILOT_TONES):
                    x[s, m, 4 * j, a] = PILOT_AMPLITUDE * unit_pilot(a, s, m, j)
    return x


# Modulator and demodulator

def modulate(tones, guard_mask):
    """Transmit samples, complex (slots * 15,360, 2)."""
    x = transmitted_tones(tones, guard_mask)
    slots = x.shape[0]
    bins = np.zeros((slots, SYMBOLS, 2, SIZE), dtype=np.complex128)
    for t in range(TONES):
        bins[:, :, :, tone_bin(t)] = x[:, :, t, :]
    body = transform_complex(bins, inverse=True)
    out = np.zeros((slots * SLOT_SAMPLES, 2), dtype=np.complex128)
    for s in range(slots):
        for m in range(SYMBOLS):
            start = symbol_start(s, m)
            cp = prefix(m)
            for a in range(2):
                out[start:start + cp, a] = body[s, m, a, SIZE - cp:]
                out[start + cp:start + cp + SIZE, a] = body[s, m, a]
    return out


def demodulate(capture, slots, window_offset):
    """Receive tones y_r(t), complex (slots, 14, 612, 2)."""
    capture = np.asarray(capture)
    windows = np.zeros((slots, SYMBOLS, 2, SIZE), dtype=np.complex128)
    for s in range(slots):
        for m in range(SYMBOLS):
            first = symbol_start(s, m) + prefix(m) - window_offset
            windows[s, m] = capture[first:first + SIZE].T
    spectrum = transform_complex(windows)
    y = np.zeros((slots, SYMBOLS, TONES, 2), dtype=np.complex128)
    for t in range(TONES):
        y[:, :, t, :] = spectrum[:, :, :, tone_bin(t)]
    return y


# Fusion

def limits(regs):
    return (int(regs["NOISE_INV"]), max(int(regs["LAMBDA_INV"]), 2 ** 17),
            max(int(regs["P_MIN"]), 1), int(regs["P_MAX"]))


def update(state, snapshot, regs, trace=None):
    """One pilot tone; state and snapshot in the nested layout of the model API."""
    ni, li, pmin, pmax = limits(regs)
    gd = snapshot["gd"]
    g_re, g_im = snapshot["g01"]
    (h00, h01), (h10, h11) = state["h"]
    rows = ((complex_int(h00), complex_int(h01)), (complex_int(h10), complex_int(h11)))
    p00, p11 = state["p00"], state["p11"]
    p01 = complex_int(state["p01"])

    # scale the Gram matrix
    gs_d = gd * ni
    gs01 = Int(g_re * ni, g_im * ni)
    for value in (gs_d, gs01.re, gs01.im):
        below(value, 21, "Gs")

    # predict
    q00 = rhu(p00 * li, 17)
    q11 = rhu(p11 * li, 17)
    q01 = Int(rhu(p01.re * li, 17), rhu(p01.im * li, 17))
    for value in (p00 * li, p11 * li, p01.re * li, p01.im * li):
        below(value, 49, "Q sum")
    for value in (q00, q11, q01.re, q01.im):
        below(value, 32, "Q")

    # form A = Q Gs
    sums = {
        "a00": Int(q00 * gs_d) + q01 * gs01.conj(),
        "a01": Int(q00) * gs01 + q01 * Int(gs_d),
        "a10": q01.conj() * Int(gs_d) + Int(q11) * gs01.conj(),
        "a11": q01.conj() * gs01 + Int(q11 * gs_d),
    }
    a = {}
    for name, value in sums.items():
        below(value.re, 55, "A sum")
        below(value.im, 55, "A sum")
        a[name] = Int(rhu(value.re, 20), rhu(value.im, 20))
        below(a[name].re, 35, "A")
        below(a[name].im, 35, "A")

    # form det M
    m00 = Int(2 ** 16) + a["a00"]
    m11 = Int(2 ** 16) + a["a11"]
    det_sum = (m00 * m11).re - (a["a01"] * a["a10"]).re
    below(det_sum, 70, "D sum")
    det = max(rhu(det_sum, 16), 2 ** 16)
    below(det, 54, "D")

    # take the reciprocal
    msb = det.bit_length() - 1
    mantissa = det // 2 ** (msb - 17) if msb >= 17 else 2 * det
    assert 2 ** 17 <= mantissa < 2 ** 18
    reciprocal = min(2 ** 35 // mantissa, 2 ** 18 - 1)

    # form N = adj(M) Q
    n00_sum = (m11 * Int(q00) - a["a01"] * q01.conj()).re
    n11_sum = (m00 * Int(q11) - a["a10"] * q01).re
    n01_sum = m11 * q01 - a["a01"] * Int(q11)
    for value in (n00_sum, n11_sum, n01_sum.re, n01_sum.im):
        below(value, 69, "N sum")
    n00, n11 = rhu(n00_sum, 16), rhu(n11_sum, 16)
    n01 = Int(rhu(n01_sum.re, 16), rhu(n01_sum.im, 16))
    for value in (n00, n11, n01.re, n01.im):
        below(value, 53, "N")

    # scale by 1 / det M
    scaled = []
    for value in (n00, n11, n01.re, n01.im):
        below(value * reciprocal, 72, "P' before saturation")
        scaled.append(sat(rhu(value * reciprocal, msb + 2), 32))
    new00, new11, new01_re, new01_im = scaled

    # clamp the covariance
    new00 = max(min(new00, pmax), pmin)
    new11 = max(min(new11, pmax), pmin)
    bound = (new00 - pmin) * (new11 - pmin)
    energy = new01_re ** 2 + new01_im ** 2
    if bound == 0:
        shift = None
        new01 = Int(0, 0)
    else:
        shift = next(k for k in range(33) if energy <= bound * 4 ** k)
        new01 = Int(trz(new01_re, shift), trz(new01_im, shift))

    # update both rows
    new_rows = []
    details = []
    for r in range(2):
        c0 = complex_int(snapshot["c"][r][0])
        c1 = complex_int(snapshot["c"][r][1])
        cs = [Int(rhu(c.re * ni, 9), rhu(c.im * ni, 9)) for c in (c0, c1)]
        for c in (c0, c1):
            below(c.re * ni, 39, "cs sum")
            below(c.im * ni, 39, "cs sum")
        for c in cs:
            below(c.re, 30, "cs")
            below(c.im, 30, "cs")
        h0, h1 = rows[r]
        hg_sums = (h0 * Int(gs_d) + h1 * gs01.conj(), h0 * gs01 + h1 * Int(gs_d))
        hg = []
        for value in hg_sums:
            below(value.re, 41, "hg sum")
            below(value.im, 41, "hg sum")
            hg.append(Int(rhu(value.re, 11), rhu(value.im, 11)))
            below(hg[-1].re, 30, "hg")
            below(hg[-1].im, 30, "hg")
        e = [cs[0] - hg[0], cs[1] - hg[1]]
        for value in e:
            below(value.re, 31, "e")
            below(value.im, 31, "e")
        d_sums = (e[0] * Int(new00) + e[1] * new01.conj(), e[0] * new01 + e[1] * Int(new11))
        d = []
        for value in d_sums:
            below(value.re, 65, "d sum")
            below(value.im, 65, "d sum")
            d.append(Int(rhu(value.re, 25), rhu(value.im, 25)))
            below(d[-1].re, 40, "d")
            below(d[-1].im, 40, "d")
        new_rows.append(tuple((sat(h.re + step.re, 18), sat(h.im + step.im, 18)) for h, step in zip(rows[r], d)))
        details.append({"cs": cs, "hg": hg, "e": e, "d": d})

    if trace is not None:
        trace.update({"det": det, "msb": msb, "mantissa": mantissa, "reciprocal": reciprocal,
                      "scaled": tuple(scaled), "shift": shift, "rows": details})
    return {"h": tuple(new_rows), "p00": new00, "p11": new11, "p01": (new01.re, new01.im)}


class Int:
    """Complex Gaussian integer with the four-product multiply."""

    def __init__(self, re, im=0):
        self.re = int(re)
        self.im = int(im)

    def __add__(self, other):
        return Int(self.re + other.re, self.im + other.im)

    def __sub__(self, other):
        return Int(self.re - other.re, self.im - other.im)

    def __mul__(self, other):
        return Int(self.re * other.re - self.im * other.im, self.re * other.im + self.im * other.re)

    def conj(self):
        return Int(self.re, -self.im)

    def __repr__(self):
        return f"Int({self.re}, {self.im})"


def complex_int(pair):
    return Int(pair[0], pair[1])


def clear_tone(p_init, p_min, p_max):
    p = max(min(p_init, p_max), max(p_min, 1))
    return {"h": (((0, 0), (0, 0)), ((0, 0), (0, 0))), "p00": p, "p11": p, "p01": (0, 0)}


# Interpolation

def interpolate(h):
    """Coefficients of tones 0..611 from 153 pilot values, lists of (re, im)."""
    out = []
    for t in range(TONES):
        j, d = t // 4, t % 4
        if t >= 608:
            out.append(h[152])
            continue
        out.append(tuple(rhu((4 - d) * h[j][k] + d * h[j + 1][k], 2) for k in range(2)))
    return out


# Subtraction

def subtract(y, x, coefficients, start, length):
    """Result tones for one symbol: y, x complex (612, 2); coefficients[r][a] lists of (re, im)."""
    out = np.zeros((length, 2), dtype=np.complex128)
    for r in range(2):
        for k in range(length):
            t = start + k
            v = Int(0)
            for a in range(2):
                v = v + complex_int(coefficients[r][a][t]) * Int(x[t, a].real, x[t, a].imag)
            e_re = sat(int(y[t, r].real) - rhu(v.re, 15), 16)
            e_im = sat(int(y[t, r].imag) - rhu(v.im, 15), 16)
            out[k, r] = complex(e_re, e_im)
    return out


def subtract_fast(y, x, coefficients, start, length):
    """The same on whole arrays (..., 612, 2); coefficients as (re, im) int arrays [r, a, t]."""
    h_re, h_im = coefficients
    tones = slice(start, start + length)
    x_re, x_im = np.real(x[..., tones, :]).astype(np.int64), np.imag(x[..., tones, :]).astype(np.int64)
    out = np.zeros(y.shape[:-2] + (length, 2), dtype=np.complex128)
    for r in range(2):
        v_re = np.zeros(x_re.shape[:-1], dtype=np.int64)
        v_im = np.zeros_like(v_re)
        for a in range(2):
            v_re += h_re[r, a, tones] * x_re[..., a] - h_im[r, a, tones] * x_im[..., a]
            v_im += h_re[r, a, tones] * x_im[..., a] + h_im[r, a, tones] * x_re[..., a]
        e_re = sat(np.real(y[..., tones, r]).astype(np.int64) - rhu(v_re, 15), 16)
        e_im = sat(np.imag(y[..., tones, r]).astype(np.int64) - rhu(v_im, 15), 16)
        out[..., r] = e_re + 1j * e_im
    return out


# Shadow copy

FIELD_BITS = {"GUARD_MASK": 14, "WINDOW_LEN": 5, "LAMBDA_INV": 18, "NOISE_INV": 16, "P_INIT": 31,
              "P_MIN": 31, "P_MAX": 31, "WINDOW_OFFSET": 7, "SUBBAND_START": 10, "SUBBAND_LEN": 10}
RESET = {"GUARD_MASK": 0x0001, "WINDOW_LEN": 2, "LAMBDA_INV": 0x2052C, "NOISE_INV": 0x1000,
         "P_INIT": 0x01000000, "P_MIN": 0x10, "P_MAX": 0x10000000, "WINDOW_OFFSET": 8,
         "SUBBAND_START": 255, "SUBBAND_LEN": 102}


def shadow(regs, slots):
    values = dict(RESET)
    for name, value in regs.items():
        values[name] = value % 2 ** FIELD_BITS[name]
    values["WINDOW_LEN"] = min(max(values["WINDOW_LEN"], 1), 16)
    values["WINDOW_OFFSET"] = min(max(values["WINDOW_OFFSET"], 0), 72)
    values["SUBBAND_START"] = min(max(values["SUBBAND_START"], 0), 611)
    values["SUBBAND_LEN"] = min(max(values["SUBBAND_LEN"], 1), 612 - values["SUBBAND_START"])
    values["SLOTS"] = min(max(slots % 128, 1), 80)
    del values["P_INIT"]
    return values


# Whole core

class Core:
    """Cancel step of the core on plain integers, with its state between bursts."""

    def __init__(self, regs=None):
        self.slots_done = 0
        self.windows_done = 0
        self.clear(regs or {})

    def clear(self, regs):
        values = dict(RESET)
        values.update(regs)
        self.state = [clear_tone(values["P_INIT"], values["P_MIN"], values["P_MAX"]) for _ in range(PILOT_TONES)]
        zero = np.zeros((2, 2, TONES), dtype=np.int64)
        self.in_use = (zero, zero.copy())
        self.pending = []
        self.applied = False

    def coefficients(self):
        """Interpolated set of the current state as (re, im) int arrays [r, a, t]."""
        re = np.zeros((2, 2, TONES), dtype=np.int64)
        im = np.zeros_like(re)
        for r in range(2):
            for a in range(2):
                values = interpolate([tone["h"][r][a] for tone in self.state])
                re[r, a] = [value[0] for value in values]
                im[r, a] = [value[1] for value in values]
        return re, im

    def cancel(self, capture, tones, shadow_values, abort_at=None):
        slots = shadow_values["SLOTS"]
        start, length = shadow_values["SUBBAND_START"], shadow_values["SUBBAND_LEN"]
        window_length = shadow_values["WINDOW_LEN"]
        y = demodulate(capture, slots, shadow_values["WINDOW_OFFSET"])
        x = transmitted_tones(tones, shadow_values["GUARD_MASK"])
        guard = guard_symbols(shadow_values["GUARD_MASK"])
        result = np.zeros((slots, SYMBOLS, length, 2), dtype=np.complex128)
        log = {"y": y, "x": x, "windows": [], "promotions": [], "slot_counts": [], "slot_sets": []}

        # restart the window at the burst start
        accumulated = 0
        c = [[[Int(0), Int(0)] for _ in range(2)] for _ in range(PILOT_TONES)]
        g01 = [Int(0) for _ in range(PILOT_TONES)]

        for s in range(slots):
            if abort_at is not None and (s, 0) >= tuple(abort_at):
                return result, log
            count = self.slots_done

            # promote the newest set that is due
            due = [entry for entry in self.pending if entry[0] <= count]
            if due:
                log["promotions"].append({"slot": s, "count": count, "effective": due[-1][0]})
                self.in_use = due[-1][1]
                self.applied = True
                self.pending = [entry for entry in self.pending if entry[0] > count]
            log["slot_counts"].append(count)
            log["slot_sets"].append(self.in_use)

            for m in range(SYMBOLS):
                if abort_at is not None and (s, m) >= tuple(abort_at):
                    return result, log
                result[s, m] = subtract_fast(y[s, m], x[s, m], self.in_use, start, length)
                if not guard[m]:
                    continue

                # accumulate the pilot tones
                for j in range(PILOT_TONES):
                    value = Int(y[s, m, 4 * j, 0].real, y[s, m, 4 * j, 0].imag), \
                        Int(y[s, m, 4 * j, 1].real, y[s, m, 4 * j, 1].imag)
                    u = [unit_pilot(a, s, m, j) for a in range(2)]
                    u = [Int(v.real, v.imag) for v in u]
                    for r in range(2):
                        for a in range(2):
                            c[j][r][a] = c[j][r][a] + value[r] * u[a].conj()
                            below(c[j][r][a].re, 23, "c")
                            below(c[j][r][a].im, 23, "c")
                    g01[j] = g01[j] + u[0] * u[1].conj()
                accumulated += 1
                if accumulated < window_length:
                    continue

                # fuse the closed window
                for j in range(PILOT_TONES):
                    snapshot = {"c": tuple(tuple((c[j][r][a].re, c[j][r][a].im) for a in range(2)) for r in range(2)),
                                "g01": (g01[j].re, g01[j].im), "gd": 2 * window_length}
                    self.state[j] = update(self.state[j], snapshot, shadow_values)
                self.windows_done += 1
                new_set = self.coefficients()
                self.pending = [entry for entry in self.pending if entry[0] != count + 2]
                self.pending.append((count + 2, new_set))
                log["windows"].append({"slot": s, "symbol": m, "count": count, "effective": count + 2,
                                       "set": new_set})
                accumulated = 0
                c = [[[Int(0), Int(0)] for _ in range(2)] for _ in range(PILOT_TONES)]
                g01 = [Int(0) for _ in range(PILOT_TONES)]
            self.slots_done += 1
        return result, log

    def state_arrays(self):
        """State in the array layout of the model's CoreModel.state."""
        h_re = np.array([[[tone["h"][r][a][0] for tone in self.state] for a in range(2)] for r in range(2)])
        h_im = np.array([[[tone["h"][r][a][1] for tone in self.state] for a in range(2)] for r in range(2)])
        return {"h_re": h_re, "h_im": h_im,
                "p00": np.array([tone["p00"] for tone in self.state]),
                "p11": np.array([tone["p11"] for tone in self.state]),
                "p01_re": np.array([tone["p01"][0] for tone in self.state]),
                "p01_im": np.array([tone["p01"][1] for tone in self.state])}
