# Full image, fifth place and route

This run placed and routed the design of commit 4dd8aea (the run used a local
merge with the same RTL, constraints and flow files) on seeds 1 to 4 side by
side. It measured the SDRAM bridge's registered start and stop inputs and its
usb_clk read stage, together with the left-divider match, the sample framing
from the reference and the kept alignment record. It did not close timing.

```
make pnr        # synthesis, then seeds 1-4, --placer static, 52 min in all
```

Seed 1 needed 418,000 router iterations and 40 minutes to clear its
congestion, against about 20 minutes for the other seeds and for the fourth
route. The utilisation is almost unchanged, so the cause is that seed's
placement. It was not studied further.

## Utilisation (seed 1)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 48,977 | 83,640 | 59% |
| TRELLIS_FF | 31,553 | 83,640 | 38% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 | 365 | 49% |

## Clocks

Achieved MHz from `flow/timing_report.py` (`first run not met, 0 of 4 runs
met`). nextpnr printed no hold violation on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fourth route |
|---|---|---|---|---|---|---|
| sys_clk | 122.94 | 99.4 | 95.4 | 112.4 | 108.5 | 99.7-102.0 |
| usb_clk | 100.0 | 84.0 | 102.9 | 90.7 | 92.5 | 88.0-95.1 |
| core_clk | 49.152 | 58.7 | 46.1 | 49.6 | 56.3 | 51.6-61.1 |
| rx_a_clk | 122.94 | 147.1 | 128.4 | 138.4 | 157.3 | 147.5-155.7 |
| rx_b_clk | 122.94 | 151.9 | 181.2 | 171.6 | 162.2 | 154.3-166.7 |
| tx_b_clk | 122.94 | 228.0 | 235.2 | 234.9 | 256.2 | 200.2-234.9 |
| ref_clk | 122.88 | 192.9 | 209.5 | 211.8 | 226.4 | 236.3-260.1 |
| parity_clk | 245.76 | 404.2 | 392.0 | 315.9 | 412.9 | 381.5-479.6 |

The bridge's booking paths are gone from every seed, and the best sys_clk
figure rose from 102.0 to 112.4 MHz. usb_clk met on seed 2. core_clk missed
on seed 2 for the first time.

## Failures and their causes

| Clock | Worst path (seeds) | Delay | Cause |
|---|---|---|---|
| sys_clk | `u_sdram_a.u_ctrl.state` or `hold_ok` to `u_ctrl.at_end` (1, 3, 4) | 8.9-10.1 ns of 8.1 | the controller decodes the end of a burst from its state in one clock |
| sys_clk | `u_sys_reset_sdram_a.rst_sync` to an SDRAM data pin register (2) | 10.5 ns of 8.1 | the bridge's local reset reaches the pin registers along the chip edge on one net |
| usb_clk | `u_host.host_state` or the host crossing's `host_up` synchronizer to `u_usb.offer_open` and `u_host.items_left` (1, 3, 4) | 10.8-11.9 ns of 10.0 | the host port's packet state and the link state of the SDRAM host crossing reach the USB port's decisions without a register |
| usb_clk | `usb_rxf_n` input register to `u_usb.room_and_full` (2) | 9.7 ns, met | |
| core_clk | `g_mod[1].u_modulator.u_fft.out_index` to `g_mod[0].u_modulator.u_fft.out_valid` (2) | 21.7 ns of 20.3 | twelve LUT levels: the modulator's advance decision (output valid, target bank, tone FIFO head, tones done, transform advance, feed count) runs in one clock and ends in the reset of the other modulator's output flag, which synthesis shares between the two |

The crossing check on seed 1 bounded all 371 crossing paths (`1127 passed, 0
failed`), the new ref_clk to pll_clkos and ref_clk to sys_clk falling-edge
paths among them.

## Placement

![placement of seed 1](placement.png)

Colours as in the first route.

## Not checked

- No bitstream was packed, because no run met every clock.
- The I/O timing at the pins is not analysed by nextpnr.
