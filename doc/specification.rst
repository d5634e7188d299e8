SBFD self-interference canceller prototype: specification
==========================================================

The prototype carries the self-interference canceller of the SBFD radio unit
ASIC on one LFE5U-85F-7BG554. The canceller core is the RTL that goes to
silicon, with its SRAMs, clock gates, clock dividers and the reciprocal unit
behind wrappers. The shell around it is the FPGA board logic: two LVDS
converter ports, two SDR SDRAM speed bridges, the USB FIFO host port, the
register bus, the burst sequencer and trace capture. Only the wrapper files
differ between the silicon build and the FPGA build, and the core is bit-exact
to the model in ``model/sicmodel``.

The subsystem serves two transmit and two receive chains on a 20 MHz carrier
at 30 kHz tone spacing, with 612 active tones, 1,024-point transforms and
30.72 Msps per antenna. Both transmitters send pilots in guard symbols. For
each receive antenna the core correlates the received pilots over a window of
guard symbols, fuses the window's snapshot into a per-tone state with a
Kalman-style update, interpolates the leakage matrix across the tones and
subtracts the leakage of both transmitters before it extracts the uplink
subband.

Bursts
------

The core cannot run at silicon speed on the FPGA, so the prototype works in
bursts of up to 80 slots (40 ms). You run a burst in five steps, each started
through a register.

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
     - Memories
   * - Load
     - The host writes the downlink tones of both antennas.
     - SDRAM A
   * - Modulate
     - The core reads the tones, inserts the pilots, runs the inverse
       transforms and the cyclic prefix, and writes the samples of both
       antennas interleaved.
     - SDRAM A to SDRAM A
   * - Replay and capture
     - The shell plays the samples to both transmit ports at 30.72 Msps and,
       D samples after the first replayed sample, writes both receive streams
       interleaved. The core is idle.
     - SDRAM A to ports to SDRAM B
   * - Cancel
     - The core demodulates the capture, puts the pilots back into the tones,
       estimates, fuses, interpolates, subtracts and writes the uplink subband
       of both receive antennas.
     - SDRAM A and B to SDRAM B
   * - Collect
     - The host reads the result and the burst header.
     - SDRAM B

The registers that shape a burst are copied when the modulate step starts and
held until the next modulate step starts, so every step of one burst works on
the same settings. Arming and re-arming the replay do not copy them again.
The fusion state and any pending coefficient set stay in the core from burst
to burst and are cleared only by a clear command or a core reset.

A burst of 80 slots holds 1,228,800 samples per antenna. At 4 bytes a sample
it takes 9.83 MB of transmit samples in SDRAM A and 9.83 MB of capture in
SDRAM B, and 5.48 MB of tones (80 x 14 x 612 x 2 x 4 bytes). Each SDRAM holds
32 MB.

Rates and budgets
-----------------

Silicon runs the core at 245.76 MHz, eight clocks per sample per antenna. The
FPGA core clock is 49.152 MHz, a fifth of that, so a step spends 122,880
enabled core clocks on each slot, and the 80 slots of a burst take 200 ms,
the figure that the cancel step is held to. Each step adds a fixed part for
the pipeline fill and the drain, which depends on the phase of the core's
clock dividers when the command is taken. The cancel step's fixed part is at
most 18,409 clocks, reached when a window closes in symbol 13 and its fusion
pass follows the last symbol, so an 80-slot cancel step takes up to
9,848,809 clocks (200.375 ms). The modulate step's fixed part is 19,050 to
19,057 clocks, so 80 slots take at most 9,849,457 clocks (200.39 ms). These
figures were measured on the core alone, counted from the clock after the
core takes the command up to and including the clock of its done, the
modulate step with every register at its reset value. The transforms, estimators and modulators run at an eighth of the core
clock and the fusion and subtraction units at half.

During replay and capture each SDRAM moves two 32-bit words per sample
period, 2 x 30.72 M x 32 bit = 1.966 Gb/s. A 32-bit SDR SDRAM at 122.88 MHz
peaks at 3.932 Gb/s, which is 2.753 Gb/s at 70% efficiency, so the stream
fits with 29% of the efficient rate to spare.

.. list-table:: Resource estimate of the requirements
   :header-rows: 1

   * - Resource
     - LFE5U-85F
     - Estimate
     - Share
   * - LUT4
     - 83,640
     - 50,700
     - 61%
   * - DP16KD
     - 208
     - 126
     - 61%
   * - MULT18X18D
     - 156
     - 104
     - 67%

These are estimates. The design is neither padded nor cut to meet them, and
the run records in ``runs/`` give the figures that the tools report.

Pins
----

The requirements place the LVDS ports on the left and right sides at 2.5 V and
the memories and the host on the top and bottom at 3.3 V, with about 200 of
the 259 user I/O in use. On the 554-ball package the top and bottom banks hold
72 + 27 = 99 user pins (13 of them in the configuration bank 8), against
2 x 56 + 46 = 158 pins for the two SDRAMs and the host port. The two
statements cannot both hold. The device's pin count and the interfaces'
widths are external figures and are kept. The lower bank of each side is
therefore set to 3.3 V and carries the second SDRAM and the host port, and
the converter ports use the upper side banks at 2.5 V. The pin and bank plan
in :doc:`pin_plan` gives every pin.

Hand-off documents
------------------

Besides this specification, the hand-off holds :doc:`interface`, which gives
what you see at the pins and registers, :doc:`pin_plan`,
:doc:`clock_reset_plan`, which lists every crossing, and :doc:`floorplan`.
Each external interface has its timing budget in this specification: the
converter ports, the SDRAMs and the USB FIFO bridge.

.. include:: spec/core.rst

.. include:: spec/fft_impl.rst

.. include:: spec/fusion_impl.rst

.. include:: spec/clocks.rst

.. include:: spec/cdc.rst

.. include:: spec/converter.rst

.. include:: spec/converter_budget.rst

.. include:: spec/sdram.rst

.. include:: spec/sdram_budget.rst

.. include:: spec/sequencer.rst

.. include:: spec/host.rst

.. include:: spec/usb_budget.rst

.. include:: spec/registers_shell.rst

.. include:: spec/model.rst
