# Full image, first place and route

This run placed and routed the whole image for the first time: the core, both
SDRAM bridges, the host port with the register bus, sequencer, root enable and
trace, both converter ports and the clock unit. It decided how the transmit
edge clock reaches the right side. It did not close timing, and it ran with
one change to the netlist that the committed flow does not make (see Deviation).

## Edge clock of the right side

With the converter ports in, routing stopped on every seed that nextpnr gave
the bank 7 ECLK1 to the receive clock of port A:

```
Info: Promoted 'eclk_tx_l' to bank 7 ECLK0.
Info: Promoted 'u_port_a.u_rx.eclk' to bank 7 ECLK1.
ERROR: Unable to route edge clock source 'u_clocks.pll_clkop' to pin 'u_clocks.u_eclk_bridge.CLK0' using dedicated routing.
```

The left edge-clock bridge (ECLKBRIDGECS1 at X0/Y46) takes its CLK0 input
from the input wire of the bank 7 ECLK1 synchronizer (`X0/Y46/JECLKI1`) and
its CLK1 input from that of bank 6 (`X0/Y47/JECLKI1`). nextpnr hands out the
two edge clocks of a bank in the order in which it meets their users. A BEL
attribute set on both bank 7 ECLKSYNCB cells before packing left the
assignment unchanged (`eclk_tx_l` still on ECLK0), so an attribute cannot pin
the order. When the receive clock held the bank 7 ECLK1 input, the bridge had no
free dedicated path. The bridge is now fed on CLK1 with SEL tied high. Bank 6
has no edge-clock user, so its input mux is always free, whatever order the
packer picks. No attribute on the receive ECLKSYNCB of the converter ports is
needed.

The routed configuration shows the dedicated paths:

```
arc: S1W2_JECLKI1 G_JULCPLL0CLKOP      bank 6 ECLKI1 from PLL CLKOP, into the bridge
arc: G_JLECLK1 W2_JECLKO_BRGECLKSYNC1  bridge to the right ECLK1
arc: W2_ECLKI0 G_JULCPLL0CLKOP         eclk_tx_l on bank 7 ECLK0
arc: W2_JECLKI1 G_JPCLKT70             receive clock A on bank 7 ECLK1
arc: E2_JECLK1 E2_JBRGECLK1            eclk_tx_r on bank 2 ECLK1
arc: E2_JECLKI0 G_JPCLKT20             receive clock B on bank 2 ECLK0
```

| Image | Bridge input | Bank 7 ECLK1 | Result |
|---|---|---|---|
| clocks and converter ports | CLK0 | receive clock A | routing stopped, edge clock error |
| clocks and converter ports | CLK1 | receive clock A | routed, seeds 1 and 2 |
| full image | CLK1 | receive clock A | routed, seeds 1 to 4 |

## Deviation

`make pack` fails on the full netlist, in the USB FIFO port:

```
ERROR: Failed to pack flipflop 'u_usb.rd_n_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: IOLOGIC 'usb_data[11]$tr_io$IOL' has conflicting LSR signals 'u_clocks.u_usb_reset...' and 'u_usb.data_in_q_TRELLIS_FF_Q_9.LSR$const'
```

The first flop drives its pin and logic inside the port, and the input and
output flops of one data pin have different resets. To place and route the
rest of the image anyway, the `syn_useioff` attribute was removed from the
cells of `u_usb` in a copy of the synthesized netlist, so these pins use fabric
flops in this run:

```
yosys -p "read_json synth/sbfd_top.json; setattr -unset syn_useioff c:u_usb.*; write_json run1/sbfd_top.json"
flow/pnr.sh run1/sbfd_top.json constraints/sbfd_top.lpf run1/seed<N> <N>     # N = 1 to 4, side by side
```

## Utilisation

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (Yosys) | 28,484 LUT4 and 7,973 CCU2C | 83,640 | |
| TRELLIS_COMB (nextpnr) | 48,774 | 83,640 | 58% |
| TRELLIS_FF | 28,994 | 83,640 | 34% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 (196 balls) | 365 | 49% |
| IOLOGIC, SIOLOGIC | 59, 67 | 224, 141 | |
| CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 4, 4, 1 | 4, 10, 2 | |

## Clocks

