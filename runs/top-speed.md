# Top-level testbench speed

`make top-test` simulated for about 18 minutes of the 23 that CI took, and a
profile of the simulation showed Verilator's timing scheduler, not the design,
as the cost. The testbench models were changed so that the simulator has fewer
time steps to evaluate, and the C++ is built at `-O2`. The checks are the
same, and the CI case still ends `227 passed, 0 failed` with its one known
miss. Side by side on a shared machine, `make top-test` took 15 min 55 s at
32ab159 against 30 min 47 s at 3b63731, and the simulation 706 s of CPU time
against 1,687 s.

## Cause

`perf record` on the simulation at 3b63731, during a cancel step:

```
24.62%  Vtb_top___024root___eval_triggers_vec__act
21.43%  Vtb_top___024root___eval_act
 6.69%  VlTriggerScheduler::moveToResumeQueue
 6.29%  VlTriggerScheduler::resume
 5.41%  std::vector<VlCoroutineHandle>::clear
 3.52%  Vtb_top___024root___timing_resume
 3.35%  Vtb_top___024root___timing_ready
```

The image has about 450 triggers, and many of its clocked blocks sit in the
active region because their clocks come from behavioural cell models, so every
evaluation of the active region costs about the same whatever changed. A
harness around the generated model counted the time steps and their cost by
their offset within a reference period (8.14 ns) over the first modulate step
(1.0 to 1.1 ms simulated):

```
steps 184329 over 100.001 us in 4.24 s: 15.00 steps per 8.14 ns, 23001.0 ns wall per step
  offset     0 ps: 1.00 per period, 47.08 us a step, 13.00 act phases
  offset  2035 ps: 1.00 per period, 61.11 us a step, 13.00 act phases
  offset  1018 ps: 1.00 per period,  9.94 us a step,  4.00 act phases
  offset  1665 ps: 1.00 per period, 20.61 us a step,  5.00 act phases
  offset  4165 ps: 1.00 per period,  9.79 us a step,  3.13 act phases
```

The design needs the four steps of the edge-clock grid (0, 2035, 4070 and
6105 ps). The others came from the models. The converter model took the
transmit lanes on a copy of each port's clock delayed by a quarter clock
(1018, 3053, 5088, 7123 ps). The SDRAM clock and commands crossed their board
flight (1665, 5735 ps). Each SDRAM model woke at tOH and tAC after every clock
even with nothing to drive (4165, 7065 ps). Only the converter frame lane
behind its delay line (1025 ps) and the USB clock at 5.003 ns belong to the
design and the board.

## Fix

| Change | Why it is the same check |
|---|---|
| The converter model takes each transmit bit at its clock edge, after the updates of that step, and stamps it a quarter clock later | clock and data leave the same edge-clock registers, so the bit is the one a quarter clock later. Icarus may wake the process between the updates of one edge, so it waits for the end of the step there |
| The SDRAM models sit on the pins and their outputs move by the round trip of the board flight (5.3 ns) | clock, commands and write data share one flight of 3.7 ns, so their timing at the memory does not change, and the FPGA sees the read data at the same times |
| An SDRAM model with nothing to drive and nothing driven does not wake | the bus is released either way |
| The converter's lane delays pass an edge through when their delay is zero, the right-side skew delay is fed only while a skew is set, and the PLL model steps its dividers from its own process | the same values at the same times, with fewer wake-ups |
| The phase wander ramps up and down over the same number of half periods | ramps of equal time left the reference 24 ps off the converter's grid for the rest of the run, which doubled its time steps |
| C++ at `-O2` | about a minute more of compilation at three jobs for about a quarter less simulation |

After the change the same window had 6.97 steps per reference period:

```
steps 85576 over 100.001 us: 6.97 steps per 8.14 ns
  offset     0 ps: 1.00 per period, 13.08 act phases
  offset  2035 ps: 1.00 per period,  9.00 act phases
  offset  1025 ps: 1.00 per period,  4.00 act phases
```

The profile has the same shape, because each remaining step still costs every
trigger of the image (`eval_triggers_vec__act` 29.1%, `eval_act` 14.3%,
`VlTriggerScheduler::resume` 10.4%).

## Results

The machine was shared with other work and its load average was between 7 and
57, so the CPU time that Verilator reports is the steadier figure. The pairs
marked "side by side" ran at the same time.

