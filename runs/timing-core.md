# Core control timing

The fifth full route missed `core_clk` on seed 2 (46.1 MHz against
49.152 MHz). Its worst path ran from `g_mod[1].u_modulator.u_fft.out_index`
through the modulator's advance decision (last output word, target bank,
tone FIFO head, tones done, transform advance, feed count) into the reset
of `g_mod[0].u_modulator.u_fft.out_valid`, 21.7 ns in twelve LUT levels.
Synthesis shares the control of the two modulators, because they run in
lockstep, so the path crosses from one to the other. The other core paths
near the limit in the fourth and fifth routes were the command take in
`u_ctrl`, which contains the root enable, into the pilot generator restart,
the modulators' `busy` and the transform's `fill_count` (17.2 to 19.4 ns),
and the twiddle table of pair 1 into the multiplier registers (16.4 to
17.8 ns).

## Causes

The modulator decided in one clock whether the output bank of the next
transform word was free, whether a tone or a FIFO word was there, and so
whether the transform steps. That decision was the `in_valid` of the
transform, so it drove the enables and the synchronous resets of the whole
pipeline in the same clock. The longest routes of the seed 2 path after the
decision (3.5, 2.5, 2.1 and 2.3 ns) are on that fan-out. The demodulator fed
its window decision to the transform in the same way.

The command take is `ce && cmd_valid && cmd_ready`. The root enable comes
from the shell through the FIFO flags, so it arrives late, and the take
restarted about 250 flip-flops in the same clock: the pilot generator, the
tone and capture readers, the output pair counters and the slot counters.

The twiddle table of pairs 0 and 1 is a DP16KD without an output register.
Its data (4.85 to 5.05 ns clock-to-out) went straight into the multipliers.

## Fixes

The arithmetic is unchanged and every output word is as before.

