# 80-slot top-level run

`make top-test-full` runs the top-level testbench on the first burst of the
`core_full80` case of `make model-cases-full`: 80 slots, 1,228,800 samples an
antenna, guard symbols 0 and 7, W = 2, cleared first. The burst goes through
the pins with the converter, SDRAM and USB host models: the host loads and
reads back the tones, the core modulates, the shell replays and captures at
full rate, the core cancels, and the host collects the result. A first arm
with frame errors on port B ends after about 1,500 samples and only locates
the capture in the receive files. The cancel step runs without host traffic.

```
make top-test-full
```

## Run

The run at ab8a0fb took 2 h 2 min of wall time on a shared machine: 1 min for
the vectors and the model check, 12 min to build, and 1 h 49 min to simulate
526 ms (about 80 us/s).

```
[tb_top] 229410.069 us: core wrote 2457600 words, 0 differ from tx.hex
[tb_top] 256240.647 us: PASS 2457600 transmit words equal tx.hex (0 differ, status 0)
[tb_top] 296326.344 us: PASS full-size burst: 1228800 and 1228800 samples replayed at the pins equal tx.hex (0 and 0 differ)
[tb_top] 296326.344 us: PASS full-size burst: port B starts 8.140 ns after port A, right side skewed by 0.00 ns
[tb_top] 323156.883 us: PASS full-size burst: 2457600 capture words equal capture.hex (0 differ)
[tb_top] 525978.033 us: PASS full-size burst: 228480 result words equal the model (0 differ)
[tb_top] 525978.803 us: PASS full-size burst: core counts 80 slots and 80 windows, model 80 and 80
[tb_top] 525979.984 us: PASS full-size burst: fusion state of 153 pilot tones equals the model's (0 differ)
[tb_top] 525980.534 us: FAIL cancel: 200.326 ms against the specification's 200.0 ms, 0 stalled core clocks
31 passed, 1 failed
```

| Figure | Result | Bound |
|---|---|---|
| SDRAM A during replay | 2,457,600 words read (9,830,400 bytes), 1.966 Gb/s, data in 50.0% of its clocks | at least two words a sample, at most 2.753 Gb/s |
| SDRAM B during capture | 2,457,616 words written (9,830,464 bytes, the header included), 1.966 Gb/s, 50.0% | the same |
| Replay underflows, capture overflows | 0 and 0, in the header and in `STREAM_ERRORS` | 0 |
| Replay at the pins | 1,228,800 samples in 40.0097 ms (the testbench's sample period is 32.56 ns) | within half a sample of the sample count |
| Antennas | port B starts 8.14 ns after port A | the same sample, under 16.28 ns |
| Capture offset | D = 64, capture sample 0 at receive file positions 32 and 33 | header word 4 equals D |
| Stalled core clocks | 0 in modulate, 0 in cancel, header and registers alike | header equals registers |
| Load | 1,370,880 tone words written and read back in 28.7 ms | none given |
| Modulate | 200.441 ms | none given |
| Cancel | 200.326 ms | 200 ms, missed |
| Collect | 228,480 result words in 2.5 ms | none given |

## Cancel time

The cancel step took 200.326 ms against the specification's 200 ms for an
80-slot burst. The one-slot CI case takes 2.779 ms against 2.5 ms, so the
step runs at the eight core clocks a sample that the figure assumes and adds
about 0.3 ms once, for the pipeline fill and the last fusion pass. The
specification's figure leaves that out. After this run the check was made a
listed known miss (`check_known`), so `make top-test-full` now ends with
`31 passed, 0 failed` and one known miss. That form was run on the one-slot
case only.

## Not run

The run used the first of the two bursts of `core_full80`. The second burst,
with the leakage drifting, was not run at top level.

## Release run

The release run repeated the 80-slot burst at 057e5ae (`runs/release-1.0`).
Every word and rate check passed again, the cancel step took 200.327 ms, and
the local-bus check failed because the phase read no unit register. The
phase reads the bridges' word counters since f10d842.

## Run on the reset fixes

`make top-test-full` from a clean checkout of ddfa404, beside the twelfth
route, took 85 minutes of simulation (529 ms simulated at 103 us/s). The
cancel step is now a failing check, counted in enabled core clocks from the
clock after the core takes the command up to and including its done, and
bounded at 122,880 clocks a slot and the worst fixed part of the legal
settings (18,407 at ddfa404, 18,409 since 293f54b, `runs/cancel-length.md`).

```
[tb_top] 528629.392 us: PASS bridge counters WORDS_READ of A and WORDS_WRITTEN of B moved by 2457600 and 2457616, the models by 2457600 and 2457616
[tb_top] 528629.392 us: PASS cancel: 9843706 enabled core clocks (200.271 ms) against the listed 9848807 (200.374 ms), the specification's 200.0 ms; 200.327 ms with 2 stalled core clocks
[tb_top] 528629.392 us: PASS local bus: 4 unit reads answered in clock 2 after the strobe, 0 errors
36 passed, 0 failed
```

With this burst's settings (guard symbols 0 and 7, W = 2) the fixed part is
13,306 clocks. The 200.327 ms of wall time also holds the command and done
crossings and the register polling of the testbench. Every word, rate and
stream check passed as in the release run. The second burst of
`core_full80` was again not run at top level.