| Run | Commit | Simulated | Wall | CPU |
|---|---|---|---|---|
| first modulate window, old models, `-Os` | 3b63731 | 0.1 ms | 4.24 s | |
| the same window, old models, `-O2` | 3b63731 | 0.1 ms | 2.37 s | |
| the same window, new models, `-O2` | 1f8ec79 | 0.1 ms | 1.18 s | |
| 0 to 1.1 ms, old models, `-Os` | 3b63731 | 1.1 ms | | 32.5 s, 36.3 s |
| 0 to 1.1 ms, old models, `-O2` | 3b63731 | 1.1 ms | | 24.1 s, 25.8 s |
| 0 to 1.1 ms, new models, `-Os` | 1f8ec79 | 1.1 ms | | 19.8 s, 21.2 s |
| 0 to 1.1 ms, new models, `-O2` | 1f8ec79 | 1.1 ms | | 14.9 s, 15.0 s |
| CI case, simulation | 3b63731 | 48 ms | 2,309 s | 1,733 s |
| CI case, simulation, side by side | 3b63731 | 48 ms | 2,727 s | 1,811 s |
| CI case, simulation, side by side | 1f8ec79 | 48 ms | 1,662 s | 855 s |
| CI case, simulation | 32ab159 | 48 ms | 705 s | 698 s |
| `make top-build`, side by side | 3b63731 | | 526 s | |
| `make top-build`, side by side | 1f8ec79 | | 710 s | |
| `make top-test` | 3b63731 | 48 ms | 40 min 53 s | 1,733 s simulation |
| `make top-test`, side by side | 3b63731 | 48 ms | 30 min 47 s (build 130 s, simulation 1,691 s) | 1,687 s simulation |
| `make top-test`, side by side | 32ab159 | 48 ms | 15 min 55 s (build 215 s, simulation 710 s) | 706 s simulation |

Every run of the CI case ended `227 passed, 0 failed` with the reference-stop
known miss. The logs of 3b63731 and of the board module (855aedb) are the same
line for line. With the new models the tests take their steps at slightly
different times (for example, the SDRAM contents counted after the tone load
are 17,105 words instead of 17,104, and the host reads of the core reset test
finish 20 ns earlier), because the order of events inside one time step
changed and with it the random data of the SDRAM read windows and the side
on which a crossing samples a coincident edge. No check changed its outcome.

## Other runs on the shared models

The converter, SDRAM and PLL models and the board module are shared with other
testbenches, which were run again at 32ab159.

| Target | Result |
|---|---|
| `make conv-test` | 280 passed, 0 failed over three seeds, the planted loop-delay move caught |
| `make conv-test-icarus` | 93 passed, 0 failed |
| `make sdram-test` | 84 passed, 0 failed, the wrong read delay caught (12 passed, 9 failed) |
| `make sdram-test-icarus` (the reset testbench, without the SDRAM model) | 6 passed, 0 failed |
| `make reset4-test reset4-test-fault` | 22 passed, 0 failed, the undriven SIWU# caught |
| `make netlist-smoke netlist-smoke-fault` (models of 1f8ec79) | 8 passed, 0 failed, the stopped reference caught |

## Not run

The top-level line coverage (`make top-coverage`) and the two chained
four-slot bursts were not run again after the change.

## CI wall time

A CI dry run on a clean clone of d578fb3 (`.ci/run`, which runs
`make -j4 --output-sync=target test`) passed with `ci: 7307 passed, 0 failed`
in 34 min 44 s. The machine was shared with other builds, and its load
average was between 9 and 18. The start and end of every recipe were taken
from the process list every 10 s, and the summary lines from the log.

| Target | Start | Wall |
|---|---|---|
| `top-build` | 0:37 | 20 min 45 s (Verilator 1,245 s) |
| `top-test`, `+phases=all` | 21:20 | 13 min 28 s (`231 passed, 0 failed`) |
| `top-test-lockloss` | 21:20 | 9 min 39 s (`133 passed, 0 failed`) |
| `top-test-offset` | 21:20 | 3 min 31 s (`40 passed, 0 failed`) |
| every other target | 0:01 | all done by 11:47 |

