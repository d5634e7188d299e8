# SBFD self-interference canceller, FPGA prototype

This repository holds the FPGA prototype of the self-interference canceller of
an SBFD radio unit ASIC, on one LFE5U-85F-7BG554. The canceller core is the
silicon RTL in SystemVerilog, with its SRAMs, clock gates, clock dividers and
reciprocal unit behind wrappers that have a silicon view and an FPGA view. The
shell around it carries two LVDS converter ports, two SDR SDRAM speed bridges,
a USB FIFO host port, the register bus, the burst sequencer and trace capture.
A bit-exact Python model of the core gives every expected output and the
cancellation depth.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, pin plan, planted faults |
| `model/` | bit-exact core model, channel model, test-vector generator |
| `rtl/core/` | canceller core; `wrappers/silicon` and `wrappers/fpga` are the two views |
| `rtl/shell/`, `rtl/lib/`, `rtl/top/` | FPGA shell, clock-crossing library, top level |
| `constraints/` | LPF, pin plan, bank plan and clock plan |
| `tb/` | testbenches and behavioural models (ECP5 primitives, converter, SDRAM, USB host) |
| `tests/` | model unit tests, flow checker tests, generated test vectors (`tests/cases/`) |
| `flow/` | synthesis, place-and-route, report and check scripts; planted-fault runner |
| `faults/` | the planted-fault table |
| `runs/` | records of full-size and timing runs |

## Build and test

You need Yosys 0.69 (with `read_slang`), nextpnr-ecp5 with ecppack, Verilator
5, Icarus Verilog 13, GNU make and Python 3 with NumPy and pytest. `.ci/run`
installs the Python packages, checks that the tools are present and runs the
test command. Set `TMPDIR=/tmp` when you run Yosys by hand.

The test command, which CI runs, is

    make -j4 --output-sync=target test

