# USB FIFO port timing

## Cause

In the second full-image place and route, usb_clk (100 MHz) failed on all four seeds at 54 to 78 MHz,
always on one path inside the bridge port. The path starts at `tx_wr_ptr`, compares it with `tx_send_ptr`
to form `tx_pending`, builds `write_leave` and `tx_offer` from it and ends at the `tx_send_ptr` increment.
The port's 42 pin registers sit on the left edge, so its fabric logic is spread out and every LUT level
costs a long net. From seed 3:

```
routing 1.100 u_usb.tx_wr_ptr_TRELLIS_FF_Q_3 -> u_usb.offer_q_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z
routing 4.364 u_usb.offer_q_LUT4_C_Z_LUT4_Z_D_LUT4_Z -> u_usb.tx_offer_LUT4_Z_D_LUT4_Z_D_LUT4_Z
routing 2.562 u_usb.tx_offer_LUT4_Z -> u_usb.tx_offer_LUT4_D
routing 2.427 u_usb.tx_offer_LUT4_D -> u_usb.tx_send_ptr_TRELLIS_FF_Q_DI_..._LUT4_Z
```

Counted on the full-image netlist with `tb/host/usb_depth.py`, the port had 65 endpoints deeper than
4 LUT levels and a deepest path of 9 levels. The small pack harness hides this, because there the same RTL
maps to 4 levels.

## Fix

Every flag that the strobe and direction decisions read is now a flip-flop:

| Register | Stands for | Reset |
|---|---|---|
| `tx_level` | `tx_wr_ptr - tx_commit_ptr` | 0 |
| `tx_unsent` | `tx_wr_ptr - tx_send_ptr` | 0 |
| `tx_pending` | `tx_unsent != 0` | 0 |
| `tx_full` | `tx_level == 16` (`tx_ready` is its inverse) | 0 |
| `rx_valid` | `rx_level != 0` | 0 |
| `rx_crowded` | `rx_level > 12` (`rx_room` is its inverse) | 0 |
| `stretch_full` | `stretch_count >= STRETCH_WORDS` | 0 |
| `offer_open` | `bus_state == BUS_WRITE && tx_pending` | 0 |
| `room_and_full` | `rx_room && stretch_full` | 0 |

Each flag loads its next value from decodes of the present count, one per step (up, down or hold), so
that the adder stays off the flag's path. `tx_offer` is one LUT from flip-flops (`offer_open`, `txe_n_q`,
`rxf_n_q`, `room_and_full`). The pin registers are unchanged and stay in the IOLOGIC. The flags clear at
reset, so the all-zero start state of the proofs is the reset state.

`make usb-proof` proves by induction that every register in the table equals its definition. These
are the same expressions that the port used before, so the pins and the packet side see the same values
on every clock. A copy of the proof with `rx_level <= 13` in place of 12 is refuted.

## Results

You can repeat the timing with `tb/host/usb_pack_run.sh <out> rtl/shell/shell_usb_fifo.sv 1 2 3` and
then seed 4 alone. The depth is counted with `make usb-depth`.

| Figure | Before | After |
|---|---|---|
| Pack harness usb_clk, seed 1 | 167.06 MHz | 178.35 MHz |
| Pack harness usb_clk, seed 2 | 148.17 MHz | 186.43 MHz |
| Pack harness usb_clk, seed 3 | 143.91 MHz | 169.12 MHz |
| Pack harness usb_clk, seed 4 | 162.26 MHz | 185.77 MHz |
| Deepest path, full-image netlist | 9 LUT levels | not rerun |
| Deepest path, pack harness | 4 LUT levels | 5 LUT levels |
| Pack harness endpoints over 4 levels | 0 | 5 |
| `make host-test` | 75 passed | 75 passed |
| `make usb-proof` | 6 passed | 8 passed |

Every seed of the pack harness passes its packing checks (146 and 52 checks, 0 failed).

## Open points

The depth target of 4 LUT levels is not met, and `make usb-depth` fails. These five endpoints have
5 levels: `offer_open`, `room_and_full`, `stretch_full`, `tx_pending` and `tx_unsent`. Each goes through
the next-state decode of `bus_state` or through `stretch_step`, and yosys recodes `bus_state` as
one-hot. The next step is to keep `stretch_step` and the write-state decode in their own registers.