The build, not the simulation, was the long pole. Every task is inlined into
the process that calls it, and the whole sequence is one `initial` block, so
the testbench sequence became one coroutine of about 145,000 lines of C++
(counted in the coverage build). GCC took about 16 minutes on that one file
at `-O2`. Inside `make -j4` the C++
compile also takes its jobs from make's job server, so the file started
about 280 s into the run, after the smaller files. The other targets of
`make test` were done long before the build, so the remaining three job
slots idled for the last nine minutes of it.

### Changes

`make top-test` now runs the main case as two processes of one binary,
`+phases=resets+bursts` and `+phases=trace+host`, each with its own log
(`build/toptb/top-test-<phases>.log`) and its own summary line. The target
then prints the sum of the two without an `N passed` line of its own, so
CI counts every check once. The `test` target lists `top-build`, the
resets and bursts run and the lock-loss run first, so that make starts the
build at once and those two runs as soon as it is done.

The phases were checked for what they leave to each other. Bursts, trace and
host each start from their own bring-up, and the trace phase loads burst 0
itself when no burst is loaded. The resets and trace phases read no unit
register on the local bus, though, and the model checks of every run
require that the bus monitor saw such a read. Run alone they ended
`11 passed, 1 failed` and `59 passed, 1 failed` on that check, so they run
with the bursts and host phases. The bursts phase keeps its five steps in one
run, because the cancel of burst 2 checks the fusion state carried from
bursts 0 and 1 and the step after the PLL lock drop compares its capture
with the last valid burst.

A run with one process per phase was tried too. The largest function was
then the lock-loss phase at about 113,000 lines, and the build took 1,009 s
in a second dry run, but Verilator 5.046 with `--coverage-line` then emitted a
call that passes a fork's sync variable outside the piece of the split
coroutine that declares it, and the coverage build did not compile. The
sequence stayed one process.

### Result

| Run | Commit | Wall | Build | Longest run |
|---|---|---|---|---|
| CI dry run | d578fb3 | 34 min 44 s | 20 min 45 s | `+phases=all`, 13 min 28 s |
| CI dry run, one process per phase, resets and trace alone | 8e23059 | failed | 16 min 49 s | |
| CI dry run | f0cdfdb | 36 min 44 s | 23 min 53 s | `+phases=resets+bursts`, 12 min 49 s |

The third dry run, at f0cdfdb, passed with `ci: 7318 passed, 0 failed` in
36 min 44 s. Its build took 23 min 53 s, longer than at d578fb3, because the
large file started about 450 s into the run instead of 280 s. The runs then
took 12 min 49 s for resets and bursts (`126 passed, 0 failed`), 31 s for trace and host
(`116 passed, 0 failed`), 3 min 29 s for the offset phase (`40 passed, 0 failed`) and 10 min 22 s for
the lock-loss phase (`133 passed, 0 failed`). The two runs count 242 passes against the 231 of the main run at d578fb3. The nine bring-up, model and host write checks run in both, and the trace phase loads burst 0 itself, with two more checks, because no burst is loaded before it. Some check texts differ in their figures (times, counts, trace entries), because the trace and host phases start from another state.
Splitting the main case shortened its longest run by 39 s, which the later start of
the large file more than used up, so CI was not faster on this machine.

### Not done

The lock-loss phase alone is a coroutine of over 100,000 lines, because its
steps call the host tasks many times and each call is inlined. Verilator
refuses a task that is not inlined when it reads variables of another
module (`IMPURE`), as the USB host model's `receive` does, so the host
tasks cannot simply be kept out of line. At `-O1` and `-Og` the lock-loss
phase's file of the one-process-per-phase build was still compiling after
220 s, so a lower optimisation level was not pursued. Inside `make -j4` the
build's C++ compile also waits for job slots, so the large file started 280 s
into the run at d578fb3 and 450 s at f0cdfdb. A build with compile jobs of
its own, which would start that file right after Verilator, was not tried.
CI is still above the aim of twenty minutes on this machine. The line
coverage target was not run to its end (`runs/top-coverage.md`).

## Build of the test sequence

At f4d65f6 `make top-build` took 1,352 s on its own, with a load average
of 10 to 23 from other work. Verilator inlines every task call into the
process that makes it, so each register or memory access of the test
sequence carried its own copy of the USB host model's tasks. The generated
C++ had 446,440 lines, and the lock-loss phase alone was one coroutine of
128,118 lines with 840 copies of the model's `receive` loop. GCC spent
almost all of the build on that one function at `-O2`.

