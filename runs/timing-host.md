# Host port, trace and root enable timing

The first full place and route of the image missed `usb_clk` on all four seeds
(72.1 to 76.9 MHz against 100 MHz) on the argument checks of the host packet
engine, and `core_clk` on seed 3 on a path from core logic through the probe
bus into the trace trigger. The crossing check of that run failed on three
synchronizers whose input came from logic. This record covers the fixes in
the packet engine, the trace unit, the root enable unit and the shell
register block, and the out-of-context runs that judged them.

## Causes

The packet engine formed the last item of a packet (a 25-bit add of address
and length) and compared it with the limit and with the trace count in the
same clock. In the full netlist the add and the compare came out as one carry
chain followed by 14 LUTs in series.

```
Info:   clk-to-q  0.46  0.46 Source u_host.argument2_TRELLIS_FF_Q_23.Q
Info:      setup  0.00  13.01 Source u_host.arguments_refused_TRELLIS_FF_Q.DI
Info: 4.20 ns logic, 8.80 ns routing
```

The trace unit compared the probe bus with the match value and selected the
trigger condition without a register, so the core's probe logic, the compare
and the capture control formed one path.

```
Info:    routing  1.78  20.89 Net core_probe[34] (84,81) -> (87,63)
Info:      setup  0.00  24.94 Source u_trace.post_left_TRELLIS_FF_Q_14.CE
Info: 4.00 ns logic, 20.94 ns routing
```

The core drives `busy` from logic, the abort is an OR of several causes, and
the trace unit decoded its stopped state in front of its synchronizer. Each
fed a `lib_sync_bit` directly.

## Fixes

- The packet engine checks its arguments in three registered steps. The sums
  of the last register, memory word and trace entry are registered together
  with the reserved-field checks, each limit compare is registered on its own
  one clock later, and the verdict follows. The opcode classes and the
  known-opcode test are decoded into flags when the header is taken. A packet
  takes two `usb_clk` clocks more before its first item.
- The trace unit registers the probe word, the root enable and the four
  trigger events, then registers the compare result and the selected
  condition with the matching entry. Every entry is two core clocks older than
  the clock that stores it, and the time stamp is corrected by two clocks so
  that it still names the clock in which the core presented the entry.
- The stopped state of the trace unit is a `core_clk` register. On `usb_clk`
  the entry count and the oldest ring position are copied into registers while
  the synchronized flag is high, and the flag is passed on one clock later. The
  host's trace limit compare therefore starts at `usb_clk` registers.
- The root enable unit registers `busy` and the abort on `core_clk` before
  their synchronizers. The abort register is set during a core reset, as the
  unregistered abort was.
- The shell register block decodes the sequencer word index and a read flag
  when it takes a request, so its read multiplexer is indexed by four register
  bits instead of the eight-bit offset. This was not a failure in the image,
  but the block missed 164 MHz on two of four seeds in the new harness.

## Out-of-context runs

`make host-ooc` now places every unit except the bridge port in a generated
harness that puts a register on every input and output, so no path is left
untimed or folded to a constant. Each unit runs on the committed seed (no
`--seed` option) and on seeds 1 to 3, three at a time. A unit passes when the
committed seed and one other meet every clock. The crossing check runs on the
routed netlist of the committed seed.

Achieved frequency in MHz, committed seed and seeds 1, 2 and 3. The targets
are 133 MHz for `usb_clk`, 65 MHz for `core_clk` and 164 MHz for `sys_clk`.

| Unit | Clock | Before | After |
|---|---|---|---|
| `shell_host` | `usb_clk` | 130.98, 136.33, 135.48, 131.16 | 159.06, 166.75, 157.95, 158.76 |
| `shell_host` | `core_clk` | 153.56, 177.43, 140.23, 145.29 | 176.43, 179.18, 177.71, 171.82 |
| `shell_trace` | `core_clk` | 104.59, 119.26, 110.69, 113.08 | 104.23, 103.38, 106.09, 112.11 |
| `shell_trace` | `usb_clk` | 154.34, 153.80, 154.77, 152.65 | 146.50, 150.69, 152.49, 155.30 |
| `shell_root_ce` | `core_clk` | 175.53, 207.08, 195.08, 203.62 | 203.79, 193.42, 216.97, 201.25 |
| `shell_root_ce` | `sys_clk` | 285.88, 318.37, 294.72, 388.50 | 306.56, 302.48, 262.26, 282.33 |
| `shell_regs` | `sys_clk` | 165.37, 158.96, 149.25, 167.34 | 176.37, 176.96, 171.76, 169.61 |
| `shell_regs` | `core_clk` | 265.82, 276.01, 282.09, 301.02 | 250.19, 278.94, 279.10, 277.70 |

```
before  ERROR: Max frequency for clock  'usb_clk': 130.98 MHz (FAIL at 133.01 MHz)
after   Info: Max frequency for clock  'usb_clk': 159.06 MHz (PASS at 133.01 MHz)
```