- The modulator registers the transform word and its step. The feed decides
  a step one clock before it runs, from the bank states, the write bank and
  the last-word flag as they will be in that clock. The last-word and
  last-read flags are flip-flops, the fill is a flag of the modulator's own
  (the transform's `next_valid` carries the start), and the tone half and
  the symbol compare are flags, so the output-side decision is the last term
  of the tone handshake and the feed.
- The demodulator registers the transform word and its step in the same way.
- The transform reads its twiddle table one step ahead into a register of
  its own.
- The transform registers every pipeline position (the delay-line addresses
  and the twiddle indices) from the count after the cycle, instead of
  subtracting offsets from `in_count`.
- `u_ctrl` registers the take as `step_begin` and `cancel_begin`. Only the
  step state, the unit start, the done flags and the shadow copy act on the
  take itself, and the readers, the pilot generator and the counters restart
  one clock later.

With a tone in every cycle the first modulator sample now leaves 2,379
cycles after the start instead of 2,378, and the demodulator needs 1,662
drain samples instead of 1,661. The transform specification gives both
figures.

The first version of the modulator change took the fill from the transform's
`next_valid`. That brought the unit start from `u_ctrl` into the stall
decision, and `make core-ooc` fell from 62.59 to 56.58 MHz:

```
ERROR: Max frequency for clock 'clk': 56.58 MHz (FAIL at 65.00 MHz)
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q.Q
Info:      setup  0.00  17.67 Source g_mod[1].u_modulator.feed_symbol_TRELLIS_FF_Q_4.CE
Info: 2.54 ns logic, 15.14 ns routing
```

The modulator's own fill flag and the tone flags followed. With them and
the twiddle table read ahead, the core reached 69.05 MHz on seed 1 but 58.04
and 61.36 MHz on seeds 2 and 3. There the worst path ran through the
subtractions from `in_count`, which synthesis had chained across the stage
pairs, into the logic table of pair 3 (14.0 and 13.6 ns of routing, seed 2
shown):

```
ERROR: Max frequency for clock 'clk': 58.04 MHz (FAIL at 65.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_mod[1].u_modulator.u_fft.g_pair[4].quarter_second_TRELLIS_FF_Q.Q
Info:      setup  0.00  17.23 Source g_mod[1].u_modulator.u_fft.g_pair[3].g_twiddle.twiddle_next_TRELLIS_FF_Q_16.M
Info: 3.24 ns logic, 13.99 ns routing
```

The same subtractions had been the worst path before on seed 3, into a
delay-line address of the demodulator (16.3 ns). The registered positions
followed.

## Results

Out of context, LFE5U-85F-7BG554, `--out-of-context --freq 65`, figures in
MHz. The units are run with `make fft-ooc` on seed 1. The core is run with
`make core-ooc` on seed 1, and on seeds 2 and 3 by running nextpnr again on
the same netlist.

| Run | Before | First version | Flags, table ahead | Final |
|---|---|---|---|---|
| `sic_fft`, seed 1 | 84.20 | 84.20 | 79.09 | 80.15 |
| `sic_modulator`, seed 1 | 83.39 | 82.88 | 79.95 | 83.66 |
| `sic_demodulator`, seed 1 | 81.31 | 78.19 | 79.97 | 78.03 |
| `sic_core`, seed 1 | 62.59 | 56.58 | 69.05 | 77.58 |
| `sic_core`, seed 2 | 64.05 | | 58.04 | 64.95 |
| `sic_core`, seed 3 | 61.32 | | 61.36 | 70.67 |

The units alone do not show the control paths. Their worst path, before and
after, runs from a delay-line block RAM through a butterfly (11.9 to 12.8 ns),
so their figures move only with placement. In the core the worst path before
was the twiddle table (seed 1):

```
ERROR: Max frequency for clock 'clk': 62.59 MHz (FAIL at 65.00 MHz)
Info:   clk-to-q  4.85  4.85 Source g_mod[0].u_modulator.u_fft.g_pair[0].g_twiddle.table_rom.0.1.DOA1
Info:      setup  0.00  15.98 Source g_mod[0].u_modulator.u_fft.g_pair[0].g_twiddle.product_rs_TRELLIS_FF_Q_32.M
Info: 8.35 ns logic, 7.62 ns routing
```

In the final core no control path is worst on any of the three seeds. Every
seed ends in a butterfly between two delay-line block RAMs, the same path
that limits the units alone. Seed 2 misses 65 MHz by 0.05 MHz on it:

```
ERROR: Max frequency for clock 'clk': 64.95 MHz (FAIL at 65.00 MHz)
Info:   clk-to-q  5.05  5.05 Source g_mod[1].u_modulator.u_fft.g_pair[0].u_quarter.g_memory.u_memory.g_block.memory.0.0.DOB0
Info:      setup  0.13  15.40 Source g_mod[1].u_modulator.u_fft.g_pair[0].u_quarter.g_memory.u_memory.g_block.memory.0.0.DIB5
Info: 6.88 ns logic, 8.51 ns routing
```

`make core-ooc` (seed 1) ends with `PASS clock clk: 77.58 MHz against 65.00
MHz` and `1 passed, 0 failed`.

The LUT levels of the synthesized core were counted with a short script that
walks the yosys netlist and is not part of the repository. A carry chain
counts as one level. The first table counts from flip-flops, the second from
the `root_ce` input, which the out-of-context runs leave untimed.

| Endpoints | Before | Final |
|---|---|---|
| Transform control in a modulator (`u_fft.out_valid`, `fill_count`, `primed`, `first_in`) | 10 to 11 | 4 to 7, from the divider phase and `fft_step` |
| Modulator feed state (`feed_phase`) | 11 | 10 |
| Demodulator output banks (`bank_full`) | 11 | 9 |

| Endpoints, from `root_ce` | Before | Final |
|---|---|---|
| `u_ctrl` | 7 | 6 |
| One modulator | 6 | 7 |
| `u_fusion` | 8 | 6 |

| Resource (unit alone, seed 1) | Before | Final |
|---|---|---|
| `sic_modulator` LUT4, flip-flops | 4,885, 2,637 | 4,908, 2,880 |
| `sic_demodulator` LUT4, flip-flops | 4,710, 2,620 | 4,764, 2,856 |
| `sic_fft` LUT4, flip-flops | 4,463, 2,503 | 4,500, 2,706 |

## Tests

On the final RTL every test below passed.

| Target | Summary |
|---|---|
| `make fft-test` | `32 passed, 0 failed` (transform), `28 passed, 0 failed` (modulator and demodulator) |
| `make core-test-compare` | `PASS FPGA and silicon logs identical (104 lines)` |
| `make fusion-test` | `19 passed, 0 failed` |
| `make wrappers-test` | `15 passed, 0 failed`, both views cycle for cycle identical |
| `make lint` | every unit and the top level clean |
| `make reset4-test` | `22 passed, 0 failed` |
| `make top-test` | `122 passed, 0 failed` |

The new flags were compared with the expressions they replace (last word,
last read, tone half, symbol compare) by assertions in a local copy of the
modulator over every modulator test, and none fired. With the last-word
compare set one index off, every test failed on the assertion. The
assertions are not committed.

## Not checked

The full image was not routed again, so the figure that counts, `core_clk`
in the image, is open. Seed 2 of the core misses the 65 MHz aim by 0.05 MHz
on the butterfly path, which has no register between the delay-line read
and the butterfly. Seed 4 of the core was not run. The root enable is still
formed from the FIFO flags in the shell and reaches the core enables
through up to seven LUT levels (table above), and that path is not timed
out of context. Hold is not reported out of context.