The full image has not been placed and routed again, so the 100 MHz result in place is not yet known.
The pack harness places all the logic next to the pins. It cannot show the spread of the full image, so
its figures do not predict the result in place. The `tx_valid` and `rx_ready` inputs come from
the host's combinational decode, and that decode adds its own levels in front of `tx_push` and
`rx_pop`.

## Flags after the rxf_n input register

In the fifth full route of the image, `usb_clk` met 100 MHz only on seed 2
(102.89 MHz), and there its worst path was inside the port, from the
`usb_rxf_n` input register to `room_and_full`:

```
clk-to-q 0.500 usb_rxf_n$tr_io$IOL
routing  4.713 usb_rxf_n$tr_io$IOL -> u_usb.rx_word_LUT4_Z        u_usb.rxf_n_q
routing  2.564 u_usb.rx_word_LUT4_Z -> u_usb.rx_crowded_LUT4_A_Z_LUT4_Z
setup    0.000 u_usb.room_and_full_TRELLIS_FF_Q                    9.72 ns in all
```

Seeds 3 and 4 failed on the packet engine's memory decodes, which the host
timing record covers.

### Cause

`rxf_n_q` is the input register in the pin's IOLOGIC, so its net starts on
the edge of the die and takes about half the clock before the first LUT. In
the synthesized port it was followed by four LUT levels into
`room_and_full`, `stretch_full`, `offer_open`, `tx_unsent` and the `oe_n`
register. The flags were one step ahead of their counts, as the table above
gives, but the step itself (a word taken or not) is decided by `rxf_n_q`.

### Fix

The next values of `rx_crowded`, `stretch_full` and `room_and_full` are
worked out twice, once for each value of `rxf_n_q`, by one function of the
present registers. `rxf_n_q` selects between the two results in the last LUT.
The two candidate sets are `keep` nets, so synthesis cannot fold the select
back into the decodes. The definitions are unchanged, and `make usb-proof`
still proves every flag against its count (8 passed, 0 failed).

Counted on the pack harness netlist (`make usb-depth` synthesis), the LUT
levels after `rxf_n_q` changed as follows.

| Endpoints by LUT levels after `rxf_n_q` | 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|
| Before | 13 | 11 | 35 | 6 | 5 |
| After | 16 | 25 | 21 | 7 | 1 |

`room_and_full`, `stretch_full` and `rx_crowded` are one LUT after
`rxf_n_q`. `offer_open` is still five LUTs after it, through `tx_offer` and
the next-state decode, and `tx_unsent` and the `oe_n` register four.

### Result

| Figure | Before | After |
|---|---|---|
| `make host-ooc`, port bare at 133 MHz, committed seed and seeds 1 to 3 | 202.43, 209.51, 199.04, 205.80 MHz | 197.24, 194.29, 193.50, 196.81 MHz |
| Pack harness at 100 MHz, seeds 1 to 4 | 178.35, 186.43, 169.12, 185.77 MHz | 179.95, 184.95, 185.87, 181.19 MHz |
| Pack harness packing checks | 193 passed, 0 failed | 193 passed, 0 failed |
| `make usb-depth` | 5 endpoints over 4 levels | 3 endpoints over 4 levels |

The bare port loses a few MHz out of context, where the input register is a
fabric flip-flop beside the logic, and it stays 45% above its target. The
pack harness places the logic next to the pins, so neither run shows the long
route of the image. `make usb-depth` still fails: `offer_open`,
`room_and_full` and `rx_crowded` have five levels. The last two now start at
`rx_level`, a fabric register beside the logic, and pass through the
candidate nets.

## Host write ready from a registered room flag

The sixth full route met `usb_clk` on all four seeds (100.9-115.3 MHz), but a
later seed-1 route with the divider-match sites missed it at 95.74 MHz, and the
first route with the USB PLL reached 107.97 MHz on the same kind of path. The
path starts at the host link of SDRAM A's write FIFO (top edge), passes the
full flag of SDRAM B (lower right) and ends at the receive stage of the packet
engine (lower left):

```
clk-to-q 0.460 u_sdram_a.u_host_write_fifo.u_link.u_a_peer.level_sync_TRELLIS_FF_Q
routing  1.776 u_sdram_a.u_host_write_fifo.wr_level_q_LUT4_C -> u_sdram_b.u_host_write_fifo.wr_level_q_LUT4_A
routing  2.911 u_sdram_b...LUT4_D -> u_sdram_b...LUT4_D_1
routing  1.929 u_sdram_b...LUT4_D_1 -> u_host.receive_take_LUT4_C
setup    0.000 u_host.held_data_TRELLIS_FF_Q_7.CE                       10.445 ns in all, 6 LUTs
```

