# Four-state reset run and netlist smoke test

Both runs are new release checks. The four-state run simulates the RTL image in
Icarus 13, and the smoke test simulates the netlist of `make synth`. The
figures below come from commit 6a47972 (RTL) and the commits after it.

## Icarus on the whole image

Icarus refused the image in six places. Each was rewritten in a form that
every tool takes, without changing a value.

| Construct | Icarus result | Change |
|---|---|---|
| Unpacked array parameters of the twiddle package | "sorry", packed arrays too | one flat vector a table, with `twiddle_cosine` and `twiddle_sine` |
| Member select of an unpacked array element (`pair_in[pair].re`) | assertion in `elab_expr.cc` | element read whole into `stage_in` |
| `pair_in` driven by processes and by a continuous assignment, members written | error, "cannot be implicitly cast" | each element driven by a continuous assignment from its own register |
| Package function called through the module's import inside a generate block | "is not a function" | called with the package name |
| Ternary of two enum values into an enum variable | "requires an explicit cast" | cast to `feed_phase_t` |
| Modules found through `-y` that import a package | "Unable to bind parameter" | every file named on the command line |

The testbench models needed changes as well. Icarus has no associative arrays,
so the SDRAM model keeps its memory in a dynamic array under Icarus. It crashes
on tasks with queue arguments, even uncalled, so the USB host model leaves them
out under Icarus and gains one-word register tasks. It also gets `$isunknown`
wrong on a concatenation, so the SDRAM model's unknown-command check uses a
reduction. The transform tests now run eight cases in Icarus, all bit-exact to
the model.

## Four-state run

The first runs failed on the LEDs, the sequencer state and the converter
outputs. The sys_clk domain never saw a reset cycle, as the run and a probe on
sys_clk showed:

```
[tb_reset4] 2.000 us: FAIL every domain reset asserted at the end of the hold (0x00000xx)
             4118840 sysclk#1 rst=x hb=xxxxxxx hot=xxxxxxxxxxx
             4126980 sys_rst_n=1
```

The asynchronous input of the sys_clk reset synchronizer is board reset, PLL
lock and divider release, which is low from time zero, and sys_clk stands
still until the left divider is released. In simulation the synchronizer is
therefore never cleared, and it goes from X straight to 1 when sys_clk starts.
The tx_b_clk synchronizer is built the same way. In the device the global set
and reset clears both at configuration, so the testbench now clears them at
time zero for 1 ns and the design is unchanged. After that fix the run passes:

```
[tb_reset4] 10.138 us: PASS every domain reset released within 1000 ref_clk cycles (111111111)
[tb_reset4] 50.138 us: PASS SDRAMs initialised in the window, 15 and 15 refreshes
22 passed, 0 failed
== planted fault: 21 passed, 1 failed
```

The build and both runs take under a minute.

## Netlist smoke test

Yosys declares DP16KD and MULT18X18D without a simulation model, so the
project's own models stand in for them. Their check against the RTL of the
image's RAM and multiplier shapes passes and catches its planted fault:

```
[tb_cell_check] PASS netlist with the cell models equals the RTL, 0 outputs differ
== planted fault: 1 passed, 1 failed
```

The smoke test passes, and fails when the reference clock stops:

```
[tb_netlist] 5.989 us: PASS shell identifier 53480001, status 0
[tb_netlist] 7.610 us: PASS BURST_SLOTS read back 0000002b, status 0
8 passed, 0 failed
== planted fault: 1 passed, 7 failed
```

`make netlist-smoke netlist-smoke-fault` took 19.5 minutes, of which Icarus
spends about 11 elaborating the 52 MB netlist and under a minute simulating
7.6 us.

## Synthesis before and after

| Cells | 5ab577f | 6a47972 | 5ab577f with one signal renamed |
|---|---|---|---|
| LUT4 | 28,620 | 28,734 | 28,717 |
| CCU2C | 7,827 | 7,824 | 7,828 |
| TRELLIS_FF | 31,501 | 31,501 | 31,540 |
| DP16KD | 112 | 112 | 112 |
| MULT18X18D | 94 | 94 | 94 |
| TRELLIS_DPR16X4 | 146 | 146 | 146 |
| PDPW16KD | 6 | 6 | 6 |

The last column renames `half_stored` to `half_written` in `sic_fft.sv` and
changes nothing else, which moves the image by 97 LUT4 and 39 flip-flops. The
difference of 6a47972 is of that size, so it is read as mapping noise. The
twiddle ROM contents of both transform directions are identical before and
after, as read from the elaborated memories.

## Not checked

The netlist run has no timing (zero delay, no SDF) and covers only reset,
lock and register access, not a burst. The four-state run shortens the SDRAM
power-up wait to 1,024 clocks, so the 200 us wait itself is only covered by
the two-state runs. A formal equivalence check of the old and new modulator,
on an earlier form of the change, was stopped after 11 minutes without a
result, so the evidence of equal values is the bit-exact tests in both
simulators and the core tests.

## Run on the reset fixes

`make reset4-test reset4-test-fault netlist-smoke netlist-smoke-fault` from a
clean checkout of 694fc63, whose synthesized netlist is byte for byte that of
ddfa404, the twelfth route's. The four-state run now also watches the control
flip-flops of the gated core units. On the RTL of f9b610c, before the unit
gates opened in reset, its modulator and demodulator groups stayed unknown
(`23 passed, 2 failed`).

```
[tb_reset4] 50.138 us: PASS modulator and transform control of both antennas known for 40 us
[tb_reset4] 50.138 us: PASS demodulator and transform control of both antennas known for 40 us
[tb_reset4] 50.138 us: PASS estimator, subtraction and fusion control known for 40 us
25 passed, 0 failed
== planted fault: 24 passed, 1 failed
[tb_netlist] 6.049 us: PASS shell identifier 53480100, status 0
8 passed, 0 failed
```
