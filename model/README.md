# Bit-exact core model

The package `sicmodel` is the reference for every core output. It follows the
core specification (Canceller core) to the bit and runs on Python 3.11 with
NumPy. Put `model/` on `sys.path` to import it.

Complex integer data are NumPy `complex128` arrays whose real and imaginary
parts are integers. This is exact, because no value that leaves a function is
above 2^53. Functions that work on two integer arrays instead end in `_parts`
and take and return `(real, imag)` int64 arrays. Values that can exceed 64 bits
inside the fusion update are carried as Python ints (object arrays), and every
bound of the specification's width table is checked with an assert.

## Modules

| Module | Contents |
|---|---|
| `arith` | `rhu`, `sat`, `trz` on ints and arrays, `check_bound` |
| `frame` | sizes, `prefix_length(m)`, `symbol_start(s, m)`, `tone_bins()` |
| `pilots` | Gold sequences, unit pilots, pilot values, warm-up states |
| `fft` | the transform, the twiddle table and the bit reversal |
| `modulator` | pilot insertion, inverse transforms, cyclic prefix |
| `demodulator` | symbol windows and forward transforms |
| `estimator` | `Estimator`, the window accumulator of both receive antennas |
| `fusion` | the update, interpolation, clear values and `CoefficientBanks` |
| `subtraction` | leakage subtraction and subband extraction |
| `registers` | register map, reset values and the shadow copy with its limits |
| `core` | `CoreModel`, `pack_words`, `unpack_words` |
| `channel` | floating-point leakage channel, uplink and noise |
| `depth` | cancellation depth measures |

## Functions most tests need

| Call | Returns |
|---|---|
| `fft.fft1024(x, inverse=False)` | transform of complex `(..., 1024)` 16-bit data, natural order out |
| `fft.fft1024_parts(re, im, inverse=False)` | the same on int arrays |
| `fft.twiddle_table()` | `(C, S)` int64 arrays for q = 0..1023 |
| `fft.bit_reverse(i)` | rev10 of an int or an array |
| `pilots.unit_pilots(slot, symbol)` | complex `(2, 153)`, values +-1 +-1j, transmitter first |
| `pilots.pilot_values(slot, symbol)` | 8,192 times the unit pilots |
| `pilots.gold_sequence(a)` | c_a(n) as uint8, n = 0 to the end of an 80-slot burst |
| `pilots.warm_up_states()` | `(x1, (x2_0, x2_1))`, 31-bit states after 1,600 steps, bit i = x(1600 + i) |
| `fusion.update_tone(state, snapshot, regs, trace=None)` | new state of one pilot tone, Python ints |
| `fusion.update_tones(state, snapshot, regs)` | the same on arrays of tones |
| `fusion.interpolate(h)` | complex `(..., 612)` coefficients from complex `(..., 153)` |
| `fusion.clear_state(regs)` | array state after a clear |
| `registers.shadow_copy(regs, slots)` | shadowed values after the limits, with `SLOTS` |
| `depth.leakage_depth`, `depth.subband_depth` | depth in dB, see the channel model section of the specification |

The state of one tone for `update_tone` is
`{"h": ((h00, h01), (h10, h11)), "p00": int, "p11": int, "p01": (re, im)}`,
where `h[r][a] = (re, im)` is the leakage from transmitter a to receive
antenna r in Q2.15 and P is in Q7.24. The snapshot is
`{"c": c[r][a] = (re, im), "g01": (re, im), "gd": 2W}`. Register dicts use the
specification's register names, and the update reads `LAMBDA_INV`,
`NOISE_INV`, `P_MIN` and `P_MAX`. If `trace` is a dict, it receives the
intermediate values of every step (`q`, `a`, `det`, `msb`, `mantissa`,
`reciprocal`, `n`, `p_scaled`, `p01_shift` and the per-row `cs`, `hg`, `e`, `d`).

`update_tones` takes the array layout that `CoreModel.state` uses: `h_re` and
`h_im` of shape `(2, 2, T)` indexed `[r, a, tone]`, and `p00`, `p11`, `p01_re`,
`p01_im` of shape `(T,)`. Its snapshot has `c_re`, `c_im` `(2, 2, T)`,
`g01_re`, `g01_im` `(T,)` and `gd`. `fusion.state_tone(state, j)` converts one
tone to the nested layout.

## Core model

```python
from sicmodel import core, channel
model = core.CoreModel()                       # after reset: cleared with reset values
tx = model.modulate(tones, regs, slots)        # complex (slots * 15360, 2)
result = model.cancel(capture, tones)          # complex (slots, 14, L, 2)
```

`tones` is complex `(slots, 14, 612, 2)` with the transmitter last, the
capture is complex `(slots * 15360, 2)` with the receive antenna last, and the
result holds subband tones k = 0..L-1 with the receive antenna last. Each
array flattens to the memory order of the core's streams.
`core.pack_words` and `core.unpack_words` convert to and from 32-bit words
(I in bits 15:0, Q in bits 31:16).

| Member | Meaning |
|---|---|
| `clear(regs=None)` | run a clear with `P_INIT`, `P_MIN`, `P_MAX` of `regs` (reset values if omitted) |
| `arm(regs, slots)` | take the shadow copy, as a modulate step does |
| `modulate(tones, regs, slots)` | take the shadow copy and return transmit samples |
| `cancel(capture, tones, regs=None, slots=None, abort_at=None)` | cancel with the shadow copy of the last modulate |
| `state` | fusion state, array layout above |
| `banks` | `CoefficientBanks`: `in_use` set and `pending` list of `(effective count, set)` |
| `slots_done`, `windows_done` | the values of `SLOTS_DONE` and `WINDOWS_DONE` |
| `shadow` | the shadow copy in force |
| `taps` | intermediate values of the last cancel step |

`cancel` with `regs` takes a new shadow copy first, which the core never does
in a cancel step. It lets a test skip the modulate step. `abort_at=(slot,
symbol)` stops before that symbol: the open window is discarded, the slot is
not counted, and the result from that symbol on is zero.

`taps` holds `y` and `x` (demodulated and transmitted tones, complex
`(slots, 14, 612, 2)`), `windows` (one entry per fused window with `slot`,
`symbol`, `count`, `effective`, `snapshot`, `state` after the update and
`coefficients`), `promotions` (`slot`, `count`, `effective` of every set that
took effect), `slot_sets` (the set in use in each slot), `slot_applied`
(whether any set has taken effect since the last clear, per slot) and `aborted`.

## Generators

| Command | Output |
|---|---|
| `make model-rom` | `rtl/core/generated/`: twiddle ROM package and hex file, pilot warm-up package |
| `make model-rom-check` | regenerates the constants into the build folder and fails on any difference |
| `make model-cases` | `tests/cases/`: the core test vectors |
| `make model-cases-check` | regenerates the vectors into the build folder and fails on any difference |
| `make model-cases-full` | full-size vectors (two chained 80-slot bursts) into `build/cases/` |
| `make model-depth` | depth runs, tables in `build/model/depth/` |
