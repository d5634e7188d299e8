# Core reset from random start values

The core testbench's cold-reset scenario starts every variable of the design
at a random value (`+verilator+rand+reset+2`, seeds 1 to 3), holds `rst_n` low
for 16 core clocks with `root_ce` high, leaves the core alone for 5,000 clocks
and then runs the first modulate and cancel steps after the reset, a one-slot
and a two-slot burst of the cancel-length case, bit-exact to the model. The
run fails on any simulation error. Verilator starts
every variable at zero unless told otherwise, and the units then look reset
before their reset has acted.

## Cause

The modulators, demodulators and their transforms reset synchronously, on
their own gated clock or enable, and their gates opened only for a running
step. So their reset never acted, and `busy`, `tone_valid`, `read_active`,
`bank_full` and the transform's `out_valid` kept their power-up values. The
core's lockstep check compared the demodulators' tone index and last flag in
every clock, and these are not reset at all. Since 23a463f every unit gate is
open while `rst_n` is low, and the check compares index and last only with a
valid tone.

## Result

`make core-test-compare` with the core RTL of f9b610c and of ddfa404 (which
holds 23a463f):

| Core RTL | Cold reset, each view and seed | Other core runs |
|---|---|---|
| f9b610c | FAIL, 985 simulation errors after the release, stopped at the error limit | pass |
| ddfa404 | PASS, 21 checks, no simulation error after the release | pass |

```
FAIL fpga: cold reset from random start values (seed 1), no summary, 985 simulation errors after the release (16 while rst_n was low)
  [330000] %Error: sic_core.sv:421: Assertion failed in tb_core.dut: tb_core.dut: demodulators out of lockstep
PASS fpga: cold reset from random start values (seed 1), 21 checks passed, 0 failed, 0 simulation errors after the release (2 while rst_n was low)
```

With zero start values the same scenario passes on f9b610c (21 passed, no
simulation error), which is why the other runs never showed the fault.

On ddfa404 the lockstep check still fired in the first two clocks of the
reset, because it compared state that the reset had not yet reached, and the
scenario then left those out. The check is now made only while `rst_n` is
high (a simulation-only change, the synthesized netlist is the same), and the
scenario counts every simulation error from time zero: on the merged commit
each view and seed gave `21 checks passed, 0 failed, 0 simulation errors`.

## Without an error limit

Seed 1 on the FPGA view of f9b610c, run again without an error limit, gave
165,352 lockstep errors, one in every enabled clock from the release until
about 18,400 clocks into the first cancel step, when the demodulators gave
their first tones. Every output word and the
fusion state still equalled the model's. The demodulator's tone-bank check
did not fire in that run, and no other seed or view was run that way.
