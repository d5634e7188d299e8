# Full image, second place and route

This run placed and routed the whole image from commit c05b153, with the
core top-level files as they stood before commit 0876c0d, on seeds 1 to 4 side
by side, with the committed flow and no netlist change: the USB pin registers
now pack into their I/O logic. It decided which
paths to fix next. It did not close timing.

```
make pnr        # flow/synth.sh, then flow/pnr.sh on seeds 1-4, --placer static
```

Synthesis took 244 s. Each seed took 20 to 40 minutes.

## Utilisation (seed 1)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 48,678 | 83,640 | 58% |
| TRELLIS_FF | 30,734 | 83,640 | 36% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 | 365 | 49% |
| EHXPLLL | 1 | 4 | |
| CLKDIVF | 4 | 4 | 100% |

## Clocks

Achieved frequency in MHz from `flow/timing_report.py`, which ends with
`first run not met, 0 of 4 runs met`. nextpnr printed no hold violation on
any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | First route (seeds 1-4) |
|---|---|---|---|---|---|---|
| ref_clk | 122.88 | 212.0 | 243.7 | 225.6 | 237.9 | 232-258 |
| parity_clk | 245.76 | 514.4 | 409.0 | 381.5 | 405.2 | 452-527 |
| sys_clk | 122.94 | 91.4 | 82.9 | 104.0 | 104.3 | 65.5-69.0 |
| tx_b_clk | 122.94 | 237.3 | 218.4 | 248.1 | 230.5 | 230-263 |
| core_clk | 49.152 | 51.6 | 50.9 | 55.1 | 55.0 | 39.8-43.0 |
| rx_a_clk | 122.94 | 134.9 | 131.4 | 154.3 | 152.2 | 107.9-149.7 |
| rx_b_clk | 122.94 | 164.9 | 162.6 | 167.7 | 167.4 | 134.7-140.5 |
| usb_clk | 100.0 | 72.6 | 77.1 | 70.1 | 78.0 | 72.1-76.9 |

The sys_clk constraint is the PLL output frequency that nextpnr derives,
122.94 MHz, not the plan's 122.88 MHz.

core_clk, rx_a_clk and rx_b_clk now meet their clocks on every seed. The
fusion loop, which set core_clk in the first route, is off the critical path.

## Failures and their causes

| Clock | Worst path (seeds) | Delay | Cause |
|---|---|---|---|
| usb_clk | `u_usb.tx_wr_ptr` to `u_usb.tx_send_ptr` (all) | 12.8-14.3 ns of 10.0 | live compare of the transmit pointers through nine LUT levels to the send-pointer increment |
| sys_clk | `u_sdram_a.core_read_total` or `core_read_pushed` to `u_sequencer.phase` (2, 4) | 9.6-12.1 ns of 8.1 | prefetch status of the bridge compared in logic and decoded by the sequencer |
| sys_clk | `u_clocks.u_sys_reset.rst_sync` to the SDRAM B data pin registers (1), to the transmit gearing of port A (3) | 9.6-10.9 ns of 8.1 | one reset synchronizer drives pin registers across the die |

The fixes that followed, each timed alone before the next full route, are
in `runs/timing-usb.md` (registered pending and offer flags),
`runs/timing-seqbridge.md` (flip-flops on every control signal between the
bridge and the sequencer) and the top level (a local sys_clk reset copy for
each converter port and SDRAM bridge, and a register for each gearing reset).

## Crossings

`flow/check_cdc.py` on seed 1 found 399 synchronizer flops, 38 of them reset
stages with a constant input, and bounded all 361 routed paths into the
others. The three synchronizers fed through logic in the first route are now
fed by flops.

```
361 crossing paths, tightest first:
   6.164 ns of  8.134 ns  unclocked -> $glbnet$sys_clk  u_pll_locked_sys.level_sync_meta
1097 passed, 0 failed
```

## Placement

![placement of seed 1](placement.png)

Colours as in the first route: fusion red, modulators orange, demodulators
yellow, estimators light green, subtraction teal, other core logic brown,
SDRAM bridge A blue, bridge B violet, converter port A pink, port B purple,
trace cyan, host port, registers and sequencer grey.

## Not checked

- No bitstream was packed, because `flow/pnr.sh` packs only a run that meets
  timing.
- The I/O timing at the pins is not analysed by nextpnr; the interface
  budgets cover it.
