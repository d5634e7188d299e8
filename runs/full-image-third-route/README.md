# Full image, third place and route

This run placed and routed the whole image from commit 1117549, with the core
top-level files of commit 0876c0d and the top level's local reset copies for
the converter ports (removed again since, see below), on seeds 1 to 4 side by
side with the committed flow. It measured the fixes that followed the second
route and found the next paths. It did not close timing.

```
make pnr        # synthesis 218 s, then seeds 1-4, --placer static
```

## Utilisation (seed 1)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 48,774 | 83,640 | 58% |
| TRELLIS_FF | 31,216 | 83,640 | 37% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 | 365 | 49% |

## Clocks

Achieved MHz from `flow/timing_report.py` (`first run not met, 0 of 4 runs
met`). nextpnr printed no hold violation on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Second route |
|---|---|---|---|---|---|---|
| sys_clk | 122.94 | 91.5 | 96.7 | 97.9 | 101.5 | 82.9-104.3 |
| usb_clk | 100.0 | 105.9 | 95.3 | 92.1 | 90.4 | 70.1-78.0 |
| core_clk | 49.152 | 52.0 | 49.2 | 58.6 | 51.4 | 50.9-55.1 |
| rx_a_clk | 122.94 | 142.4 | 130.2 | 131.8 | 149.1 | 131.4-154.3 |
| rx_b_clk | 122.94 | 201.7 | 209.6 | 210.6 | 195.6 | 162.6-167.7 |
| tx_b_clk | 122.94 | 241.1 | 275.9 | 225.4 | 237.4 | 218.4-248.1 |
| ref_clk | 122.88 | 217.6 | 213.6 | 200.4 | 212.4 | 212.0-243.7 |
| parity_clk | 245.76 | 470.4 | 423.2 | 451.3 | 331.7 | 381.5-514.4 |

usb_clk meets its clock on seed 1. core_clk meets it on every seed, with
0.02 MHz to spare on seed 2.

## Failures and their causes

| Clock | Worst path (seeds) | Delay | Cause |
|---|---|---|---|
| sys_clk | `u_sequencer.mem_b_core_stop` to `u_sdram_b.core_read_reserved` or `core_write_reserved` (all) | 9.9-10.9 ns of 8.1 | the stream start and stop inputs of the bridge enter its booking logic without a register |
| usb_clk | `u_sdram_{a,b}.u_host_read_fifo` block RAM to `u_usb.tx_store` (2, 3, 4) | 9.4-11.1 ns of 10.0 | the host read FIFO is read on usb_clk without the block RAM's output register, then passes the host port |
| core_clk | `u_modulator.u_fft.out_index` to `u_fft.fill_count` (1, 2, 4) | 19.2-20.3 ns of 20.3 | transform fill counter, the slowest core path now |

The crossing check on seed 1 bounded every routed path (`1100 passed, 0
failed`).

## Capture offset after a sys_clk reset

In the top-level testbench the local reset copies of the converter ports made
port B's capture move by one sample after a sys_clk reset, because the
receive read phase is chosen again when the port's sys_clk side leaves reset
and the choice depends on the release cycle. The ports went back to the
shared reset, with which the capture stays on the same samples. The choice
must survive a sys_clk reset; this is listed in the known issues.

## Placement

![placement of seed 1](placement.png)

Colours as in the first route.

## Not checked

- No bitstream was packed, because no run met every clock.
- The I/O timing at the pins is not analysed by nextpnr.
