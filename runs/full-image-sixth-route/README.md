# Full image, sixth place and route

This run placed and routed the design of commit 94158c8 on seeds 1 to 4 side
by side. Since the fifth route it has the SDRAM controller's pin reset
groups and precomputed last-word flag, registered `host_up` copies and
two-word stages in the host port, the USB port's flags chosen by `rxf_n_q`
in their last LUT, every reset synchronizer kept apart in synthesis, the
registered command take and transform step of the core, and the fixes of the
clock-change review. Commit ef7fc61, which followed, changes only how
simulators evaluate two USB flag candidates and synthesizes the same logic.

```
make pnr        # synthesis, then seeds 1-4, --placer static, 44 min in all
```

## Utilisation (seed 1)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 49,325 | 83,640 | 59% |
| TRELLIS_FF | 32,855 | 83,640 | 39% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 94 | 156 | 60% |
| TRELLIS_IO | 180 | 365 | 49% |

## Clocks

Achieved MHz from `flow/timing_report.py` (`first run not met, 0 of 4 runs
met`). nextpnr printed no hold violation on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifth route |
|---|---|---|---|---|---|---|
| sys_clk | 122.94 | 111.1 | 120.9 | 109.4 | 113.4 | 95.4-112.4 |
| usb_clk | 100.0 | 115.3 | 108.1 | 104.8 | 100.9 | 84.0-102.9 |
| core_clk | 49.152 | 54.5 | 52.0 | 53.3 | 51.0 | 46.1-58.7 |
| rx_a_clk | 122.94 | 127.3 | 147.6 | 152.7 | 135.3 | 128.4-157.3 |
| rx_b_clk | 122.94 | 184.8 | 182.9 | 173.2 | 180.6 | 151.9-181.2 |
| tx_b_clk | 122.94 | 247.7 | 233.9 | 244.0 | 197.9 | 228.0-256.2 |
| ref_clk | 122.88 | 198.0 | 231.5 | 200.4 | 209.5 | 192.9-226.4 |
| parity_clk | 245.76 | 332.0 | 327.9 | 408.5 | 413.2 | 315.9-412.9 |

Every clock but sys_clk met on every seed. sys_clk came within 1.7% on
seed 2.

## Failures and their causes

| Clock | Worst path (seeds) | Delay | Cause |
|---|---|---|---|
| sys_clk | `u_regs.access_address` or `seq_index` to `u_sdram_{a,b}.reg_rdata` (1, 3, 4) | 8.8-9.2 ns of 8.1, 6-7 LUT levels | the register read multiplexer of the shell's local bus reaches each bridge's read-data register through the address decode in the same clock, across the die |
| sys_clk | `u_sdram_a.core_start_q` to `u_sdram_a.core_write_reserved` (2) | 8.3 ns of 8.1, 8 LUT levels | the booking of a core write burst after the registered start |

The crossing check on seed 1 bounded 1,268 paths and failed three: the
samples of the `pll_clkos` toggle that match the dividers exceed their 1.0 ns
bound.

```
FAIL u_clocks.ref_parity_sync_meta: 1.062 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
FAIL u_clocks.sys_parity_sync_meta: 1.331 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
FAIL u_clocks.tx_b_parity_sync_meta: 1.659 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
1268 passed, 3 failed
```

The falling-edge framing stage met its 2.61 ns bound (1.31-1.36 ns).

## Placement

![placement of seed 1](placement.png)

Colours as in the first route.

## Not checked

- No bitstream was packed, because no run met every clock.
- The I/O timing at the pins is not analysed by nextpnr.