### Cause

The engine took a word from its receive stage only if the selected bridge's
write FIFO was not full. The full flag was one LUT from the FIFO's level and up
registers, and the placer put the engine's select and state decode between the
two bridges. The decision therefore crossed the die twice in one clock.

Every `usb_clk` endpoint above 8.5 ns (15% of the period) was listed from the
routed netlists of the four seeds of the sixth route and the two seed-1 routes
with `flow/near_paths.py`. It reads the routed delay of each net back in
nextpnr and adds 0.208 ns for each LUT, and it gives the 107.97 MHz path of the
PLL route to the picosecond (9.262 ns). You run it on a routed netlist with

    NEAR_CLOCK=usb NEAR_OUT=paths.txt NEAR_DETAIL=1 nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
      --json routed.json --lpf constraints/sbfd_top.lpf --no-pack --no-place --no-route --run flow/near_paths.py

These were the groups:

| Endpoints | Start | LUTs | Worst | Routes |
|---|---|---|---|---|
| `held_data`, `held_valid`, `receive_data`, `receive_valid` | bridge write FIFO level and up flags, `mem_select_b` | 5-6 | 10.45 ns | all six |
| `items_left`, `items_done`, `tx_data`, `spare_data` | `mem_a_up_q`, `mem_select_b` | 6-8 | 9.91 ns | sixth, seeds 3 and 4; seed 1 with sites |
| `host_state` | `argument2`, `mem_select_b` | 7 | 9.26 ns | sixth, seeds 3 and 4 |
| `fields_bad` | `header` | 7 | 8.54 ns | seed 1 with sites |
| reset of the host, trace and clock unit flip-flops | `u_usb_reset` synchronizer, one LUT | 1 | 9.68 ns | sixth, seed 4 |
| `u_trace.usb_rd_data` | `u_trace.bank_select` | 4 | 8.77 ns | sixth, seed 1; seed 1 with sites |
| `u_usb.rx_crowded` | `u_usb.rx_valid` through `receive_take` | 4 | 8.55 ns | sixth, seed 3 |

### Fix

- Each bridge gives `host_wr_ready` as a register that is high while its host
  write FIFO holds at most 62 of 64 words. The level it reads leaves out the
  word written in the clock the flag is formed, so two words of slack cover that
  word and the one the flag allows. The register is cleared by the bridge's host
  link reset and falls on the edge on which `host_up` falls, as the full flag
  did. The FIFO's write enable is `host_wr_valid && host_wr_ready`. The flag is
  read by the engine's final receive decode only and needs no LUT in the bridge.
- The engine keeps `mem_up` (the selected bridge's `host_up` of the clock
  before) and `mem_flowing` (`mem_up` and not `mem_lost`) in registers, each
  loaded from the next values of the select and lost flags. They replace the
  two up registers and the select multiplexer in every memory decode. The host
  testbench compares both with their definitions on every clock.
- The zero test of the header count is registered when the header is taken,
  and the zero test of the dropped write count with the argument sums, so
  `fields_bad` and the `host_state` decode of a refused write no longer reach
  back to `header` and `argument2`.

The reset fan-out, the trace read multiplexer and the bridge port's own flags
were left alone. They are not in the engine, and the first two did not show in
the routes with the USB PLL.

### Results

