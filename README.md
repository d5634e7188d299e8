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
| `doc/` | specification, interface, design review, pin plan, clock and reset plan |
| `model/` | bit-exact core model, channel model, test-vector generator |
| `rtl/core/` | canceller core; `wrappers/silicon` and `wrappers/fpga` are the two views |
| `rtl/shell/`, `rtl/lib/`, `rtl/top/` | FPGA shell, clock-crossing library, top level |
| `constraints/` | LPF, pin plan and clock plan tables |
| `tb/` | testbenches and behavioural models |
| `tests/` | model unit tests, generated test vectors (`tests/cases/`) |
| `flow/` | synthesis, place-and-route and report scripts |
| `runs/` | records of full-size runs |

## Build and test

You need Yosys (with `read_slang`), nextpnr-ecp5 with ecppack, Verilator 5,
Icarus Verilog, GNU make and Python 3 with NumPy and pytest. `.ci/run`
installs the Python packages and checks that the tools are present.

The test command, which CI runs, is

    make test

It lints the RTL, runs the model's unit tests, the unit and core testbenches,
checks the constraints against the pin and clock plans, and synthesizes and
packs the whole design. Set `TMPDIR=/tmp` when you run Yosys by hand.

Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make pnr` | places and routes the image on four seeds side by side |
| `make model-cases-full` | writes 80-slot test vectors into `build/cases/` |

`build/` holds every result and can be a link to a cache folder.

## Status

The status below is updated with every landing.

### Met

Nothing is claimed as met yet.

### Open

Every unit and check is still open; the known-issues list says which parts
are not built yet.

## Known issues

- The top-level testbench, the full-size place and route and the release runs
  are not done yet.
- After a `sys_clk` reset the receive read phases are chosen again, and the
  capture of one or both converter ports can move by a sample. `make
  top-test` then fails its capture and result compares after the reset on
  some seeds of the testbench, the committed seed among them.