The worst `usb_clk` path of the packet engine is now the memory stream
handshake, from the memory select through the ready and valid multiplexers
into the item counter enables (6.29 ns). The worst `core_clk` path of the
trace unit is the arm decode into the write addresses of the 24 block RAMs
(9.59 ns), and its worst `usb_clk` path is the 24-way read multiplexer
(6.83 ns). The probe ends at the unit's first register.

The harness registers every input, so it cannot show the probe path of the
image. To judge that part, the image was synthesized with `flow/synth.sh` on
one tree before and after the change, and the LUT levels in front of each
endpoint were counted in the netlist, back to the nearest register, through
the core where a path starts there.

| Endpoint | Before | After |
|---|---|---|
| `u_host.arguments_refused` | 8 (16 in the first full route) | 3 |
| worst other `u_host` register on `usb_clk` | 9 (`host_state`) | 7 (`fields_bad`) |
| worst `u_trace` control register | 14 (`post_left` enable, from the probe) | 8 (`post_left` enable, from the APB decode) |
| `u_trace.probe_q`, first trace register | | 10, all in the core |
| `u_regs.response_data` | 9 | 8 |

A two-step form of the argument checks (sums, then compares and verdict
together) was tried first. It reached 162 to 174 MHz out of context, but
the synthesized image still had 8 LUT levels in front of
`arguments_refused`, because the compare with the trace count and the
verdict were mapped into one chain. The verdict therefore has its own clock.

## Crossings

`flow/check_cdc.py` on the committed seed before the change:

```
FAIL u_unit.u_abort_seen_sync.level_sync_meta: data pin DI is driven by TRELLIS_COMB core_abort_d_LUT4_Z, not by a flop ...
35 passed, 1 failed
FAIL u_unit.u_stopped_sync.level_sync_meta: data pin DI is driven by TRELLIS_COMB u_unit.u_stopped_sync.d_LUT4_Z, not by a flop ...
8 passed, 1 failed
```

After the change it reported 26, 11, 38 and 26 checks passed and none failed
for the packet engine, the trace unit, the root enable unit and the register
block. The harness drives `busy` from a register, so the busy synchronizer
could fail only in the image.

## Checks

`make host-test` passes 75 of 75 checks and `make host-lint` is clean. Three
faults planted in copies of the new RTL were caught, each by one check:

| Fault | Failed check |
|---|---|
| time stamp corrected by one clock instead of two | trigger time stamp matches the trigger entry |
| memory limit compare held at zero | memory read past the end refused |
| trace stopped flag held high | trace read while armed is refused |

A value of 0 instead of 1 for the abort register during a core reset passed
all 75 checks. The sequencer acts on the lost crossing first in that case, and
no register can be read while `core_clk` is in reset, so the value is not
visible.

`tb/host/ooc_check.py` failed on the runs before the change (`4 passed, 2
failed`), and `tb/host/ooc_harness.py` stops with a problem line on a unit
with an inout port or without a clock table.

## Not met or not checked

- `shell_sequencer` misses 164 MHz in the new harness on the committed seed
  (162.52 MHz) and on seeds 1 and 3 (160.95, 161.19). Its worst paths start at
  the registered `cmd_abort` and `core_done` inputs and at the header index,
  which the previous bare run left untimed. So `make host-ooc` ends with
  `5 passed, 1 failed`.
- The bridge port is timed bare, as before, and its figures are not part of
  this change.
- The image was not placed and routed with these changes, and hold was not
  analysed apart from the hold lines of the nextpnr logs, of which there were
  none.
- The host reads the trace count and position through the synchronized
  stopped flag. In the three or four `usb_clk` clocks between an arm and the
  fall of the flag on `usb_clk`, a read can still use the old count and
  return entries of the new capture. Its status is TRACE_BUSY unless the read
  ends inside that window.

## Memory flags and the send stage

The fifth full route missed `usb_clk` (100 MHz) on seeds 3 and 4 at 90.7 and
92.5 MHz on the memory decodes of the packet engine. Seed 4:

```
Info:   clk-to-q  0.46  0.46 Source u_sdram_a.u_host_request.u_link.u_a_peer.level_sync_TRELLIS_FF_Q.Q
Info:    routing  0.94  1.40 Net host_a_up (106,53) -> (103,55)
Info:    routing  3.02  5.45 Net u_host.op_reg_read_LUT4_C_Z[2] (103,55) -> (53,59)
Info:    routing  2.42  8.07 Net trace_rd_en_LUT4_C_Z_LUT4_Z_16_D_LUT4_Z_C[1] (53,59) -> (23,68)
Info:      setup  0.00  10.81 Source u_usb.offer_open_TRELLIS_FF_Q.DI
```

### Cause

`host_up` of the bridge fed the engine's memory decodes directly, and the
engine's `tx_valid` went without a register into the USB port, where it
formed `tx_push` and the port's level and offer flags. The engine's item
counter then took the same `tx_push` back. The engine sits near the bridges
and the port near its pins, so the path crossed the die twice: 10.8 to
11.0 ns of 10.0 ns, eight LUTs and 8.1 ns of routing.

### Fix

