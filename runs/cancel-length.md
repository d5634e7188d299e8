# Cancel-step length

The cancel step is counted in enabled core clocks (`root_ce` high), from the
clock after the one in which the core takes the command up to and including
the clock of its done. The core testbench and the top-level testbench count
it the same way. A step costs exactly 122,880 clocks a slot, eight clocks a
sample, and a fixed part for the pipeline fill, the drain and, when a window
closes in the last symbol, that window's fusion pass.

## Sweep

`make core-cancel-sweep` runs a one-slot and then a two-slot burst from the
reset clear on the FPGA view of the core RTL of ddfa404, with the model's
vectors for every setting, and checks every output word and the fusion state.
The length case has `GUARD_MASK` 0x2001 and `WINDOW_LEN` 1, so a window closes
in symbols 0 and 13 of every slot, and every other register at its reset
value. Each row changes the registers named, and the cancel command is taken
on a divided edge unless the row says otherwise.

| Settings | One slot | Two slots | Fixed part |
|---|---|---|---|
| command 0 or 1 clocks after a divided edge | 141,289 | 264,169 | 18,409 |
| command 2 to 7 clocks after a divided edge | 141,288 to 141,283 | 264,168 to 264,163 | 18,408 to 18,403 |
| `WINDOW_OFFSET` 0 to 72, each | 141,289 | 264,169 | 18,409 |
| `GUARD_MASK` 0x2000, 0x3FFF with `WINDOW_LEN` 1, 0x3000, 0x2001, 0x3FFF with 2, 0x3FFF with 14 | 141,289 | 264,169 | 18,409 |
| `SUBBAND_START`, `SUBBAND_LEN` 0 and 612, 0 and 1, 510 and 102, 611 and 1 | 141,289 | 264,169 | 18,409 |
| `LAMBDA_INV` 0 or 0x3FFFF, `NOISE_INV` 0 or 0xFFFF, `P_MIN` 0x7FFFFFFF with `P_MAX` 0 | 141,289 | 264,169 | 18,409 |
| `GUARD_MASK` 0x0001 with `WINDOW_LEN` 2 (reset values), 0x1000 with 1 | 136,193 | 259,073 | 13,313 |

```
PASS sweep command 0 clocks after a divided edge: 141289 and 264169 enabled core clocks for one and two slots, fixed part 18409, slot part 122880
PASS sweep command 3 clocks after a divided edge: 141287 and 264167 enabled core clocks for one and two slots, fixed part 18407, slot part 122880
PASS sweep GUARD_MASK 0x0001, WINDOW_LEN 2: 136193 and 259073 enabled core clocks for one and two slots, fixed part 13313, slot part 122880
worst fixed part 18409 enabled core clocks, first seen at command 0 clocks after a divided edge
99 passed, 0 failed
```

The worst fixed part is 18,409 clocks. It needs a window that closes in
symbol 13 and a command taken on a divided edge or one clock after it,
because a step starts on the next divided edge. The window offset, the
subband, 1/lambda, 1/r and the P limits do not move the end of the step.
Random stalls of the three streams leave the count of enabled clocks as it is
(two runs with stalls, window offsets 0 and 72). The silicon view gave the
same counts for the eight phases and for eight of the settings.

An 80-slot cancel step at the worst settings therefore takes
80 x 122,880 + 18,409 = 9,848,809 clocks, 200.375 ms at 49.152 MHz.

## Checks

The core testbench in CI runs the length case on both views with the command
on a divided edge. Each step is bounded by slots x 122,880 + 18,409
(`CANCEL_FIXED_CLOCKS`, overridden by `+cancel_fixed_clocks`), and the
two-slot step must be exactly 122,880 clocks longer than the one-slot step.
With the bound one clock lower:

```
FAIL cancel .../core_length/burst0: 141289 enabled core clocks for 1 slot(s), fixed part 18409, bound 141288 (122880 a slot and 18408)
FAIL cancel .../core_length/burst1: 264169 enabled core clocks for 2 slot(s), fixed part 18409, bound 264168 (122880 a slot and 18408)
```

With the two-slot step's command three clocks after a divided edge, which
makes it two clocks shorter:

```
FAIL cancel step of 2 slots 122878 enabled core clocks longer than of 1, 122878 a slot against 122880
```

The 80-slot top-level run bounds the step by the same figures. Its `full`
phase also runs on the one-slot CI case (`top_chain3x1`, windows in symbols
0 and 7), where the cancel step took 136,188 clocks:

```
PASS cancel: 136188 enabled core clocks (2.771 ms) against the listed 141289 (2.875 ms), the specification's 2.5 ms; 2.778 ms with 2 stalled core clocks
FAIL cancel: 136188 enabled core clocks (2.771 ms) against the listed 136187 (2.771 ms), the specification's 2.5 ms; 2.778 ms with 2 stalled core clocks
```

The second line is the same run with `+cancel_fixed_clocks=13307`.

## Not run

The 80-slot top-level run was not repeated with the bound of 18,409.
