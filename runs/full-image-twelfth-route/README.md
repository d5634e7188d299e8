# Twelfth full-image route

The twelfth route places and routes the image after three reset fixes of the
RTL: every unit clock gate of the core is open while `rst_n` is low, the
sequencer offers a transmit sample only for a replayed one, and the root
enable records an abort and counts stalls only while a step runs. It ran
from a clean clone of ddfa404 with an empty `build/` and `TMPDIR=/tmp`,
beside the 80-slot run of the same commit.

```
make pnr     # ddfa404, 28 minutes of wall time
```

## Result

`first run met, 4 of 4 runs met`: every seed meets every clock, and no seed
printed a hold violation. nextpnr ran with no allow-fail or
allow-unconstrained option. Achieved MHz from each seed's `report.json`,
judged by `flow/timing_report.py` against the clock plan:

| Clock | Target | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 122.94 | 136.4 | 130.5 | 140.1 | 137.7 |
| core_clk | 49.152 | 61.5 | 69.0 | 62.9 | 67.3 |
| usb_clk | 100.0 | 112.9 | 123.0 | 110.0 | 126.0 |
| rx_a_clk | 122.94 | 145.6 | 151.6 | 130.0 | 152.5 |
| rx_b_clk | 122.94 | 158.5 | 173.5 | 151.5 | 174.8 |
| tx_b_clk | 122.94 | 218.6 | 213.8 | 266.0 | 222.2 |
| ref_clk | 122.88 | 234.1 | 221.2 | 231.5 | 202.6 |
| parity_clk | 245.76 | 461.5 | 430.1 | 358.6 | 445.2 |

The routed crossing check of seed 3, the committed seed, gave `5102 passed,
0 failed`: 1,192 paths between two clocks, each classified, 427 synchronizer
inputs within their bounds (the divider-match samples at 0.526 to 0.666 ns
against their 1.0 ns bound) and 647 held-data paths. `flow/pnr.sh` packed a
bitstream for each seed with ecppack (not committed).

Seed 3 uses 50,044 TRELLIS_COMB and 34,586 TRELLIS_FF of 83,640, 118 of 208
DP16KD, 96 of 156 MULT18X18D, 2 of 4 EHXPLLL, all 4 CLKDIVF and 180 I/O.

## Against the release route

| Clock | Release route (6569bc2), seeds 3, 2, 4, 1 | Twelfth route (ddfa404), seeds 3, 2, 4, 1 |
|---|---|---|
| sys_clk | 141.4, 133.7, 143.5, not routed | 136.4, 140.1, 137.7, 130.5 |
| core_clk | 71.1, 62.4, 69.9, not routed | 61.5, 62.9, 67.3, 69.0 |
| usb_clk | 118.5, 112.6, 117.0, not routed | 112.9, 110.0, 126.0, 123.0 |

Seed 1, which did not route in 50 minutes on the release netlist, routed in
about 25 minutes on this one, and every seed finished. The worst `sys_clk`
path of seed 3 is no longer the sequencer's stop strobe into bridge B. It runs
from port A's receive reset into the enable of its alignment record, 7.33 ns
of which 6.25 ns are routing, most of it from tile 77,19 back to 29,28. The
worst `core_clk` path of seed 3 runs from the `sys_clk`-side-up flag of the
root enable through the fusion gate and the unit enables of the subtraction,
an estimator and fusion into a fusion counter's enable, 16.26 ns against
20.34, of which 14.14 ns are routing.

![placement of seed 3](placement.png)

Seed 3, drawn by `make pnr` with `flow/draw_placement.py`. The floorplan
document gives the unit table of this picture.

## Lines from the reports

```
run build/integrator/pnr/seed3
  sys_clk        122.880   122.941     136.43    +11.0%  PASS
  core_clk       49.152    49.152      61.49     +25.1%  PASS
  usb_clk        100.000   100.000     112.85    +12.9%  PASS
  met
run build/integrator/pnr/seed2
  rx_a_clk       122.880   122.941     130.01    +5.7%    PASS
  met
first run met, 4 of 4 runs met
5102 passed, 0 failed
```
