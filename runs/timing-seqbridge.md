# Sequencer and SDRAM bridge interface timing

The second full route of the image missed `sys_clk` (122.88 MHz) on a path
from the SDRAM A bridge into the sequencer state. The bridge formed
`core_ready` from a 24-bit compare of its prefetch counters, and the
sequencer used it in the decode of its phase register:

```
seed 2: Source u_sdram_a.core_read_total_TRELLIS_FF_Q_4.Q ... Sink u_sequencer.phase_TRELLIS_FF_Q_1.DI  12.06 ns
seed 4: Source u_sdram_a.core_read_pushed_TRELLIS_FF_Q_5.Q ... Sink u_sequencer.phase_TRELLIS_FF_Q_1.DI  9.59 ns
```

Five LUTs of compare in the bridge, 2.7 ns of routing between the two units
and five LUTs of state decode gave 82.9 MHz (seed 2) and 104.3 MHz (seed 4).
Seed 1 did not finish routing, and seed 3 failed on the transmit gearing
reset, which the top level already fixes.

## Fix

Every status that the bridge gives the sequencer now leaves a flip-flop.

| Signal | Before | After |
|---|---|---|
| `core_ready` | prefetch compare, combinational | registered, one clock later |
| `port_ready` | decode of stream state and `port_start` | registered, one clock later |
| `port_wr_full` | decode of stream state and FIFO full | registered block flag, raised two words early, OR the FIFO full flag |
| `port_rd_valid`, `port_rd_data` | registers of the show-ahead stage | unchanged |

The sequencer drives the bridge from flip-flops as well.

| Signal | Before | After |
|---|---|---|
| `mem_a_port_rd_pop` | replay window AND `port_rd_valid` | registered replay window. The bridge ignores a pop while no word is valid |
| `mem_b_port_wr_push`, `mem_b_port_wr_data` | decode of queue, header and `port_wr_full` | registered, one clock later |
| `mem_b_port_address`, `mem_b_port_length`, `mem_b_core_read_length` | multiplexers on the state | registered from the state every clock |

Every wait on a ready flag follows a start and the four-clock settle count,
so the added clock does not change the order of events. A pushed word now
reaches the bridge a clock after the sequencer decides it, so the bridge
raises full at 510 of 512 words, and a push seen as not full always fits.
A push while the block flag is high is dropped, as the specification states.

The FIFO full flag stays outside the register. The port FIFO reopens after
its flush on exactly the fourth clock after `port_start`, the first clock in
which the bridge testbench pushes, and a registered copy of it made that
push an overflow in all four runs of `make sdram-test` (76 passed, 4 failed).

Because the sequencer now pops on every replay clock, a replay underflow
also sets the bridge's underflow event, which it never did before.

## Results

Out of context, `sys_clk` constrained at 164 MHz. The bridge harness was run
with the steps of `make sdram-timing`, three seeds at a time, and the
sequencer with `make host-ooc HOST_OOC_UNITS=shell_sequencer HOST_CDC_UNITS=`.

| `sys_clk`, MHz | Seed 1 / committed | Seed 2 / 1 | Seed 3 / 2 | Seed 4 / 3 |
|---|---|---|---|---|
| Bridge before | 166.09 | 159.72 | 164.39 | 157.60 |
| Bridge after | 160.18 | 156.89 | 159.72 | 158.25 |
| Sequencer before | 190.80 | 179.79 | 182.05 | 178.25 |
| Sequencer after | 164.80 | 146.71 | 151.70 | 159.11 |

The bridge still fails on the start and stop inputs through the booking of
an accepted burst (`core_write_next`) and on the register read multiplexer,
as in the previous bridge run, and meets no seed. The sequencer meets only the
committed seed, so `make host-ooc` fails. It now fails on the header word
multiplexer (`header_index` through 16 words into `mem_b_port_wr_data`),
which the new write-data register times inside the unit. Registering the
header word a clock ahead of its push would remove it, and was not done.

## Checks

| Target | Result |
|---|---|
| `make sdram-test` | 80 passed, 0 failed in four runs, the wrong read delay caught |
| `make host-test` | 75 passed, 0 failed |
| `make host-lint` | clean |
| `make sdram-lint` | clean |

The registered full flag was seen to fail `make sdram-test` as described
above. The full image was not placed and routed, `make cdc-test` was not
run (none of its sources changed), and the sequencer's timing inside the
full design is unchecked.

## Header word register and the lock-loss bookkeeping

Rerun on the sequencer of 3b63731 with the same tools, the sequencer alone
missed 164 MHz on every seed. Three seeds failed on the header word
multiplexer and one on the command decode into the enables of the stall
figures:

