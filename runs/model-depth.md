# Model cancellation depth

These figures come from the bit-exact core model driven by the channel model
(see the specification, Channel model and cancellation depth). The RTL matches
the model bit for bit, so they are also the RTL's depth on the same channel.
The later change (a second window length and forgetting factor) is not built,
so every figure here uses the single parameter set below.

## Run

```
make model-depth        # python3 model/run_depth.py --out build/model/depth
```

The run took 260 s and ended as follows.

```
  tau 40: leakage 20.2 dB (21.3 below 608), subband 21.5 dB, guard 61.5 dB, bound 20.3 dB (21.3 below 608)
written build/model/depth/depth.json in 260 s
  pass: every figure finite
  pass: guard depth at least 50.0 dB (lowest 57.2 dB)
  pass: sweep within 1.5 dB of the interpolation bound (worst 0.28 dB)
3 passed, 0 failed
```

Every burst has
80 slots. Guard symbols are 0 and 7 of every slot with W = 2, so one window
closes in every slot.

| Register | Value |
|---|---|
| GUARD_MASK | 0x0081 |
| WINDOW_LEN | 2 |
| LAMBDA_INV | 0x2052C (lambda = 0.99), 0x238E4 (lambda = 0.9) where stated |
| NOISE_INV | 0xFFFF |
| P_INIT, P_MAX | 0x10000000 (16.0) |
| P_MIN | 0x10 |
| WINDOW_OFFSET | 8 |
| SUBBAND_START, SUBBAND_LEN | 0, 612 (the uplink uses tones 255 to 356) |

The channel uses its defaults: taps at 0 to 3 samples falling by 6 dB a tap,
leakage gain -3 dB, 16QAM uplink at -40 dBFS, noise at -80 dBFS. Host tones are
16QAM with an RMS of 8,192. Seeds are 31, 32 and 33 for the channels of the
three parts and 41, 42 and 43 for the host tones.

## Fixed loop delay

Six chained bursts ran at a residual delay of 8 samples. The first set takes
effect in slot 2. In the first burst, slots 2 to 11 reach only 21.8 dB. With
W = 2, G is singular on some tones, so a single window leaves one direction
of h unobserved there, and the next few windows fill it in. From slot 12 on,
the depth stays at 41.1 to 41.2 dB.

| Burst | Leakage depth | Below tone 608 | Subband depth | Guard depth |
|---|---|---|---|---|
| 0 | 30.4 dB | 30.7 dB | 30.1 dB | 29.3 dB |
| 1 | 41.1 dB | 47.6 dB | 47.6 dB | 57.2 dB |
| 2 to 5 | 41.1 to 41.2 dB | 47.6 dB | 47.6 dB | 57.2 dB |

The interpolation bound of this channel is 41.9 dB over the band and 47.9 dB
below tone 608, so the converged depth is within 0.8 dB of it. The guard depth
shows that the pilot cells are cancelled as well.

## Drift between bursts

The taps took one random-walk step before every burst after the first.

| Burst | -30 dB steps, lambda 0.99 | -20 dB steps, lambda 0.99 | -20 dB steps, lambda 0.9 |
|---|---|---|---|
| 1 | 34.6 dB | 24.6 dB | 30.9 dB |
| 2 | 34.2 dB | 24.9 dB | 31.7 dB |
| 3 | 33.3 dB | 23.9 dB | 30.5 dB |
| 4 | 32.5 dB | 22.9 dB | 32.6 dB |
| 5 | 34.9 dB | 25.6 dB | 35.1 dB |

The figures are leakage depths. With lambda = 0.99 the fusion remembers about
100 windows, which is longer than an 80-slot burst, so a step between bursts is
only partly absorbed in the next burst. The depth then sits a few dB above the
step size. With lambda = 0.9 the memory is about 10 windows, and the same
-20 dB steps leave 6 to 10 dB more depth. On the still channel of the first
part, two bursts with lambda = 0.9 give the same 41.1 dB in the second burst,
because the noise at -80 dBFS lies far below the interpolation limit. At these
levels a host that expects drift can lower lambda without a loss.