Achieved frequency in MHz, from `flow/timing_report.py`, which ends with
`first run not met, 0 of 4 runs met`. nextpnr printed no hold violation on
any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ref_clk | 122.88 | 232.2 | 254.3 | 258.3 | 246.4 |
| parity_clk (pll_clkos) | 245.76 | 518.4 | 479.9 | 527.4 | 451.5 |
| sys_clk | 122.88 | 69.0 | 65.5 | 65.7 | 67.1 |
| tx_b_clk | 122.88 | 230.0 | 263.3 | 237.2 | 232.3 |
| core_clk | 49.152 | 43.0 | 42.7 | 40.1 | 39.8 |
| rx_a_clk | 122.88 | 108.8 | 107.9 | 149.7 | 118.6 |
| rx_b_clk | 122.88 | 137.3 | 140.5 | 136.9 | 134.7 |
| usb_clk | 100.0 | 76.9 | 76.5 | 74.2 | 72.1 |

## Failures and their causes

| Clock | Worst path (seed) | Delay | Cause |
|---|---|---|---|
| sys_clk | `u_sdram_a.core_read_next` to `u_sdram_a.burst_length` (1, 2, 4) | 15.3 ns of 8.1 | burst scheduling of the SDRAM bridge in one clock, 95 segments |
| core_clk | `u_core.u_fusion.u_h_store` memory to `u_core.u_fusion.u_update.h_new` (1, 2, 4) | 25.1 ns of 20.3 | state read, update and write of the fusion loop in one clock |
| core_clk | `u_core.u_ctrl.u_pilot_gen.restart` to `u_trace.post_left` (3) | 24.9 ns of 20.3 | probe bus reaches the trace trigger without a register |
| usb_clk | `u_host.argument1` to `u_host.arguments_refused` (all seeds) | 13.9 ns of 10.0 | packet argument checks in one clock |
| rx_a_clk | `u_port_a.u_rx.aligned` to `u_fifo.wr_level_q` (1), `sample_good` to `lane_matches` (2) | 9.3 ns of 8.1 | receive logic of port A, spread away from its pins on these seeds |

A run of the image without the core (same flow, seeds 1 and 2) gave sys_clk
73.3 and 76.5 MHz on the same bridge path, so the bridge fails on its own and
not through congestion.

## Crossings

`flow/check_cdc.py` found 399 synchronizer flops on seeds 1, 2 and 3, 38 of them
reset synchronizer stages with a constant input, and checked 358 paths into
the others. Every routed delay is within its bound. The tightest are the PLL
lock into `sys_clk` (5.95 ns of 8.13 ns on seed 1) and the ref_clk to pll_clkos pair
(1.06 ns of 4.07 ns). The check fails on three synchronizers whose input is
driven through logic:

```
FAIL u_root_ce.u_abort_seen_sync.level_sync_meta: data pin DI is driven by TRELLIS_COMB u_core.u_ctrl.abort_LUT4_Z, not by a flop ...
FAIL u_root_ce.u_busy_sync.level_sync_meta: data pin DI is driven by TRELLIS_COMB u_core.u_ctrl.busy_LUT4_Z, not by a flop ...
FAIL u_trace.u_stopped_sync.level_sync_meta: data pin DI is driven by TRELLIS_COMB u_trace.u_stopped_sync.d_LUT4_Z, not by a flop ...
1088 passed, 3 failed
```

The core drives `busy` and its abort status from logic, and the trace unit
decodes its stopped state in front of the synchronizer. Each must be
registered in its own clock before it crosses.

## Placement

![placement of seed 1](placement.png)

One pixel block is one tile, coloured by the block that has most cells in it:
fusion red, modulators orange, demodulators yellow, estimators light green,
subtraction teal, other core logic brown, SDRAM bridge A blue, bridge B
violet, converter port A pink, port B purple, trace cyan, host port,
registers and sequencer grey. The top of the picture is the top of the die.
`flow/draw_placement.py` draws it from the routed netlist.

## Not checked

- The bitstream was not packed, because `flow/pnr.sh` packs only a run that
  meets timing.
- The USB pins ran in fabric flops, so the run says nothing about their
  timing at the pins.
- The I/O timing at the pins is not analysed by nextpnr and is not part of
  this run.