`shell_host` in its harness with `usb_clk` at 133 MHz, seeds 1 to 3 side by
side, before (e60c1d3's parent tree, 75b95e5) and after (this change):

| Clock | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|
| `usb_clk` | 160.54, 167.45, 170.74 MHz | 165.15, 166.50, 174.37 MHz |
| `core_clk` | 178.73, 168.29, 182.02 MHz | 179.44, 170.15, 169.64 MHz |

```
before seed 1  Source u_unit.host_state_TRELLIS_FF_Q_6.Q  ->  u_unit.items_done_TRELLIS_FF_Q_23.CE  6.23 ns
after  seed 1  Source u_unit.trace_lost_TRELLIS_FF_Q.Q    ->  u_unit.items_done_TRELLIS_FF_Q_2.DI   6.05 ns
after  seed 3  Source u_unit.mem_flowing_TRELLIS_FF_Q.Q   ->  u_unit.tx_data_TRELLIS_FF_Q_26.DI     5.74 ns
```

The harness registers every input, so it cannot show the route from the
bridges that failed in the image, and the change is within the spread of the
seeds there. The full image has not been placed and routed with this change.

| Check | Result |
|---|---|
| `make host-test` | 76 passed, 0 failed (the flag comparison is new) |
| `make lint` | clean |
| `make usb-clock-test` | 22 passed, 0 failed |
| `make sdram-test` | 92 passed, 0 failed over both phases and three corners, the host write FIFO filled to 64 words with no write into a full FIFO; the bad-delay run fails as it must |
| the same with a slack of one word | the write into a full FIFO is reported at 1,129.027 us, the lost word hangs the write and the run fails on its time-out |
| host testbench with `mem_flowing` loaded without the lost flag | fails on the flag comparison (`66 passed, 1 failed`) |

`make top-test` had passed 113 checks with no failure and the one listed known
miss when this record was written, and its summary line is not part of it. The
top-level overrun check is therefore not yet shown to hold on the full image,
and no full-image run has filled a host write FIFO.

## Pending flag picked by the push

The eleventh full route (8bfabd1) missed `usb_clk` (100 MHz) on seed 2 at
98.7 MHz on a path from the packet engine's send stage into the port:

```
10.129 8 u_host.tx_valid_TRELLIS_FF_Q -> u_usb.offer_open_TRELLIS_FF_Q.DI
      u_usb.tx_push_LUT4_Z.F
      u_usb.tx_unsent_next_..._CCU2C_S0_COUT_CCU2C_CIN_S1_LUT4_Z.F
      u_usb.tx_level_next_..._CCU2C_S1_COUT_CCU2C_CIN_S1_LUT4_Z.F
      u_usb.tx_pending_next_LUT4_D.F
```

The same path was the worst one of the port on seed 3 (9.03 ns).

### Cause

`tx_valid` is a register in the engine, and the engine is placed far from the
port. It formed `tx_push` in the first LUT, and `tx_push` chose among the
cases of the next pending flag. Synthesis shared those cases with the level
and unsent adders, so the push ran through two carry chains before
`tx_pending_next` and the write-state decode of `offer_open`.

### Fix

The next pending flag is worked out twice from the port's own registers, once
for a clock with a push and once for a clock without, and `tx_push` picks one
in the last LUT in front of `tx_pending` and `offer_open`. The two candidates
are `keep` nets. Each candidate is the case of the old decode with the push
fixed, so the flags take the same value on every clock and the port behaves
exactly as before. No clock was added, so the flow-control rules, the TXE#
handling and the bus turnaround are unchanged. `make usb-proof` still proves
`tx_pending` and `offer_open` against their definitions by induction.

A version that set the flag high on every push was tried first. It is equal
on every reachable state, but the induction also starts from unreachable
levels on which the 5-bit counts wrap, and the proof did not finish in
30 minutes. The committed form keeps the wrap of the old decode.

### Results

LUT levels counted with `tb/host/usb_depth.py` rules on the synthesized
image, before on the netlist of the eleventh route, after on `make synth` of
954e55d.

| Path | Before | After |
|---|---|---|
| `u_host.tx_valid` to `u_usb.offer_open` | 8 | 3 |
| `u_host.tx_valid` to `u_usb.tx_pending` | 6 | 2 |
| deepest path into `u_usb.offer_open`, any start | 8 | 7 |

The deepest path into `offer_open` now starts at the port's own registers
(`offer_open`, `tx_pending`), which are placed together.

`make host-ooc`, port bare at 133 MHz, committed seed and seeds 1, 2 and 3,
three at a time, MHz:

| Run | Committed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| Before (d578fb3) | 176.83 | 194.78 | 192.31 | 208.03 |
| After (954e55d) | 192.49 | 189.50 | 184.03 | 199.16 |

The pack harness (`make usb-pack-check`) reached 181.79 and 179.53 MHz on
seeds 1 and 2 with 99 checks passed and none failed, and every planted pin
fault was caught. `make usb-proof` passes 8 of 8. A copy of the port in
which the push candidate holds only while more than one word is unsent fails
the flags proof (`7 passed, 1 failed`). The full image has not been placed
and routed with this change. On 8ff8442, `make top-test` passes 231 checks,
`make top-test-offset` 40 and `make top-test-lockloss` 133, none failed, and
`make lint` is clean. `make usb-depth` was not run, because its
harness now needs `shell_usb_clock`, which the target does not read.
