# Routed crossings after the clock review

The full image of commit 10c9f7e was placed and routed on seed 1 alone with
`make pnr SEEDS=1` (53 minutes), to judge the two new crossing bounds on a
routed design. That commit has the named toggle samples and the new bounds,
but not the later converter and clock-unit changes, so its placement is not
the placement of the branch head. Seeds 2 to 4 were not run.

## Result

The crossing check found all three samples of the `pll_clkos` toggle and
failed on each of them, by 0.05 to 0.15 ns. The falling-edge framing stage
passed its new bound with 0.96 ns to spare.

```
FAIL u_clocks.ref_parity_sync_meta: 1.052 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
FAIL u_clocks.sys_parity_sync_meta: 1.135 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
FAIL u_clocks.tx_b_parity_sync_meta: 1.147 ns from u_clocks.fast_parity_TRELLIS_FF_Q exceeds the toggle sample bound 1.000 ns
377 crossing paths, tightest first:
1145 passed, 3 failed
```

| Path | Routed delay | Bound | Margin |
|---|---|---|---|
| `fast_parity` to `ref_parity_sync_meta` | 1.052 ns | 1.000 ns | -0.052 ns |
| `fast_parity` to `sys_parity_sync_meta` | 1.135 ns | 1.000 ns | -0.135 ns |
| `fast_parity` to `tx_b_parity_sync_meta` | 1.147 ns | 1.000 ns | -0.147 ns |
| `ref_frame_gray` to `frame_gray_sync_meta` | 1.646 ns | 2.607 ns | 0.961 ns |

## Cause

The bound assumes the worst clock-tree offset that the clocks specification
allows (Δ = -0.575 ns), because nextpnr reports no clock-tree delay. With the
feedback figure of the previous full route (Δ = 0.636 ns for `ref_clk`), the
`ref_clk` sample would still stand 1.16 ns after the toggle's change, but
that figure is not read from this route, so the check does not use it. The
placer put the four flops as it liked, since nothing ties them together.

## Not done

The bound was left as derived. Placing the toggle and its three samples
together, or moving the `pll_clkos` phase so that the window is centred, are
the fixes in view. Neither was tried, so the case stays open. Timing was not
met either: `sys_clk` 99.0 MHz and `usb_clk` 85.4 MHz, the known misses.

## Top-level testbench

The first version of the lock fix cleared both divider requests
asynchronously. `make top-test` then ended `100 passed, 2 failed`: both
SDRAM models saw a 6.105 ns clock period at the PLL lock drop, because the
left divider was reset a few nanoseconds into the drop and cut a `sys_clk`
phase short. The release sequence is now reset on the next `ref_clk` edge,
and only the reference monitor holds the dividers without a clock. With that
change (commit 7c8eb8a) `make top-test` ends `102 passed, 0 failed` in
23 minutes, with no SDRAM violation at the lock drop.
