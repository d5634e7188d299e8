# Full image, fourth place and route

This run placed and routed the whole image from commit 5a69e81 on seeds 1 to
4 side by side with the committed flow. It is the first full route of the
complete core with the start-edge rule of the transform units, the
converter ports back on the shared `sys_clk` reset, and the clear that uses
the written limits. Nothing in the shell's timing changed since the third
route, so it records the state that lands rather than testing a fix. It did
not close timing.

```
make pnr        # synthesis 220 s, then seeds 1-4, --placer static, 23 min in all
```

## Utilisation (seed 1)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 48,756 | 83,640 | 58% |
| TRELLIS_FF | 31,217 | 83,640 | 37% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 | 365 | 49% |
| CLKDIVF | 4 | 4 | 100% |

## Clocks

Achieved MHz from `flow/timing_report.py` (`first run not met, 0 of 4 runs
met`). nextpnr printed no hold violation on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Third route |
|---|---|---|---|---|---|---|
| sys_clk | 122.94 | 102.0 | 99.7 | 100.5 | 100.0 | 91.5-101.5 |
| usb_clk | 100.0 | 90.6 | 90.2 | 95.1 | 88.0 | 90.4-105.9 |
| core_clk | 49.152 | 56.8 | 51.6 | 61.1 | 58.3 | 49.2-58.6 |
| rx_a_clk | 122.94 | 151.8 | 155.1 | 155.7 | 147.5 | 130.2-149.1 |
| rx_b_clk | 122.94 | 165.3 | 156.8 | 154.3 | 166.7 | 195.6-210.6 |
| tx_b_clk | 122.94 | 225.0 | 206.4 | 234.9 | 200.2 | 225.4-275.9 |
| ref_clk | 122.88 | 245.3 | 241.6 | 236.3 | 260.1 | 200.4-217.6 |
| parity_clk | 245.76 | 451.3 | 479.6 | 471.7 | 381.5 | 331.7-470.4 |

usb_clk met on seed 1 of the third route and misses on every seed here, so
the third route's pass was placement luck rather than margin.

## Failures and their causes

| Clock | Worst path (seeds) | Delay | Cause |
|---|---|---|---|
| sys_clk | `u_sequencer.mem_{a,b}_core_{start,stop}` to `u_sdram_{a,b}.core_read_reserved` or `core_write_reserved` (1, 3, 4) | 9.8-10.0 ns of 8.1 | the stream start and stop inputs of the bridge enter its booking logic without a register, as in the third route |
| sys_clk | `u_clocks.u_sys_reset.rst_sync` to `u_sequencer.phase` (2) | 10.0 ns of 8.1 | the synchronized `sys_clk` reset reaches the sequencer through one wide net |
| usb_clk | `u_sdram_b.u_host_read_fifo` block RAM to `u_usb.tx_store` (all) | 10.5-11.4 ns of 10.0 | the host read FIFO is read on usb_clk without the block RAM's output register |
| core_clk | `u_pilot_gen.restart` to the modulator's `busy` and the transform's `fill_count` (2, 4) | 17.2-19.4 ns of 20.3 | met; the start-edge term of the transform units is now the slowest core path |

The crossing check on seed 1 bounded all 362 crossing paths (`1100 passed, 0
failed`).

## Placement

![placement of seed 1](placement.png)

Colours as in the first route.

## Not checked

- No bitstream was packed, because no run met every clock.
- The I/O timing at the pins is not analysed by nextpnr.