```
committed: Source u_unit.header_index_TRELLIS_FF_Q.Q ... Sink u_unit.mem_b_port_wr_data_TRELLIS_FF_Q_18.DI  6.27 ns
seed 2:    Source core_busy_q_TRELLIS_FF_Q.Q ... Sink u_unit.stall_modulate_TRELLIS_FF_Q_3.CE  6.39 ns
```

The selected header word is now registered (`header_data`) and pushed from
that register, one word every other clock, so the 16-word multiplexer ends
at a flip-flop. The change that keeps an open burst through a `sys_clk`
reset gave the burst figures a reset of their own and added the cut-burst
flags. Each run after it moved the worst path to another wide load behind
the state decode, and each was taken off the decode:

| Worst path in the run before | Change |
|---|---|
| command decode into the stall figures, the burst count and the valid flags (6.23-6.49 ns) | cleared or counted one clock after the command (`clear_step`, `clear_burst`) |
| capture overflow and receive errors into the error counters (6.47-6.50 ns) | counted from the registered causes (`causes_seen`), a clock later |
| all-ones compare of a saturating counter into its enable (6.70 ns, six LUT levels in a chain) | saturation taken from the carry out of the increment |
| state decode into the sync reset of the header flags and the lock-loss cause (6.14-6.22 ns) | cause set from a one-clock flag after the reset, header flags reset with `sys_clk` |
| step done into the 32-bit stall figures (6.14 ns, 1.42 ns of it one route) | stall count loaded a clock after the done from a registered copy |

| `sys_clk`, MHz | Committed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 3b63731, rerun | 159.44 | 159.16 | 156.47 | 156.67 |
| header word registered, figures kept | 160.59 | 154.20 | 154.54 | 153.87 |
| and clears after the command, counts from the registered causes | 166.81 | 165.10 | 166.69 | 149.34 |
| and saturation from the carry | 170.74 | 172.35 | 170.21 | 166.94 |
| same logic, reset written as an if-else chain | 162.28 | 160.69 | 165.65 | 162.55 |
| and cause and header flags off the state decode | 164.31 | 166.86 | 174.37 | 174.67 |
| and the header of a cut burst started without a ready | 174.76 | 162.84 | 167.08 | 174.13 |
| and stall figures loaded from a registered copy, as committed | 170.91 | 168.41 | 177.34 | 183.89 |

The swing between the two runs of the same logic shows how little the
sequencer has in hand with five LUT levels on many paths. The final worst
paths are the state decode into the enables of the open-burst and open-step
flags:

```
committed: Source u_unit.state_hot_TRELLIS_FF_Q_6.Q ... Sink u_unit.open_burst_TRELLIS_FF_Q.CE  5.85 ns
seed 1:    Source u_unit.state_hot_TRELLIS_FF_Q_6.Q ... Sink u_unit.open_step_TRELLIS_FF_Q.CE  5.94 ns
```

The runs used `make host-ooc HOST_OOC_UNITS=shell_sequencer HOST_CDC_UNITS=`
with the committed seed and seeds 1 to 3, three at a time. The full image
was not placed and routed, so the sequencer's paths inside it are unchecked.

## Eighth full route: ready flags and the full flag

The eighth full route (69126d7) missed `sys_clk` at 100.3 MHz on seed 1 and
109.9 MHz on seed 2. Among the near-critical endpoints (`flow/near_paths.py`)
were two groups that start in SDRAM bridge B and end in the sequencer:

```
seed 1: 9.505 7 u_sdram_b.port_ready_TRELLIS_FF_Q -> u_sequencer.open_step_TRELLIS_FF_Q.CE
seed 1: 8.585 6 u_sdram_b.port_ready_TRELLIS_FF_Q -> u_sequencer.state_hot_TRELLIS_FF_Q_5.CE
seed 1: 8.177 5 u_sdram_b.port_wr_blocked_TRELLIS_FF_Q -> u_sequencer.settle_TRELLIS_FF_Q_2.DI
seed 1: 7.967 6 u_sdram_b.port_wr_blocked_TRELLIS_FF_Q -> u_sequencer.full_a_TRELLIS_FF_Q.DI
```

The ready flag ran through the command decode (the `SEQ_CTRL` strobes, the
core status and the state flags) into the enables of every state register.
The full flag ran through the header push into the settle count and phase,
and through the queue pointers into the level flags.