- The engine takes `mem_a_up` and `mem_b_up` through a register of its own.
  It sees a memory crossing close or reopen one `usb_clk` clock after the
  bridge. The bridge's host ports refuse from the edge on which `host_up`
  falls (`src_ready` and `wr_full` follow the crossing's own up flag, and the
  read stage is reset on that edge), so no word passes in the extra clock.
  The host specification gives the new reopening bound.
- Response words leave the engine through a two-word register stage. The
  port sees `tx_valid` and `tx_data` from registers, and the engine's ready
  flag is the inverted fill flag of the second entry, so neither side's
  decode runs into the other. A response word reaches the port one clock
  later than before.
- Received words pass a two-word register stage of the same kind, so the
  port's `rx_ready` is a register. A full route of the image with only the
  send stage moved the seed 2 limit to this direction, from `mem_select_b`
  through the memory write decode into the port's `rx_pop` and
  `room_and_full` (11.27 ns of 10.0, 9.56 ns of it routing).

### Result

`make host-ooc`, committed seed and seeds 1, 2 and 3, MHz (target 133):

| Unit | Clock | Before | Send stage | Committed |
|---|---|---|---|---|
| `shell_host` | `usb_clk` | 159.06, 166.75, 157.95, 158.76 | 161.00, 168.32, 179.82, 175.32 | 150.40, 160.54, 167.45, 170.74 |
| `shell_host` | `core_clk` | 176.43, 179.18, 177.71, 171.82 | 185.74, 162.34, 157.43, 179.37 | 183.08, 178.73, 168.29, 182.02 |

The committed state has both stages, and `lib_reset_sync` now keeps every
instance in the netlist (the SDRAM timing record gives the reason), so the
engine's three crossings no longer share their reset flip-flops. With both
stages but before that change, `usb_clk` reached 156.08, 171.64, 159.54 and
162.28 MHz. The worst `usb_clk` paths of the engine are four or five LUTs from
`host_state`, `header` or the memory select into `status`, `items_left` and
the stage registers, against six LUTs from the memory select into
`items_done` before. Out of context the harness registers
every port, so these figures cannot show the round trip through the USB port
that failed in the image. The other units of `make host-ooc` were not
changed, and `shell_sequencer` still misses 164 MHz on seeds 1 and 3
(161.06, 161.79), as before.

### Checks

`make host-test` passes 75 of 75 checks with both stages, `make host-lint` is
clean, and the crossing check of `make host-ooc` passes for every unit. `make
top-test` ends `122 passed, 0 failed` on the committed state, with the one
known miss that the README lists. The full image has
not been routed with this change in this record.

## Item count from the registered header

The second worst `usb_clk` path of seed 2 in the eleventh full route (8bfabd1)
ran from the header register into the item counter:

```
9.363 9 u_host.header_TRELLIS_FF_Q_1 -> u_host.items_left_TRELLIS_FF_Q_19.DI
      u_host.drop_none_LUT4_C_D_LUT4_Z_D_LUT4_D_C_LUT4_Z_D_LUT4_Z.F
      trace_rd_en_LUT4_B_Z_LUT4_Z_13_D_LUT4_Z_D_LUT4_C_Z_LUT4_C.F
      trace_rd_en_..._CCU2C_COUT_S0_LUT4_Z.F
```

### Cause

`HOST_CHECK` loaded `items_left` from a `case` on the opcode bits of `header`
and overrode it for a refused write, so the opcode compares, the refusal and
the state decode were mapped in front of the counter's decrement and load
multiplexer.

### Fix

The item count (the header count for register packets, 24 bits of the second
argument for memory packets and 16 for trace packets) is registered with the
argument sums, three clocks before `HOST_CHECK`. `HOST_CHECK` loads it
unchanged and picks the next state from the opcode flags that are registered
when the header is taken. A refused write loaded the same count before, so
the behaviour is unchanged on every clock.

### Results

| Path, synthesized image | Before (8bfabd1) | After (954e55d) |
|---|---|---|
| `u_host.header` to `u_host.items_left` data | 9 | no path |
| deepest path into `u_host.items_left` data | 9 | 3 |
| deepest path into `u_host.items_left` enable | 8 | 7 |

The enable path runs from `host_state` through the send stage handshake and
was not changed.

`make host-ooc` with `shell_host` alone, 133 MHz target, committed seed and
seeds 1, 2 and 3, MHz:

| Clock | Before (d578fb3) | After (954e55d) |
|---|---|---|
| `usb_clk` | 166.36, 165.15, 166.50, 174.37 | 161.92, 152.49, 160.90, 166.39 |
| `core_clk` | 169.43, 179.44, 170.15, 169.64 | 169.72, 161.89, 167.62, 163.69 |

The worst `usb_clk` path after the change is still the memory stream
handshake from `host_state` into the `items_done` enable (6.56 ns on seed 1,
5.06 ns of it routing), which the change did not touch. The lower figures are
within the spread of the placement. The crossing check of this reduced run
fails in both trees (`483 passed, 4 failed`), because it looks for the
parity toggle samples of the full image. `make host-test` passes 95 of 95,
and a copy that loads the register packet count from the second argument
fails it (`1 passed, 54 failed`).