## Residual delay

Each point ran two chained bursts on a fresh model and measured the second.
The bound columns give the interpolation bound of the exact channel response.

| tau | Leakage depth | Below tone 608 | Subband depth | Bound | Bound below tone 608 |
|---|---|---|---|---|---|
| 0 | 61.8 dB | 63.9 dB | 61.8 dB | 66.5 dB | 84.9 dB |
| 2 | 51.4 dB | 62.9 dB | 61.5 dB | 52.2 dB | 70.7 dB |
| 4 | 45.9 dB | 58.6 dB | 58.8 dB | 46.5 dB | 60.4 dB |
| 6 | 42.4 dB | 53.1 dB | 54.0 dB | 42.9 dB | 53.7 dB |
| 8 | 39.7 dB | 48.6 dB | 49.4 dB | 40.3 dB | 48.9 dB |
| 10 | 37.6 dB | 44.9 dB | 45.6 dB | 38.0 dB | 45.1 dB |
| 12 | 35.7 dB | 41.8 dB | 42.4 dB | 36.1 dB | 41.9 dB |
| 14 | 34.0 dB | 39.2 dB | 39.7 dB | 34.4 dB | 39.3 dB |
| 16 | 32.5 dB | 36.9 dB | 37.4 dB | 32.9 dB | 37.0 dB |
| 18 | 31.1 dB | 34.9 dB | 35.3 dB | 31.5 dB | 35.0 dB |
| 20 | 29.8 dB | 33.1 dB | 33.5 dB | 30.1 dB | 33.2 dB |
| 22 | 28.6 dB | 31.5 dB | 31.8 dB | 28.9 dB | 31.5 dB |
| 24 | 27.5 dB | 30.0 dB | 30.3 dB | 27.7 dB | 30.0 dB |
| 26 | 26.4 dB | 28.6 dB | 28.9 dB | 26.6 dB | 28.6 dB |
| 28 | 25.4 dB | 27.3 dB | 27.6 dB | 25.6 dB | 27.4 dB |
| 30 | 24.4 dB | 26.2 dB | 26.4 dB | 24.6 dB | 26.2 dB |
| 32 | 23.5 dB | 25.1 dB | 25.3 dB | 23.7 dB | 25.1 dB |
| 34 | 22.6 dB | 24.0 dB | 24.3 dB | 22.8 dB | 24.1 dB |
| 36 | 21.8 dB | 23.1 dB | 23.3 dB | 21.9 dB | 23.1 dB |
| 38 | 21.0 dB | 22.1 dB | 22.3 dB | 21.1 dB | 22.2 dB |
| 40 | 20.2 dB | 21.3 dB | 21.5 dB | 20.3 dB | 21.3 dB |

The guard depth stays at 61.5 to 61.6 dB at every delay. From 8 samples on, the model follows the
bound below tone 608 within 0.3 dB, so linear interpolation sets the depth.
Because the channel's own taps add up to 3 samples, a residual delay of about
11 samples gives 42 to 45 dB below tone 608, which confirms the expected
figure of about 40 dB.

The whole-band leakage depth is 6 to 9 dB lower from 8 to 12 samples. Tones 608 to
611 take the last pilot's value, so they carry the phase error of up to three
tones, and at a total delay of 10 samples those four tones alone hold most of
the residual power. Below 8 samples the depth approaches the rounding and
noise floor of about 62 dB.

## Not covered

The channel has integer tap delays only, and the uplink is silent in guard
symbols. Clipping of the capture, an uplink in guard symbols and fractional
delays were not run. The checks of the run (every figure finite, guard depth
at least 50 dB, sweep within 1.5 dB of the bound where the bound is below
50 dB) were seen to fail with the receive noise raised to -30 dBFS
(`--noise-dbfs -30`, `1 passed, 2 failed`).