Both ready flags of each bridge are now registered at the sequencer's
boundary, and the settle count that every wait on them follows is five
clocks instead of four, so the state sees each flag as before, a clock
later. The core and port status used by the command decode (`core_up`,
`core_busy`, `core_abort_seen`, lock and alignment) is sampled a clock ahead,
and the cancel state has its own registered flag. The full flag stays
unregistered, because the bridge raises it only two words early. It now
reaches only the one-hot queue levels and the header push flags, and the
state sees the last header push a clock later through its own flag.

Out of context, `sys_clk` constrained at 164 MHz, with
`make host-ooc HOST_OOC_UNITS=shell_sequencer HOST_CDC_UNITS= HOST_OOC_SEEDS="committed 1 2"`
and seed 3 run by hand with the same options.

| `sys_clk`, MHz | Committed | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|---|
| Sequencer before (a234606) | 164.02 | 171.17 | 172.06 | 169.66 | 979 | 1602 |
| Sequencer after | 171.64 | 175.62 | 162.07 | 170.24 | 953 | 1612 |

The harness registers every input next to the unit, so the run does not see
the routes between the units, and no endpoint's worst path started at a
bridge flag before or after. On the committed seed after the change, the
deepest path from a bridge flag is three LUTs from the registered
`port_ready_b` (3.75 ns), and the full flag reaches the queue pointers
through two (3.02 ns). The worst path of every seed is
still the header word multiplexer (`header_index` into `header_data`, five
LUTs), which these changes did not touch, and seed 2 misses on it by 1.2%.
`make host-ooc` passes, with the committed seed and two others.

Not fixed here: on seeds 2 and 4 of the eighth route (109.9 and 99.5 MHz)
the worst `sys_clk` paths run from the reset synchronizer
(`u_sys_reset.rst_sync`) through seven or eight LUTs into the enables of
`open_burst`, `open_step` and `state_hot` and into the settle count:

```
seed 4: 10.050 8 u_clocks.u_sys_reset.rst_sync_TRELLIS_FF_Q -> u_sequencer.open_burst_TRELLIS_FF_Q.CE
seed 2:  9.103 8 u_clocks.u_sys_reset.rst_sync_TRELLIS_FF_Q -> u_sequencer.open_burst_TRELLIS_FF_Q.CE
```

The reset gates the writes of the flops that a `sys_clk` reset keeps, and
sets the state from `open_burst` and `open_step`, so it is an input of their
enable and data decode, and the mapper places it deep in that decode. Seed 3
had not finished. The full route has not been run again on this change.

## State decode after the eleventh full route

The eleventh full route (8bfabd1) met `sys_clk` on seeds 1, 3 and 4 by 2.0%,
0.2% and 5.5%, and the worst path of every seed was the sequencer's state
decode, eight or nine LUTs deep inside the image:

```
seed 3: 8.114 8 u_sequencer.idle_like_TRELLIS_FF_Q -> u_sequencer.open_step_TRELLIS_FF_Q.CE
seed 1: 7.973 9 u_sequencer.other_cause_TRELLIS_FF_Q -> u_sequencer.phase_TRELLIS_FF_Q_1.DI
```

The command strobes ran through `accept_modulate`, `accept_arm` and
`accept_cancel` and the cause summary through `any_cause` into one priority
decode that fed the shared `phase` register, the settle count and the
enables of `open_step`, `open_burst` and `monitor_on`. Out of context, the
same decode and the header word multiplexer were five LUTs deep.

The sequencer now decides each step command a clock ahead into
`take_modulate`, `take_arm` and `take_cancel` and registers the abort with
them (`abort_command`, `step_stop`). The whole cause summary is one
register (`any_cause`). Each state group has its own phase (`step_phase`,
`header_phase`, `abort_released`), held at zero outside the group.
`open_burst` and `open_step` are decoded from the one-hot state, which a
`sys_clk` reset now holds in HEADER or ABORT, so they have no enable. The
header word is selected in two registered four-way stages, and the first
stage runs a word ahead through `header_next`, so a word still goes out
every other clock. The extra clock of a command is hidden from the host,
because the strobes of `SEQ_CTRL` are at least six clocks apart and the
state cannot change while a decision is in flight. A command that meets
one in flight is refused.

LUT levels were counted on the synthesized netlist of the out-of-context
harness, from every flip-flop of the named group to any flip-flop input.
The figures are the deepest chain.

| From | d578fb3 | 9040c32 |
|---|---|---|
| `idle_like` | 5 (into `settle`, `open_step`) | 3 (into `command_refused`) |
| `other_cause`, `causes_seen` | 5 (into `settle`, `phase`) | 2 |
| `any_cause` (register now) | | 5 (into the `state_hot` enable) |
| `take_*`, `abort_command`, `step_stop` | | 5 (into `settle`, `state_hot`) |
| `header_index` | 5 (into `header_data`) | 2 |
| any flip-flop of the sequencer | 5 | 5 |