### Fix

The host model's tasks are now called from one process of `tb_top`, the
host server. The access tasks (`reg_read`, `reg_write`, `memory_read`,
`memory_write`) still take the host as before, then write their arguments
to the server, raise a request flag and wait until the server lowers it. The
modulate, arm, valid-arm and cancel steps run in servers of their own in the
same way, because each was inlined up to a dozen times. The sequence, its
checks and their order are unchanged, and each hand-off costs delta cycles
only, not simulated time. The C++ has 201,719 lines and its largest
coroutine, the trace phase, has 22,481.

Verilator's `no_inline_task` was not used. It refuses (`IMPURE`) every task
that reads a variable outside its own body, of its own module too, and
nearly every task of the sequence reads the pass count. With `-Wno-IMPURE`
a small case compiled, but a continuous assignment fed by a variable that
the task wrote was not updated until an unrelated event, because the
scheduler does not look into a task that is not inlined.

The build recipe also clears `MAKEFLAGS` for Verilator. With the job
server of an outer `make -j` in its environment, Verilator's C++ compile
takes slots of the outer make instead of running its own three jobs. A
small case next to
three 25 s jobs under `make -j4` took 12 s that way and 6 s with `MAKEFLAGS`
cleared.

### Result

| Run | Commit | Load average | Wall |
|---|---|---|---|
| `make top-build` alone | f4d65f6 | 10 to 23 | 1,352 s |
| `make top-build` alone | 02fb043 | 12 | 111 s |
| `make top-coverage-build` | 02fb043 | 10 | 139 s |
| CI dry run | f0cdfdb | 9 to 18 | 36 min 44 s, build 23 min 53 s |
| CI dry run | 02fb043 | 9 to 31 | 15 min 43 s, build done 1 min 56 s in |

The CI dry run at 02fb043 (`.ci/run` on a clean clone) passed with
`ci: 7358 passed, 0 failed`. Verilator reported for its build:

```
- Verilator: Walltime 113.484 s (elab=1.282, cvt=11.324, bld=100.147); cpu 13.686 s on 3 threads
```

The runs of the top-level testbench started 3 min 23 s into the dry run,
because `top-lint` and `top-vectors` waited for slots behind other targets.
The resets and bursts run then took 12 min 29 s and ended the dry run. To
compare the simulation, the resets and bursts run and the lock-loss run of
f4d65f6 were started from its own build during the dry run, 3 min 20 s
before those of 02fb043, so the pairs overlap but are not exactly side by
side. The offset and the trace and host runs of f4d65f6 followed the dry
run.

| Run | Result at both commits | CPU at f4d65f6 | CPU at 02fb043 |
|---|---|---|---|
| `+phases=resets+bursts` | `126 passed, 0 failed` | 679 s | 737 s |
| `+phases=trace+host` | `116 passed, 0 failed` | 34 s | 30 s |
| `+phases=offset` | `40 passed, 0 failed` | 212 s | 188 s |
| `+phases=lockloss` | `154 passed, 0 failed` | 611 s | 639 s |

The two long runs took 9% and 5% more CPU time and the two short ones 12%
and 11% less. The load changed during these pairs, so the differences were
not resolved further. The request flags add about ten triggers to the
roughly 450 of the image.

`make -j3 top-test top-test-offset top-test-lockloss` at 02fb043 also ended
with these four counts, in 864 s at a load average of 11 to 14. The check
lines of every run are those of f4d65f6 in the same order, and only their
figures differ, for example `14 right, 1 refused` for `14 right, 2 refused`
in the sys_clk reset in traffic, or 9946 words for 9948 written before the
lock drop in the modulate step. A request
reaches the host model a few delta cycles later than before, after the
model's clocked block has taken that usb_clk edge, so a packet can start one
usb_clk later. The planted expected-word fault (`+corrupt_word=5`) still
fails the trace and host run, with `114 passed, 2 failed` from the tone
read-back through the host server and the trace comparison.

### Not done

The trace and host phases still call the host model directly at about
twenty places, and the trace phase is now the largest coroutine. The
coverage binary was built, but the coverage runs and `make top-test-full`
were not run. The figures come from one build and one dry run each on a
shared machine, not from an idle one.