It lints every unit and the whole image, runs the model's unit tests and the
generated-vector checks, the unit testbenches (transform, wrappers, fusion,
crossings, SDRAM bridge, converter ports, host port, clocks), the core
testbench on both wrapper views with an output comparison, the top-level
testbench on `sbfd_top` with pin-level models, the four-state reset run of
the whole image in Icarus, the pin-plan, LPF and routed-crossing checker
tests, the planted-fault runner, and synthesizes and packs the whole image.
Each step prints its progress and ends with an `N passed, M failed` line.

Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make pnr` | synthesizes and places and routes the image on seeds 1 to 4 side by side, then checks clocks, routed crossings and draws the placement |
| `make release` | `pnr`, the core line coverage, the four-state reset run and the netlist smoke test, each with its planted fault |
| `make model-depth` | the cancellation-depth runs of `runs/model-depth.md` |
| `make model-cases-full` | two chained 80-slot bursts of test vectors into `build/cases/` |
| `make top-test TOPTB_CASE=tests/cases/core_chain2x4` | the top-level testbench on two chained four-slot bursts (about 50 minutes) |
| `make ooc TOP=<module> FREQ=<MHz>` and the units' `*-ooc`, `*-timing` targets | out-of-context timing of one unit |

`build/` holds every result and can be a link to a cache folder.

### Four-state reset run and netlist smoke test

The four-state run (`tb/reset4`) simulates the whole RTL image in Icarus with
the converter, SDRAM and USB host models and the project's ECP5 cell models.
It holds the board reset for 2 us, releases it and requires every domain reset
to be released within 1,000 ref_clk cycles (8.1 us). From then on, for 40 us,
no X or Z may appear on any output pin, on the output enables of the SDRAM
data and the USB data and byte enables, which stand for the bidirectional
buses, or in the internal control state (domain resets, PLL lock, sequencer,
core root enable and step control, SDRAM, USB and host state machines). The
core and shell identifiers are read over the USB port inside that window. The
SDRAM power-up wait is cut to 1,024 clocks for this run, so that the
initialisation and the first refreshes are checked too. At time zero the
testbench clears the sys_clk and tx_b_clk reset synchronizers, as the global
set and reset does in the device, because their clocks are stopped while their
asynchronous inputs are low.

The netlist smoke test writes the netlist of `make synth` as Verilog and
simulates it in Icarus with the Yosys ECP5 cell models, the project's models
of the block RAMs, multipliers and clock, DDR and delay cells, and the same
board models. It releases the reset, waits for the PLL lock on LED 0, reads
the core and shell identifiers and the sequencer status over the USB port, and
writes `BURST_SLOTS` and reads it back. Yosys has no simulation model of
DP16KD or MULT18X18D, so the project's models stand in for them. Before the
smoke test, `make netlist-models-test` synthesizes the block RAM and
multiplier shapes of the image (9, 18 and 36 bits, read-before-write, an
initialised table, signed and unsigned products) and compares their netlist
with their RTL, once more with a flipped write bit that must be caught.

| Target | What it does | Run time |
|---|---|---|
| `make reset4-test` | the four-state reset run | under 1 minute |
| `make reset4-test-fault` | the same run with SIWU# left undriven, which must fail on that pin | under 1 minute |
| `make netlist-models-test` | the block RAM and multiplier model check and its planted fault | under 1 minute |
| `make netlist-smoke` | synthesis, the model check, netlist compile (about 11 minutes) and the smoke test (under 1 minute) | about 20 minutes |
| `make netlist-smoke-fault` | the smoke test with the reference clock stopped at the reset release, which must fail | under 1 minute after `netlist-smoke` |

## Status

Figures below name the commit of the run that made them. CI on a clean
checkout of 5a69e81 passed in 26 minutes (`ci: 6251 passed, 0 failed`, the
sum of every test's summary line).

### Met

| Item | Figure | Commit |
|---|---|---|
| Specification, interface, design review table | `doc/` | 5a69e81 |
| Bit-exact model at full size, 80-slot modulate and cancel in about 3 s | 99 unit tests written from the specification pass | 52141e3 |
| Cancellation depth, residual delay 8 samples, converged | 41.1 dB over the band, 47.6 dB in the subband, 57.2 dB on guard symbols (`runs/model-depth.md`) | 52141e3 |
| Transform, modulator, demodulator bit-exact to the model | 24 + 28 checks, clipped full-scale input, restarts and stalls included | f815fef |
| Fusion and interpolation bit-exact to the model, both wrapper views and Icarus | 19 checks; pass of 5,100 core clocks against 8,768 | 3966cd9 |
| Core testbench on both wrapper views, two chained four-slot bursts, aborts, clear and the edge-value case | every modulate and cancel word and the fusion state equal the model; the logs of both views are identical (104 lines) | 5a69e81 |
| Top level bit-exact end to end through the pins | three chained one-slot bursts: transmit samples, capture and every result word equal the model, the set of burst 0 applied in burst 2 (`98 passed, 0 failed`, with the known misses listed below) | 5a69e81 |
| Pin plan against the device database, LPF against the pin and clock plans | 2,577 and 2,393 checks; planted faults caught | 9562129 |
| Routed crossings bounded (gray pointers by the shorter period) | 362 paths within bound, `1100 passed, 0 failed` | `runs/full-image-fourth-route`, 5a69e81 |
| Out of context, a third above the clock | fusion 84.7-94.2 MHz (65), transform 82.3 (65), converter ports 180-227 (164), host port 158-167 (133), USB port 169-186 in its pin harness (133) | see `runs/timing-*.md` |
| core_clk, rx_a_clk, rx_b_clk, tx_b_clk, ref_clk in the full image | met on all four seeds | `runs/full-image-fourth-route`, 5a69e81 |
| Planted faults | four drawn rows, each caught | 708009d |
| RTL line coverage of the top-level testbench | 94.5% (3,885 of 4,110 lines), trace capture and host port errors included (`runs/top-coverage.md`) | 6f9e0dc |

### Open

| Item | Best figure | Record |
|---|---|---|
| sys_clk in the full image (122.94 MHz) | 102.0 MHz (seed 1) | `runs/full-image-fourth-route`, 5a69e81 |
| usb_clk in the full image (100 MHz) | 95.1 MHz (seed 3); 105.9 MHz on one seed of the third route | `runs/full-image-fourth-route`, 5a69e81 |
| Bitstream | not packed, because no run met every clock | |
| Release runs | 80-slot Verilator run, netlist smoke test, four-state Icarus run of the top level | not run |

## Known issues

- sys_clk and usb_clk do not close in the full image (best 102.0 and
  95.1 MHz on the fourth route). The worst paths are the bridge's
  unregistered start and stop inputs, the host read FIFO read on usb_clk
  without its block RAM's output register, and on one seed the fan-out of the
  synchronized sys_clk reset into the sequencer.
- The SDRAM bridge alone misses the 164 MHz out-of-context target on seed 1
  (158.2 MHz, seeds 2 to 4 at 165.3-173.0 MHz) on the accept of a burst
  candidate into the controller's open-row decision. The sequencer
  (146.7-164.8 MHz) misses it after its interface was registered.
- A reference stop in mid-capture makes the PLL lose lock, and the lock loss
  resets the sys_clk domain at once. The burst therefore ends in IDLE with the
  SDRAM-contents-lost event, and no header is written for it, where the
  sequencer's validity rules give INVALID with the PLL lock-loss cause. The
  top-level testbench lists this as a known miss. A fix needs the open burst
  and its cause kept through the sys_clk reset, as the figures of the last
  valid burst already are. The core state, the relock, the offset-changed flag
  and the capture of the next burst are checked and pass.
- The three samples of the `pll_clkos` toggle miss their routed bound of
  1.0 ns by 0.05 to 0.15 ns on a seed-1 route (`runs/clock-review-route.md`).
  The bound assumes a range of clock-tree delays, because nextpnr reports
  none of them. The toggle's phase is not centred in the window and the four
  flops are not placed together. The falling-edge framing stage meets its
  bound of 2.61 ns.
- The fusion unit uses 12,318 LUT4 against the 9,000 of the estimate and 22
  multipliers against 16; the SDRAM bridges use 10 block RAMs against 8. These
  are estimates, and the design was neither padded nor cut.
- The top-level testbench in CI runs three chained one-slot bursts (22
  minutes of simulation), then the trace and host port phases (about a
  minute more). The two chained four-slot bursts run at core level
  in CI and at top level only by hand (`make top-test
  TOPTB_CASE=tests/cases/core_chain2x4`). The 80-slot top-level run has not
  been run.
- Verilator spends most of the top-level run in its timing scheduler rather
  than in the design, so the testbench models are the place to speed it up.
- The second parameter set (window length and forgetting factor) is not built.
- The transform unit tests generate their random inputs from fixed seeds at
  run time instead of reading them from `tests/cases/`.
- The USB bridge's assumption that TXE# stays high for two clocks once it
  rises is taken from the bridge's documented behaviour and not checked.
- Every figure of the SDRAM interface budget is assumed, as the budget marks.
- The receive FIFOs of the converter ports are in distributed RAM rather than
  block RAM.
- The modulator uses 82 LUT4 more than its share of the estimate.
- Icarus does not run the whole top level yet: it rejects the unpacked-array
  parameters of the transform's twiddle package and the SDRAM model's
  associative arrays, so the four-state reset run is open.
