Transforms, modulators and demodulators
=======================================

Each modulator and each demodulator is built around ``sic_fft``, a streaming
radix-2\ :sup:`2` single-path delay-feedback pipeline of 1,024 points. The
pipeline takes one word and gives one word in every step, where a step is an
enabled cycle with ``in_valid`` high. Between steps every register and memory
of the pipeline holds, so you can stall it for any number of cycles without
changing a result. The arithmetic is exactly that of the Transform section of
the core specification, and the unit tests compare every output word with the
model.

All three units run on the clk/8 unit clock and its enable. ``rst_n`` resets
control flip-flops only. Datapath registers and memories are never reset.

Transform pipeline
------------------

The input word is sign extended to 18 bits and registered. Each of the five
stage pairs then holds two butterflies with their feedback delay lines and,
for the first four pairs, a twiddle multiplier. The first butterfly of pair
*p* pairs words half a block apart, so its delay holds 512 / 4\ :sup:`p`
words. The second butterfly pairs words a quarter block apart and applies the
-j (forward) or +j (inverse) rotation to the second word of the second half
before the sum. The rotated word is carried in 19 bits because a rotation of
-2\ :sup:`17` would not fit in 18. Each butterfly rounds and saturates its sum
and its difference before they are registered or stored.

.. list-table:: Stage pairs
   :header-rows: 1

   * - Pair
     - Delays (words)
     - Delay storage
     - Twiddle table (entries)
     - Twiddle storage
   * - 0
     - 512, 256
     - SRAM, SRAM
     - 766
     - ROM, 2 DP16KD
   * - 1
     - 128, 64
     - SRAM, SRAM
     - 190
     - ROM, 1 DP16KD
   * - 2
     - 32, 16
     - SRAM (distributed RAM on the FPGA), flip-flops
     - 46
     - ROM in logic
   * - 3
     - 8, 4
     - flip-flops
     - 10
     - ROM in logic
   * - 4
     - 2, 1
     - flip-flops
     - none
     -

A delay line of 32 words or more is a ``sic_sram_1r1w`` written at the
position of the current word and read two positions ahead. The read data are
registered in the next step and reach the butterfly in the step after that,
exactly the delay length after they were written, so the register is part of
the delay and the latency of the pipeline is the same as without it. The
butterfly therefore starts at a flip-flop and not at the block RAM output.
The two addresses of a step always differ. The positions that address the
delay lines and the twiddle tables are registers, each loaded with the count
of the next cycle minus its fixed offset.

The twiddle of pair *p* comes from its own table, which holds
W(i 4\ :sup:`p`) for i = 0 to 3Q - 3 and is loaded from the generated package
``sic_twiddle_pkg``. The index i = n3 (h + 2 k2) is formed with one adder. The
table read, the multiplier operands, the four 18 x 18 products and the
rounded sum are each registered, so every multiplier has registered operands.
The table is read one step ahead into a register of its own, so no block RAM
output drives a multiplier directly. The word read on a start step belongs to
the old count and only meets words from before the start.
The forward transform stores -S(q) in its table, so both directions share one
datapath.

The last butterfly output is saturated to 16 bits. Outputs leave in
bit-reversed order: the word with ``out_index`` *i* is bin rev10(*i*) of its
block.

Latency and drain
~~~~~~~~~~~~~~~~~

The word that entered in step *e* (counted from 0 after ``start``) is in the
output register after step *e* + 1,046. This is 1,023 steps of delay lines
and 23 register stages (input register, ten butterfly registers, three
registers in each of the four twiddle multipliers). The last word of a block
therefore needs 1,046 further steps, and a unit drains the pipeline by
feeding 1,046 zero words after the last real word. Blocks are independent, so
the zeros never change an earlier output.

