# Fusion unit timing

The first full route of the image reached 39.82 to 42.99 MHz on `core_clk`
against 49.152 MHz. On seeds 1, 2 and 4 the worst path ran from the h store
block RAM (5.05 ns clock-to-out, no output register) through the 50-bit
h + d adder and the 18-bit saturation into `h_new`, 23.3 to 25.1 ns in all.
That netlist was synthesized before the h word was registered in front of the
adder, and the RTL it was built from is older than the one described here.

Out of context the unit had reached 65.95 MHz on seed 1, but through
`make ooc`, which makes the unit the top level and so leaves its ports
untimed. In a harness that registers every input and output
(`tb/fusion/fusion_ooc_harness.sv`) the same RTL missed 65 MHz on three of
four seeds, and `make fusion-ooc` failed:

```
ERROR: Max frequency for clock 'clk': 62.43 MHz (FAIL at 65.00 MHz)
Info:   clk-to-q  0.46  0.46 Source u_fusion.u_update.energy_TRELLIS_FF_Q.Q
Info:      setup  0.00  16.02 Source u_fusion.u_update.energy_length_TRELLIS_FF_Q.DI
Info: 5.04 ns logic, 10.98 ns routing
```

## Causes

The bit lengths of D, B and E were written as a loop over up to 66 bits, and
synthesis kept it as a chain of about 20 LUTs (16.0 to 16.2 ns on seeds 1, 3
and 4). On seed 2 the worst path (15.7 ns, 17 LUT levels) chose the write bank
from the bank states after the promotion of the same cycle and ended at the
clock enables of `bank_count`. Behind these came the clear value (two
compares in series from `P_INIT`, `P_MIN` and `P_MAX` into the P store), the
wide h' adder, the three-operand interpolation sums and the shifts of stage 5
with their decode in the same cycle.

## Fixes

The arithmetic is unchanged and the pass still takes 2,550 unit cycles
(5,100 core clocks).

- Every leading-one search takes two register stages, per 16-bit group and
  then across five groups. The mantissa of D and the reciprocal start one
  cycle later, which stage 5 absorbs because it takes y at offset 57. Stage 6
  gains its cycle by restoring the sign of P'01 straight into `p_final`.
- d is limited to 20 bits as it is rounded. Because |h| < 2^17 every d
  outside the range saturates h' to the same value, so the h' adder is 21
  bits wide. The rounding bias is added to the low limb sum one cycle early.
- The interpolation keeps a running sum from 4 h(j) + 2 and adds the
  difference once per word.
- The diagonal clamp makes both compares side by side, with p_max limited to
  p_min once per pass.
- Stage 5 decodes its rounding bit and shift one stage ahead. N and e are
  split into limbs when they are copied, so the lane multiplexers take limbs.
- The write bank is chosen from registered states only. A choice that falls
  in the cycle of a promotion waits one cycle, which gives the same bank as
  before.
- A clear writes the state words one cycle behind the coefficient words, from
  a registered clamp of p0.
- The P, h and snapshot enables and addresses are decoded from the next state
  of the sequencer and leave flip-flops, so `snap_re` and `snap_addr` are
  registered outputs.

## Results

`make fusion-ooc`, LFE5U-85F-7BG554, `--out-of-context --freq 65`, seeds 1 to
4 side by side, figures in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|
| Committed, unit as top level | 65.95 | | | | E bit length |
| Committed, in the harness | 62.43 | 63.66 | 65.41 | 61.59 | E or D bit length, bank choice |
| Leading one, d limit, interpolation, clamp, bank choice | 83.75 | 85.25 | 87.13 | 81.61 | clear value into the P store |
| and registered clear value | 93.25 | 89.48 | 88.22 | 83.26 | phase decode into operands, h store enable |
| and registered memory accesses (final) | 93.58 | 84.68 | 88.55 | 94.15 | phase decode into operands, zero test of B |

| Resource | Committed | Final |
|---|---|---|
| LUT4 | 7,438 | 7,269 |
| CCU2C | 2,381 | 2,422 |
| Flip-flops (the harness holds 646 of them) | 9,277 | 9,741 |
| DP16KD, MULT18X18D | 24, 22 | 24, 22 |

The worst final path (seed 2) runs from the phase counter through the operand
multiplexer of stage 3 and the limb split into a multiplier register:

```
Info: Max frequency for clock 'clk': 84.68 MHz (PASS at 65.00 MHz)
Info:   clk-to-q  0.46  0.46 Source u_fusion.u_update.phase_next_TRELLIS_FF_DI.Q
Info:      setup  0.00  11.81 Source u_fusion.u_update.u_mul3_high.y_reg[0]_TRELLIS_FF_Q_35.DI
Info: 2.98 ns logic, 8.83 ns routing
```

No seed reported a hold violation. `make fusion-test` ends with
`17 passed, 0 failed` on the final RTL. `fusion_banks` now also raises a slot
start in the accepting cycle of a window whose set has the count of the set
being promoted. With the wait of the bank choice removed, that case stops on
the unit's own check (`coefficient write into the bank in use`). Copies of the
RTL with a wrong limit of d, a wrong start of the interpolation sum, a wrong
bit of the leading-one search, a wrong group pick, a wrong clear address and
a wrong h write address each failed the testbench.

## Not checked

The full image was not routed again, so the figure that counts, `core_clk`
in the image, is still open. In the core the unit's enable `fus_ce` is the
root enable ANDed with the gate enable, not a flip-flop as in the harness,
and the route of seed 3 had its worst path through that enable. The 75 MHz
aim is met on every seed but is not part of the target, which stays at
65 MHz. The silicon view of the reciprocal is simulated but not timed.
