# Top-level line coverage

The release asks that the top-level testbench covers 90% of the RTL's lines.
`make top-coverage` builds `tb/top/tb_top.sv` on `sbfd_top` with
`--coverage-line` and runs the CI case (`tests/cases/top_chain3x1`, seed 1)
as three processes side by side: the main case (`+phases=all`), the
capture-offset phase and the lock-loss phase. Each run writes its own
coverage file and must end with its summary line. The target then checks that
every file is there and not empty, merges them with
`verilator_coverage --write` and counts the lines of every RTL file with
`flow/line_coverage.py`. The annotated sources are written to
`build/toptb/coverage/annotated`, where a line that starts with `%00` never
ran. The runs below before the last section counted the main case only.

## Run

```
make top-coverage BUILD=build/cov
```

The run took 29 minutes of wall time on a shared machine, 1,599 s of it in the
simulation (38 ms simulated at 24.8 us/s). It ended as follows.

```
205 passed, 0 failed
  sic_fft_delay.sv                     3 of     5 lines   60.0%
  sic_sram_1r1w.sv                    13 of    17 lines   76.5%
  sic_fft.sv                          85 of   109 lines   78.0%
  sic_clk_div.sv                       5 of     6 lines   83.3%
  shell_conv_rx.sv                   432 of   482 lines   89.6%
  shell_conv_tx.sv                    78 of    87 lines   89.7%
PASS RTL line coverage 94.5% (3885 of 4110 lines in 36 files) against 90%
1 passed, 0 failed
```

## Cause and fix

Before, the testbench ran only bursts, resets and clock faults. It never armed
the trace unit, sent a trace packet or a packet with a bad opcode or argument,
read an unmapped address, sent a memory packet into a `sys_clk` reset, or read
the converter port and SDRAM bridge registers. The run at 32b4ba9 gave 88.3%
(3,629 of 4,110 lines).

Two phases were added in `tb/top/tb_top_trace.svh` and run after the bursts
(`+phases=trace` and `+phases=host` run them alone). The trace phase starts a
modulate step for probe traffic and arms the unit on the accepted command, a
probe mismatch, a stall (the testbench holds the core's tone FIFO empty), trigger now with the ring wrapped, the first core
output word, every enabled clock with the largest pre-trigger depth, and the
abort. A model of the unit, fed from the probe bus and the trace commands on
the APB, gives the expected count, trigger entry, time stamp and entries, and
the entries after the output trigger are compared with `tx.hex`. The phase
ends with a core clock reset during a trace read and during a register read.
The host phase sends unknown opcodes, register, memory and trace packets with
broken arguments, reads and writes unmapped addresses, resets `sys_clk` during
a memory write and a memory read, and then reads the shell and core register
map. Both phases take 1.75 ms of simulated time, about 70 s of the run.

| File | Lines | Before | After |
|---|---|---|---|
| `shell_trace.sv` | 133 | 54.9% | 98.5% |
| `sbfd_top.sv` | 36 | 55.6% | 100.0% |
| `shell_host.sv` | 300 | 70.7% | 97.3% |
| `shell_regs.sv` | 125 | 84.0% | 95.2% |
| `sic_regbank.sv` | 92 | 84.8% | 98.9% |
| `shell_sdram_bridge.sv` | 347 | 87.6% | 96.0% |
| `shell_sequencer.sv` | 424 | 89.2% | 94.8% |
| `sic_ctrl.sv` | 288 | 89.2% | 94.4% |
| `shell_root_ce.sv` | 43 | 90.7% | 95.3% |
| every RTL file | 4,110 | 88.3% | 94.5% |

No check of the new phases found a design fault, and no RTL was changed.

## Not covered

The lines left are mostly fault paths that the unit testbenches reach and
the top level does not: the converter ports' alignment failures and read-phase
moves, the transform's saturation and its reset branch, and SDRAM controller
states. The trace unit's clamp of a `TRACE_PRE` write above 12,287 is not
exercised, because the specification does not define the value read back. A
stall after the trigger in the enabled-clocks mode is not exercised either. The
arm during a trace read cannot be sent through the host port, because the port
answers packets in order. The core clock reset during a trace read covers the
same TRACE_BUSY ending.

## Run after the merge of the other testbench phases

`make top-coverage` on commit ebda642, with the reference-stop phase, the
clock-review fixes and the registered core control in, ended as follows.

```
227 passed, 0 failed
PASS RTL line coverage 94.5% (4012 of 4245 lines in 36 files) against 90%
1 passed, 0 failed
```

## Offset and lock-loss phases merged in

At f0cdfdb the target runs the offset and lock-loss phases beside the main
case and merges the three coverage files. It has not been run to its end on
the present RTL, so the figure above is still that of the main case at
ebda642. The merge step was checked with copies of the coverage file of an
earlier run standing in for the three runs (`make -o` on the build and the
runs). With the lock-loss file missing, and again with it empty, the target
stopped before the merge:

```
FAIL no coverage file of phase lockloss
make: *** [mk/toptb.mk:89: top-coverage] Error 1
```

With all three files present it merged them and judged the result. The
check on an empty file is needed because `verilator_coverage --write` merges
an empty file without an error, while a missing one makes it exit with an
error.

## Release run

`make release` from a clean checkout of 057e5ae ran the three phases with
line coverage side by side (main case 971 s, lock-loss phase 829 s and
offset phase 244 s of simulation CPU) and judged the merged file.

```
231 passed, 0 failed        (main case)
40 passed, 0 failed         (offset phase)
154 passed, 0 failed        (lock-loss phase)
  sic_fft_delay.sv                     6 of     8 lines   75.0%
  sic_sram_1r1w.sv                    13 of    17 lines   76.5%
  sic_fft.sv                         103 of   127 lines   81.1%
  sic_clk_div.sv                       5 of     6 lines   83.3%
  shell_conv_tx.sv                    83 of    92 lines   90.2%
  shell_conv_rx.sv                   446 of   486 lines   91.8%
PASS RTL line coverage 95.3% (4319 of 4531 lines in 36 files) against 90%
```

The core testbench covered 95.5% of the core (1,498 of 1,568 lines) in the
same run.

## Run on the reset fixes

`make top-coverage` and `make core-coverage` from a clean checkout of 694fc63,
whose synthesized image is that of ddfa404, with the reset checks after every
reset and relock and the non-zero power-up values of the gated units.

```
240 passed, 0 failed        (main case)
45 passed, 0 failed         (offset phase)
165 passed, 0 failed        (lock-loss phase)
  sic_fft_delay.sv                     6 of     8 lines   75.0%
  sic_sram_1r1w.sv                    13 of    17 lines   76.5%
  sic_clk_div.sv                       5 of     6 lines   83.3%
  sic_fft.sv                         108 of   127 lines   85.0%
  shell_conv_tx.sv                    83 of    92 lines   90.2%
  shell_conv_rx.sv                   446 of   486 lines   91.8%
PASS RTL line coverage 95.7% (4335 of 4531 lines in 36 files) against 90%
```

The transform's reset lines now run in every core reset, which moved
`sic_fft.sv` from 81.1% to 85.0%. The core testbench covered 96.5% of the
core (1,513 of 1,568 lines) in the same run.
