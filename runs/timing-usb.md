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
