# Top-level testbench on two chained four-slot bursts

The top-level testbench ran on the `core_chain2x4` case: two chained
four-slot bursts with guard symbols early in the slot, so that coefficient
sets take effect inside a burst and across the boundary. CI runs the shorter
`top_chain3x1` case, and this case runs by hand.

```
make top-test TOPTB_CASE=tests/cases/core_chain2x4
```

## Runs

| Commit | Result | Wall time | Simulated |
|---|---|---|---|
| 5a69e81 | `79 passed, 2 failed` | not recorded (ended on `$fatal`) | 99 ms |
| dbf822b | `85 passed, 0 failed` | 56 min | 99 ms |

The run at 5a69e81 failed the capture and result compares of the burst that
follows the sys_clk reset in mid-cancel:

```
[tb_top] 67771.954 us: FAIL burst 1 again: 122880 capture words equal capture.hex (61440 differ)
[tb_top] 78325.252 us: FAIL burst 1 again: 11424 result words equal the model (5572 differ)
```

The receive read phases were chosen again when the sys_clk domain left reset,
and one port's capture moved by a sample. In the three-slot CI case the same
reset fell in a cycle where the choice came out the same. Commit dbf822b
matches the left divider against ref_clk, takes the sample framing from the
reference and keeps the alignment record through a sys_clk reset. The run
then passed every check, among them:

```
[tb_top] 27956.749 us: PASS burst 0: 11424 result words equal the model (0 differ)
[tb_top] 67817.151 us: PASS burst 1 again: 122880 capture words equal capture.hex (0 differ)
[tb_top] 78365.326 us: PASS burst 1 again: 11424 result words equal the model (0 differ)
[tb_top] 78365.326 us: PASS burst 1 again: core counts 8 slots and 8 windows, model 8 and 8
[tb_top] 96381.949 us: PASS after the PLL relock, right side skewed: 122880 capture words equal capture.hex (0 differ)
[tb_top] 96381.949 us: PASS after the PLL relock, right side skewed: port B starts 7.070 ns after port A, right side skewed by 3.00 ns
```

Both antennas left in the same sample in every burst, and the capture
offset was equal in every valid burst, the one after the PLL relock
included.

## Not run

The reference-stop phase was added to the testbench after dbf822b and has
run only on the three-slot case. The 80-slot top-level run has not been run.