.. list-table:: ``sic_fft`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ce``, ``rst_n``
     - in
     - 1
     - unit clock, enable and core reset
   * - ``start``
     - in
     - 1
     - restarts the block count, the word with ``start`` is word 0
   * - ``in_valid``, ``in_data``
     - in
     - 1, 32
     - one word is taken in every enabled cycle with ``in_valid`` high
   * - ``next_valid``
     - out
     - 1
     - the next step will put a transform output in the output register
   * - ``out_valid``
     - out
     - 1
     - the output register was filled by the last enabled cycle
   * - ``out_index``, ``out_data``
     - out
     - 10, 32
     - bit-reversed position and the 16-bit output word

``next_valid`` depends on registers only, so a unit can hold the pipeline back
before a full output buffer without a combinational loop.

Modulator
---------

``sic_modulator`` takes the final tones X_a(t) of its transmitter in tone
order and feeds the inverse transform in bin order: tones 306 to 611 (bins 0
to 305), then 412 zero bins, then tones 0 to 305 (bins 718 to 1,023). Tones 0
to 305 of a symbol arrive first, so they wait in a 512-word FIFO, while tones
306 to 611 go straight into the transform. The FIFO takes the low tones of the
next symbol while the transform still works on the current one. ``tone_ready``
is high for a low tone while the FIFO has room, and for a high tone only in
the cycle in which the transform can take it.

The transform output is written at its natural sample position into one of
two 1,024-word banks. A full bank is read as the cyclic prefix, the last
cp(m) samples, followed by all 1,024 samples, and ``smp_valid`` marks one
sample in each cycle. The transform is held back whenever the bank of its next
output is still being read. The feed registers each transform word and its
step, so the step is decided one cycle before it runs, from the bank states,
the write bank and the last-word flag as they will be in that cycle. With
tones arriving in time, the samples of a burst leave without a gap, 1,112
cycles for symbol 0 and 1,096 for the other symbols. With a tone in every
cycle, the first sample leaves 2,379 cycles after ``start``.

After the last symbol's tones the modulator drains the transform on internal
zero words, stops writing when the last symbol is in its bank, and raises
``done`` for one cycle after the last sample.

.. list-table:: ``sic_modulator`` ports (besides ``clk``, ``ce``, ``rst_n``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``, ``slots``
     - in
     - 1, 7
     - starts a burst of ``slots`` slots, a start while busy restarts the unit.
       No tone is taken and the transform does not step on the start edge,
       so a restart after an abort behaves like a fresh start
   * - ``busy``, ``done``
     - out
     - 1
     - running, and a one-cycle pulse after the last sample
   * - ``tone_valid``, ``tone_data``, ``tone_ready``
     - in, in, out
     - 1, 32, 1
     - tone handshake, a tone is taken in an enabled cycle with both high
   * - ``smp_valid``, ``smp_data``
     - out
     - 1, 32
     - transmit samples in burst order

Demodulator
-----------

``sic_demodulator`` counts the capture samples of each symbol and feeds the
forward transform with the 1,024 samples from cp(m) - WO onwards. The first
cp(m) - WO and the last WO samples of each symbol only advance the count.
After the last sample of the burst, every further sample, which the core
control flags with ``smp_drain``, steps the transform with a zero word until
the last symbol has left it.

The transform writes only the 612 tone bins, at address t = (bin + 306) mod
1,024, into one of two banks, and a full bank is read in tone order. The
samples cannot be held back, so a bank must be empty again before the
transform finishes the symbol after next. It is read in 612 cycles against
at least 1,096, and a simulation error flags an overrun.

The window decision loads a registered transform word and step, as in the
modulator. The unit needs 1,662 drain samples from the end of the capture to
``done`` when they come without a gap: the step register, 1,046 transform
steps and one more, 612 tones read out and two output registers. Samples
after that are not used.

.. list-table:: ``sic_demodulator`` ports (besides ``clk``, ``ce``, ``rst_n``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``, ``slots``, ``wo``
     - in
     - 1, 7, 7
     - starts a burst, with the window offset (0 to 72)
   * - ``busy``, ``done``
     - out
     - 1
     - running, and a one-cycle pulse after the last tone
   * - ``smp_valid``, ``smp_data``, ``smp_drain``
     - in
     - 1, 32, 1
     - capture samples in burst order, then drain samples
   * - ``tone_valid``, ``tone_index``, ``tone_y``, ``tone_last``
     - out
     - 1, 10, 32, 1
     - y_r(t) in tone order, ``tone_last`` on t = 611
   * - ``sym_index``, ``slot_index``
     - out
     - 4, 7
     - symbol and burst slot of the tone

Memories and resources
----------------------

.. list-table:: Memories of one unit
   :header-rows: 1

   * - Unit
     - Memory
     - Size
   * - ``sic_fft``
     - delay lines of 512 to 32 words
     - 992 x 36
   * - ``sic_fft``
     - twiddle ROMs of pairs 0 and 1
     - 956 x 36
   * - ``sic_modulator``
     - low-tone FIFO
     - 512 x 32
   * - ``sic_modulator``
     - sample buffer, two banks
     - 2,048 x 32
   * - ``sic_demodulator``
     - tone buffer, two banks (612 words of each used)
     - 2,048 x 32

The out-of-context results at 65 MHz are in the table below (``make
fft-ooc``, seed 1, commit e555ddb). A modulator or demodulator includes its
transform.

.. list-table:: Out-of-context results, LFE5U-85F-7BG554
   :header-rows: 1

   * - Unit
     - LUT4
     - DP16KD
     - MULT18X18D
     - Fmax (MHz)
   * - ``sic_fft``
     - 4,493
     - 7
     - 16
     - 103.1
   * - ``sic_modulator``
     - 4,902
     - 12
     - 16
     - 104.8
   * - ``sic_demodulator``
     - 4,752
     - 11
     - 16
     - 105.9

The LUT4 figure is the TRELLIS_COMB count, which includes both halves of
every carry cell. The modulator is 102 LUT4 above its share of the resource
estimate (4,800 per unit). In every unit the worst path now runs from the
registered middle word of a stage pair through the second butterfly into its
delay-line block RAM (9.4 to 9.7 ns). The control of a unit alone is not
timed against its real enable, so the core is timed as a whole as well
(``make core-ooc``).

Clock and SRAM wrappers
-----------------------

The wrappers in ``rtl/core/wrappers/silicon`` and ``rtl/core/wrappers/fpga``
have the same module names and ports. Only the wrapper directory changes
between the two builds.

``sic_clk_div`` counts root cycles in a phase counter that advances with
``ce_in``. ``strobe`` is high in the root cycle whose closing edge is a
divided edge. While ``rst_n`` is low the phase is held at its last value, so
``strobe`` is high in every cycle and the synchronous resets of the divided
domains take effect. You must therefore keep ``ce_in`` high for at least one
cycle of the reset. Every divider leaves reset on the same root edge, so a
clk/8 edge is always a clk/2 edge. The FPGA view passes the root clock and
gives ``ce_out = ce_in & strobe``. The silicon view gates the root clock with
``strobe & ce_in`` latched while the clock is low and ties ``ce_out`` high.
Its divided edges are gated root edges, so they fall in the same simulation
step as the root edge and no divided domain can see data that changed on that
edge.

``sic_clk_gate`` gives ``ce_out = ce_in & en`` on the FPGA and a latch-based
clock gate of ``en & ce_in`` in silicon. The control unit opens the gate of
the modulators in a modulate step, those of the demodulators, estimators and
subtraction units in a cancel step, and that of fusion in a cancel step, a
clear and until its pass ends. It opens every gate while ``rst_n`` is low, so
the synchronous resets of the gated units act in every core reset.

.. list-table:: SRAM wrappers
   :header-rows: 1

   * - Wrapper
     - Behaviour
     - FPGA view
     - Silicon view
   * - ``sic_sram_1r1w``
     - one write and one read port, read data one cycle after ``re`` and held
       while ``re`` is low
     - DP16KD, distributed RAM below 64 words
     - two-port macro model ``sic_macro_2p``
   * - ``sic_sram_1r1w_2c``
     - as above, write on ``wclk``, read on ``rclk``
     - as above, both clocks are the root clock
     - ``sic_macro_2p`` with two clocks
   * - ``sic_sram_sp``
     - one port, a write leaves the read data unchanged
     - DP16KD, distributed RAM below 64 words
     - single-port macro model ``sic_macro_sp``

Every enable of a wrapper is qualified by its ``ce``, which reaches the
block RAM clock-enable and write-enable pins. A read and a write of one
address at the same simulation time stop the simulation with an error in
both views, as does an address beyond the depth. The contents start
undefined in the silicon view and at zero on the FPGA, so the RTL must never
read a word that it has not written.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make wrappers-test``
     - lint of both views; a testbench with random root stalls and clock-gate
       enables against reference memories, in Verilator and Icarus, with the
       traces of both views compared cycle for cycle; a flop-made divided
       clock that the comparison must catch; same-address collisions that
       must be flagged; DP16KD and distributed RAM mapping with ``ce`` on
       every enable pin, and a read port without its enable that must fail
   * - ``make fft-test``
     - lint; both transform directions on random blocks, full-scale clipped
       (32,767 + j32,767), negative full-scale, impulse and full-scale tone
       blocks, with and without stalls and gaps; modulators over chained
       bursts with guard symbols and full-scale tones, against the modulate
       step of the model; demodulators over chained bursts with window
       offsets 0, 8, 31, 45 and 72, against the receive tones of the cancel
       step. The last symbol of every burst is checked after the drain, and
       each comparison is shown to fail against a wrong reference. The
       random inputs are read from ``tests/cases/fft``, which
       ``model/gen_fft_cases.py`` writes (``make model-cases``), and the
       expected outputs come from the model at run time.
   * - ``make fft-ooc``
     - synthesis and out-of-context place and route of the three units at
       65 MHz