Out of context, `sys_clk` constrained at 164 MHz, with
`make host-ooc HOST_OOC_UNITS=shell_sequencer HOST_CDC_UNITS= HOST_OOC_SEEDS="committed 1 2"`,
three seeds side by side.

| `sys_clk`, MHz | Committed | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|---|
| d578fb3 | 171.47 | 166.61 | 166.67 | 984 | 1613 |
| 9040c32 | 170.36 | 167.22 | 173.19 | 992 | 1736 |

Before the change, the worst paths were the header word multiplexer (seed 1,
`header_index` into `header_data`, 6.00 ns) and the state decode (seed 2,
`idle_like` into the `open_step` enable, 6.00 ns). After it, the worst path
of every seed is the synchronous clear of the error counters:

```
committed: Source u_unit.seq_rst_n_TRELLIS_FF_Q.Q ... Sink u_unit.fifo_errors_b_TRELLIS_FF_Q_3.LSR  5.87 ns
```

The paths named in the full route are cut at their sources, and the
header multiplexer lost three levels. The decode of the state enable itself
is still five LUTs deep from the new registers, because every exit condition
of every state meets in it, so the target of two levels fewer is met for
the command and header paths but not for the state enable. An earlier build
of the same change with the abort and lock loss kept apart, and the arm
refusal inside the state logic, missed seed 1 (163.64 MHz, the error counter
clear). The full image has not been placed and routed on this change.

| Target, on 9040c32 | Result |
|---|---|
| `make lint` | clean |
| `make host-test` | 99 passed, 0 failed, the late local bus answer caught |
| `make top-test` | 231 passed, 0 failed |
| `make top-test-offset` | 40 passed, 0 failed |
| `make top-test-lockloss` | 133 passed, 0 failed |
| `make reset4-test reset4-test-fault` | 22 passed, 0 failed, the undriven SIWU# caught |

The new host testbench case, run on the sequencer of d578fb3, fails on the
abort in the clock of the capture complete:

```
[tb_host] abort 0 clock(s) before the capture complete: state SEQ_CAPTURED, events 00000008, cause 00000000
[tb_host] 4829205000 FAIL: abort 0 clock(s) before the capture complete carried out or refused
[tb_host] 98 passed, 1 failed
```

## Error counter clear

The burst clear (`clear_burst`) fell in the first ARMED clock, so the frame
or FIFO error that ended ARMED in that clock set its cause bit and was
cleared from its counter. `make host-seq-cases` on the sequencer of 7dd58f5,
with the check made a plain one:

```
[tb_seq_cases] frame error 1 clock(s) after the arm strobe: SEQ_INVALID, cause 0004, frame errors 0
[tb_seq_cases] 1507592983 FAIL: frame error 1 clock(s) after the arm strobe counted with its cause
[tb_seq_cases] 43 passed, 1 failed, 0 known misses
```

Two forms that count into the cleared value on `clear_burst` were routed
first and missed 164 MHz on every seed. With the counter masked in front of
the increment, the clear ran through the whole carry chain
(`clear_burst ... frame_errors_a.DI`). With the clear as a last
multiplexer, synthesis shared the saturation carry of `frame_errors_b` with
the synchronous reset of the step figures (`frame_errors_b ... stall_modulate.LSR`,
6.91 ns on the committed seed). The six counters are now cleared by the
registered arm (`take_arm`) a clock earlier, in which the monitor is off, so
no count meets the clear and the counters keep their plain synchronous
reset.

Out of context, `make host-ooc HOST_OOC_UNITS=shell_sequencer HOST_CDC_UNITS= HOST_OOC_SEEDS="committed 1 2"`,
`sys_clk` constrained at 164 MHz, three seeds side by side.

| `sys_clk`, MHz | Committed | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|---|
| Before (7dd58f5) | 170.36 | 167.22 | 173.19 | 992 | 1736 |
| Count into the cleared value, masked | 157.31 | 163.93 | 150.29 | 1176 | 1736 |
| Count into the cleared value, multiplexed | 144.63 | 163.59 | 152.53 | 999 | 1736 |
| Clear by `take_arm` (6cb86be) | 179.18 | 174.16 | 189.14 | 996 | 1736 |

The worst paths after the change start at `any_cause` and `seq_rst_n` and
end on the enables and resets of the event and figure registers, through
four LUTs at most. Seed 3 was not run, and the full image has not been placed and
routed on this change.
