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
| `doc/` | specification with the interface budgets, interface, pin and bank plan, clock and reset plan, floorplan, design review, planted faults |
| `model/` | bit-exact core model, channel model, test-vector generator |
| `rtl/core/` | canceller core; `wrappers/silicon` and `wrappers/fpga` are the two views |
| `rtl/shell/`, `rtl/lib/`, `rtl/top/` | FPGA shell, clock-crossing library, top level |
| `constraints/` | LPF, pin plan, bank plan and clock plan |
| `tb/` | testbenches, the board model and behavioural models (ECP5 primitives, converter, SDRAM, USB host) |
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
testbench on both wrapper views with an output comparison (chained and
edge-value bursts, one- and two-slot cancel steps bounded in core clocks, and
a reset from random start values with the design's checks on), the top-level
testbench on `sbfd_top` with pin-level models as four runs of one binary
side by side (`make top-test` runs resets with bursts and trace with host,
`make top-test-offset` and `make top-test-lockloss` the capture-offset and
lock-loss phases), the four-state reset run of the whole image in
Icarus, the pin-plan, LPF and routed-crossing checker tests, the
planted-fault runner, and synthesizes and packs the whole image.
Each step prints its progress and ends with an `N passed, M failed` line.
Verilator starts every variable at zero, so each top-level run sets the
control flip-flops of the modulators, demodulators and their transforms to
non-zero values at time zero, which only their reset clears. A top-level run
fails on any error of the design's own simulation checks.

Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make pnr` | synthesizes and places and routes the image on seeds 1 to 4 side by side, each stopped after 50 minutes (`PNR_MINUTES`), then judges every clock of each seed, the committed seed (3) first, checks the routed crossings of the committed seed and draws its placement |
| `make release` | `pnr`, the core and top-level line coverage, the four-state reset run and the netlist smoke test, each with its planted fault, and the 80-slot top-level run |
| `make top-coverage` | the top-level testbench with line coverage, its main case and its capture-offset and lock-loss phases side by side, merged and failing below 90% of the RTL's lines (`runs/top-coverage.md`) |
| `make model-depth` | the cancellation-depth runs of `runs/model-depth.md` |
| `make core-cancel-sweep` | the core testbench's one- and two-slot cancel steps over every window offset, several guard masks, subbands and fusion settings and the eight command phases, each bounded as in CI, and the worst fixed part (`runs/cancel-length.md`, about 2 minutes) |
| `make model-cases-full` | two chained 80-slot bursts of test vectors into `build/cases/` |
| `make top-test-full` | the top-level testbench on the first 80-slot burst of `model-cases-full` through load, modulate, replay and capture, cancel and collect, with the SDRAM rates, stream errors, antenna skew, capture offset, stalls and step durations checked against their bounds (`runs/top-full80.md`) |
| `make top-test TOPTB_CASE=tests/cases/core_chain2x4` | the top-level testbench on two chained four-slot bursts (56 minutes at dbf822b, before the testbench was made faster) |
| `make ooc TOP=<module> FREQ=<MHz>` and the units' `*-ooc`, `*-timing` targets | out-of-context timing of one unit |
| `make clocks-route` | the clock unit alone on seeds 1 to 4 with the parity window's fixed sites, each seed judged by the crossing check (under a minute) |
| `make host-seq-cases` | the sequencer alone with commands, frame errors, aborts and `sys_clk` resets placed clock by clock and the header words checked under a random full flag (under a minute) |
| `make host-equiv` | the USB and host ports proved equal to those of `HOST_EQUIV_BASE` (d578fb3), with a planted fault in each that must stay unproven (under 2 minutes) |

`build/` holds every result and can be a link to a cache folder.

### Four-state reset run and netlist smoke test

The four-state run (`tb/reset4`) simulates the whole RTL image in Icarus with
the converter, SDRAM and USB host models and the project's ECP5 cell models.
It holds the board reset for 2 us, releases it and requires every domain reset
to be released within 1,000 ref_clk cycles (8.1 us). From then on, for 40 us,
no X or Z may appear on any output pin, on the output enables of the SDRAM
data and the USB data and byte enables, which stand for the bidirectional
buses, or in the internal control state (domain resets, both PLL locks, sequencer,
core root enable and step control, SDRAM, USB and host state machines, and the
control flip-flops of the gated core units: modulators, demodulators and their
transforms, estimators, subtraction units and fusion). The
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

The image of the present RTL is that of ddfa404. The only RTL change since
is the reset qualification of a simulation check in `sic_core`, and the
synthesis netlist of 694fc63 is byte for byte that of ddfa404. Its place and route is recorded in
`runs/full-image-twelfth-route`, `make pnr` from a clean checkout of ddfa404,
and the other full-size runs of `make release` ran from clean checkouts of
ddfa404 (the 80-slot run) and 694fc63 (coverage, four-state run, netlist
smoke test). The shell identifier still reads 0x5348_0100. Release 1.0,
recorded in `runs/release-1.0`, was the image before the three reset fixes of
ddfa404 (unit clock gates open in reset, no transmit sample offered outside
replay, root events only for a running step). CI on a clean checkout of
694fc63 passed in 11.4 minutes (`ci: 7417 passed, 0 failed`, the sum of
every test's summary line). Figures below name the commit of the run that
made them.

### Sign-off of the present image

| Sign-off item | Result | Commit |
|---|---|---|
| Every clock, hold too, on the committed seed and at least one other, all four reported (`make pnr`) | all four seeds meet every clock: sys_clk 136.4, 130.5, 140.1 and 137.7 MHz on seeds 3 (committed), 1, 2 and 4 (122.94), core_clk 61.5, 69.0, 62.9 and 67.3 (49.152), usb_clk 112.9, 123.0, 110.0 and 126.0 (100), rx_a_clk 130.0 or more, and rx_b_clk, tx_b_clk, ref_clk and the parity clock with 23% or more to spare; no hold violation; no allow-fail or allow-unconstrained option | ddfa404 |
| Routed crossings of the committed seed | `5102 passed, 0 failed`: 1,192 paths between two clocks, each classified; 427 synchronizer inputs within their bounds, the divider-match samples at 0.526-0.666 ns between their 0.36 ns floor and 1.0 ns bound; 647 held-data paths | ddfa404 |
| Bitstream | ecppack packed all four seeds (not committed) | ddfa404 |
| Pins and I/O standards | every port has its ball and I/O standard; the pin plan is checked against the device database and the LPF against the pin and clock plans in CI, planted faults caught | in CI |
| Line coverage of the RTL by the top-level testbench | 95.7% (4,335 of 4,531 lines), the main case, the capture-offset and the lock-loss phases merged (240, 45 and 165 passed, 0 failed); the core testbench covers 96.5% of the core (1,513 of 1,568 lines, `runs/top-coverage.md`) | 694fc63 |
| Netlist smoke test of the synthesized image in Icarus | `8 passed, 0 failed`, shell identifier 0x5348_0100 read from the netlist; a stopped reference caught; the block RAM and multiplier models equal their RTL on 109,338 outputs, a flipped write bit caught | 694fc63 |
| Four-state reset run of the whole image in Icarus | `25 passed, 0 failed`, no unknown control output after reset, the control flip-flops of the gated core units included; a planted undriven output caught (`24 passed, 1 failed`, `runs/four-state-and-netlist.md`) | 694fc63 |
| 80-slot top-level run (`make top-test-full`) | `36 passed, 0 failed`: every transmit, capture and result word and the fusion state equal the model; each SDRAM moves 2,457,600 words (the header adds 16 in B) at 1.966 Gb/s against 2.753 at 70% efficiency, the bridges' word counters agreeing; no replay underflow or capture overflow; both antennas in the same sample (port B 8.14 ns after A); capture offset 64; 1 and 2 stalled core clocks; the cancel step 9,843,706 enabled core clocks (200.271 ms) within the listed 9,848,807 of that commit, which is a miss of the specification's 200 ms (known issues) (`runs/top-full80.md`) | ddfa404 |
| Interface timing budgets: SDRAM, converter ports, USB FIFO port | every check closes at its assumed figures, which are marked; the USB port only through its PLL (`doc/spec/*_budget.rst`) | 99c2868, USB PLL at 893dc86 |
| Hand-off documents | pin and bank plan, clock and reset plan, floorplan with the committed seed of the twelfth route, the interface with the outcome wherever requests meet | floorplan at 6f09430, the rest at 99c2868 and later |

### Met

| Item | Figure | Commit |
|---|---|---|
| Specification, interface, design review table (plan findings R1-R24, second reading C1-C4, clock-change review C5-C10, capture offset C11, review of the following changes C12-C28, of the later timing changes C29-C34, of the sequencer, host port and USB port changes C35-C40) | `doc/` | ef7fc61, C11 at 2033f8a, C12-C28 at b5b6e1d to 69126d7, C29-C34 at e5bb2a0, C35-C40 on the RTL of f88a1eb (`make host-seq-cases` 39 passed, 0 failed, 3 known misses; `make host-equiv` 6 passed, 0 failed), C35-C37 closed at 6cb86be (`make host-seq-cases` 44 passed, 0 failed, 0 known misses) |
| Bit-exact model at full size, 80-slot modulate and cancel in about 3 s | 99 unit tests written from the specification pass | 52141e3 |
| Cancellation depth, residual delay 8 samples, converged | 41.1 dB over the band, 47.6 dB in the subband, 57.2 dB on guard symbols (`runs/model-depth.md`) | 52141e3 |
| Transform, modulator, demodulator bit-exact to the model, inputs from `tests/cases/fft` | 32 + 28 checks in Verilator and Icarus, clipped full-scale input, restarts and stalls included | 2d892ce |
| Fusion and interpolation bit-exact to the model, both wrapper views and Icarus | 19 checks; pass of 5,100 core clocks against 8,768 | ef7fc61 |
| Core testbench on both wrapper views, two chained four-slot bursts, aborts, clear and the edge-value case | every modulate and cancel word and the fusion state equal the model; the logs of both views are identical (104 lines) | 2d892ce |
| Top level bit-exact end to end through the pins, CI case | three chained one-slot bursts, faults, each domain reset in traffic, a sys_clk reset in mid-cancel, a reference stop and a PLL lock drop that end the burst INVALID with the lock-loss cause, the right side skewed, trace capture and host port errors, every core FIFO access and every local-bus answer checked (`231 passed, 0 failed` in one run, no known miss; in CI two runs, 135 and 119 passed at 694fc63 with the transmit-drop and root-event checks after every reset) | 1cce8ca, 240 passed in one run at 694fc63 in the coverage run |
| Capture offset across reference stops, top level (`make top-test-offset`) | a stop with port A's forwarded clock moved seven word clocks, then four stops: each port's capture equals the model's capture moved by exactly the samples that the reported offset change predicts, and the four stops set offset-changed (`40 passed, 0 failed`; `30 passed, 5 failed` on the RTL of 3b63731, `runs/capture-offset.md`) | 1cce8ca, 45 passed at 694fc63 |
| PLL lock drop and reference stop in each of modulate, replay and capture, cancel and the result read, and a lock drop in CAPTURED (`make top-test-lockloss`) | `154 passed, 0 failed`: a cut burst ends INVALID with the lock-loss cause and its header after the relock, a cut step ends aborted, the fusion state equals the model's, arm is refused until the next modulate, the next burst is bit-exact, and a lock drop in CAPTURED leaves `CAPTURE_PHASE` with its offset change (0xFFFF) and the other burst figures as they were (5 of its checks fail on the RTL of 3b63731, 2 with the change bytes cleared by the sys_clk reset) | 6e9f9b0, 165 passed at 694fc63 |
| Top level on two chained four-slot bursts | `85 passed, 0 failed`, both antennas in the same sample and an equal capture offset in every valid burst (`runs/top-chain2x4.md`) | dbf822b |
| Top-level testbench speed | `make top-test` 16 minutes instead of 31 side by side, 706 s of simulation CPU instead of 1,687 (32ab159); build 111 s instead of 1,352 s, because the host calls and the long steps are served by one process each (02fb043, `runs/top-speed.md`) | 32ab159, 02fb043 |
| Planted faults | four drawn rows, each caught | 1cce8ca |
| CI within twenty minutes | 11.4 minutes on a clean checkout at 694fc63, 10.4 at f10d842, 25.1 at 3080d96 before the top-level testbench's host and step servers; its long pole is the resets and bursts run of the top-level testbench (`runs/top-speed.md`) | 694fc63 |
| SDRAM bridge: a start or stop pulse against a burst decision, an event in the clock of a statistics clear | pulse swept from -3 to +3 clocks around a burst choice with the memory contents checked, events swept around a clear (`67 passed, 11 failed` on the RTL of 3b63731) | cff1dee |
| SDRAM bridge: port FIFO after `port_start`, both directions | `port_wr_full` of a capture falls in the sixth clock, a push in the fifth is dropped with the overflow event, a replay keeps it high and drops its words from the second clock (`84 passed, 0 failed` on each of the four runs of `make sdram-test`; the capture trial fails with the former figure of four) | d718cb4 |
| Out of context, a third above the clock | core 66.85-73.55 MHz on seeds 1-3 between registered ports (65), fusion 84.7-94.2 (65), converter ports 170.2-194.3 on sys_clk (164, 3f54dd1), host port 152.5-166.4 on usb_clk (133), USB port 184.0-199.2 (133, both 954e55d), shell registers 230.4-241.8 (164, e5b4192), sequencer 174.2-189.1 (164, 6cb86be) | `runs/timing-*.md` |

### Open

| Item | Best figure | Record |
|---|---|---|
| Out of context, a third above the clock | SDRAM bridge 155.3-169.0 MHz (164, seed 4 short on a half-clock path of the plain pin view, ccdf918) | `runs/timing-sdram.md` |
| Cancel step of an 80-slot burst | not met: up to 9,848,809 enabled core clocks, 200.375 ms, against the specification's 200 ms, for a window closing in symbol 13 (`runs/cancel-length.md`) | 293f54b |

## Known issues

- Which seed closes is a property of one netlist. Seed 1 met every clock on
  the netlist of e8cb2f6, did not route in 50 minutes on the release
  netlist one register change later, and met every clock again on the
  netlist of ddfa404, so a later change of the RTL can move the congestion
  to any seed, the committed seed 3 included. The smallest margins of the
  twelfth route are rx_a_clk on seed 2 (130.0 MHz, 5.7%) and sys_clk on
  seed 1 (130.5 MHz, 6.1%). The worst sys_clk path of seed 3 runs from port
  A's receive reset into the enable of its alignment record, 7.33 ns of
  which 6.25 ns are routing, because port A's `sys_clk` logic is placed far
  from bank 7 (`runs/full-image-twelfth-route`). The later change's tenth
  more fusion logic will take some of the margin.
- The SDRAM bridge alone misses the 164 MHz out-of-context target on one seed
  (155.3 MHz on seed 4 at ccdf918) on a half-clock path from the tristate
  register to the falling-edge sample that only the plain pin view of the
  out-of-context harness has.
- The divider-match samples of the `pll_clkos` toggle rest on a 1.0 ns
  route bound that assumes a range of clock-tree delays, because nextpnr
  models none of the cell delays in those clock paths. The toggle and its
  samples have fixed sites and route at 0.53-0.67 ns on every seed tried
  (`runs/clock-window-route.md`). The margins of the samples and of the
  falling-edge framing stage rest on the argument in the clocks section and
  are not measured on hardware.
- The capture-offset change that a burst reports (header word 15) is what the
  FPGA sees, the arrival of each port's first captured sample against the
  replay. A move of the converter's own loop from its transmit to its receive
  samples cannot be seen. The top-level testbench predicts such a move from its
  converter model only, and the offset phase runs on seed 1 only.
- The four-state run clears the sys_clk and tx_b_clk reset synchronizers at
  time zero, as the global set and reset does in the device, because their
  clocks stand still while their asynchronous inputs are low. It shortens the
  SDRAM power-up wait to 1,024 clocks. The netlist smoke test is zero-delay
  and covers register access only, and the top-level testbench runs in
  Verilator only.
- The fusion unit uses 12,318 LUT4 against the 9,000 of the estimate and 22
  multipliers against 16; the SDRAM bridges use 10 block RAMs against 8, and
  the modulator 82 LUT4 more than its share. These are estimates, and the
  design was neither padded nor cut.
- The top-level runs start from zero, with non-zero values only in the
  control flip-flops of the modulators, demodulators and their transforms,
  and not from Verilator's random initial values. In the device the
  configuration sets every flip-flop, which random values do not model:
  from them (`+verilator+rand+reset+2`, seed 5) the `sys_clk` reset
  synchronizer can start released while its clock stands still, because a
  reset that is low from time zero gives no falling edge, and a unique case
  of the burst sequencer fails 2.7 us after the start. The core's reset from
  random start values runs in the core testbench on both views.
- Verilator spends most of the top-level simulation time in its timing
  scheduler, because every time step evaluates every trigger of the image
  (`runs/top-speed.md`), so the 80-slot run takes 85 to 122 minutes. The two
  chained four-slot bursts run at top level only by hand.
- The cancel step misses the specification's 200 ms for an 80-slot burst.
  It spends exactly 122,880 enabled core clocks on each slot, eight clocks a
  sample, and adds a fixed part for the pipeline fill, the drain and, when a
  window closes in symbol 13, that window's fusion pass after the last
  symbol. Over the legal settings the fixed part is at most 18,409 clocks,
  with a window closing in symbol 13 and the command taken on a divided
  edge, so an 80-slot cancel step takes up to 9,848,809 clocks, 200.375 ms
  (`make core-cancel-sweep`, `runs/cancel-length.md`, 293f54b). The core
  testbench bounds one- and two-slot steps at that figure in CI, and
  `make top-test-full` bounds the 80-slot step at it, each check failing on
  a bound one clock lower.
- The lock-loss phase cuts the cancel step of burst 0 before its first window
  is fused and that of burst 1 after it, so of the abort variants only
  `abort0/s0_w0` and `abort0/s0_w0/s0_w1` are reached at top level.
- The second parameter set (window length and forgetting factor) is not built.
- One row of the design review stays open, C22. After a bridge clock stop, RD#,
  WR# and OE# hold their last values for the 7 to 8 bridge clocks (in the PLL
  models) before the first `usb_clk` edge, so the bridge can move several
  words after its restart, and a flush must follow the release of the
  `usb_clk` domain.
- `make usb-depth` fails: five endpoints of the USB port (`offer_open`,
  `tx_pending`, `room_and_full`, `rx_crowded`, `stretch_full`) are five LUT
  levels deep against its limit of four. The port meets 133 MHz out of
  context on every seed (`runs/timing-usb.md`).
- The USB bridge's assumption that TXE# stays high for two clocks once it
  rises is taken from the bridge's documented behaviour and not checked.
- Every figure of the SDRAM interface budget is assumed, as the budget marks.
  So are the converter, board and bridge figures of the converter and USB
  budgets. Their device figures are the data sheet's at the interface's
  maximum speed, taken to hold on grade 7.
- The USB interface budget closes only through the USB PLL, and only at its
  assumed figures. Its smallest margin is the read hold at the FPGA
  (0.5 ns), which the assumed residue of the PLL uses up: the ball-to-PLL
  path that the feedback route does not match (0 to 0.4 ns), the spread of
  the tree from the feedback tap to the bank 6 pins (0 to 0.2 ns) and the
  phase error (±0.2 ns). nextpnr analyses none of these, and none is
  measured.
- The USB pin registers have synchronous set and clear. If the USB PLL's
  CLKOP stops with the bridge clock, RD#, WR# and OE# keep their last values
  until the first `usb_clk` edge after the restart, so the bridge can move a
  word of the lost packet in its first clocks after the restart. The host
  must flush its pipes after a clock stop, as after any `usb_clk` reset. The
  unit testbench covers the reset at a clock stop. Neither the device PLL's
  output without its input nor a bridge clock stop at top level is
  simulated.
- The block RAM crossings are judged on an assumed write time of one write
  period, because the device timing database has none.
- The receive FIFOs of the converter ports are in distributed RAM rather than
  block RAM.
