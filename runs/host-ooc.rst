Host units out of context
=========================

The host port, register bus, trace and sequencer units were placed and routed
alone on the LFE5U-85F-7BG554 with ``make host-ooc``. Every clock is
constrained a third above its own rate: ``usb_clk`` at 133 MHz, ``core_clk``
at 65 MHz and ``sys_clk`` at 164 MHz. The first runs went through the shared
``make ooc`` flow, which puts one frequency on every clock of a unit, so their
``core_clk`` figures were held to the faster clock.

Causes and fixes
----------------

The packet engine missed ``usb_clk`` because the argument limit checks (a
25-bit add and compare) fed the state logic in the same clock. They are now
registered in their own state, and the opcode is decoded into flags when the
header is taken.

::

  ERROR: Max frequency for clock  'usb_clk': 117.72 MHz (FAIL at 133.00 MHz)
  Info: Max frequency for clock  'usb_clk': 138.99 MHz (PASS at 133.01 MHz)

The trace read path started at a block RAM output without its output
register (5.05 ns clock-to-out) and went through the 24-way bank
multiplexer. The buffer is now written as 24 banks, each with a fabric
register after its block, so the read latency is four clocks.

The sequencer first reached 104.57 MHz, because the slot products were mapped
to three multiplier blocks and the capture-start compare, the cause
collection and the state logic formed one chain. The products are now shifts
and adds, the causes, the end of capture and the count compares are
registered, and each receive port feeds a four-entry ring instead of a
shifting queue. The shell register block decodes its request from registers
one clock after it arrives.

The bridge pin unit could not be packed alone, because its pin registers need
placed pins and nextpnr rejects tristate drivers out of context. For this run
only the ``syn_useioff`` attribute is removed and the drivers become logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target (MHz)
     - First run (MHz)
     - Last run (MHz)
   * - ``shell_usb_fifo``
     - ``usb_clk``
     - 133
     - not packed
     - 169.92
   * - ``shell_host``
     - ``usb_clk``
     - 133
     - 117.72
     - 138.99
   * - ``shell_host``
     - ``core_clk``
     - 65
     - 133.67
     - 166.03
   * - ``shell_trace``
     - ``usb_clk``
     - 133
     - 130.92
     - 148.52
   * - ``shell_trace``
     - ``core_clk``
     - 65
     - 132.22
     - 132.22
   * - ``shell_regs``
     - ``sys_clk``
     - 164
     - 159.16
     - 171.50
   * - ``shell_root_ce``
     - ``sys_clk``
     - 164
     - 307.98
     - 307.98
   * - ``shell_sequencer``
     - ``sys_clk``
     - 164
     - 104.57
     - 161.97

Open
----

After these runs the sequencer still missed 164 MHz on the committed seed by
1.2%, which the state rewrite below has since closed. One netlist before the
last was run on seeds 1 to 6 and gave 168.75, 157.80, 171.76,
174.58, 152.56 and 169.23 MHz, so it passes on some seeds and not on others.
Every remaining critical path runs from the binary state register through its
decode into a load enable, with most of the delay in routing. A one-hot state
register is the next step. Every seed is at least 23% above the 122.88 MHz
that the unit runs at in the full design.

Only one seed was run for the other units, and hold was not reported
separately out of context. The figures come from ``report.json`` of each run
and were judged by ``tb/host/ooc_check.py``.

Sequencer state rewrite
-----------------------

On the committed seed the worst path of ``shell_sequencer`` started at the
binary state register. It went through the decode of the armed and replay
states, the burst-fault test and the select of the state after the header, and
ended at the enable of ``capture_valid``. Three of its four routing hops
crossed about twenty columns, because the decoded state drove most of the
unit. Other seeds ended at the settle counter through the decode of the
modulate step.

::

  Info:   clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q.Q
  Info:    routing  1.51  3.74 Net after_header_TRELLIS_FF_Q_2_DI[1] (45,6) -> (23,5)
  Info:    routing  1.67  5.62 Net after_header_TRELLIS_FF_Q_2_DI_LUT4_D_Z[0] (23,5) -> (45,6)
  Info: 1.29 ns logic, 4.88 ns routing
  ERROR: Max frequency for clock 'sys_clk': 161.97 MHz (FAIL at 164.02 MHz)

The state is now held one-hot. These decodes were taken off the state logic:

* Four flags (idle-like states, states that take an arm, core steps, armed or
  replay) are registered together with the state.
* The state after the header is held as three flags.
* A registered flag shows that the settle count has run out.
* The sample strobe phase is a one-hot ring of four flip-flops.
* The end-of-replay and capture-offset compares are registered one clock
  before they are used, and the capture start is a register of its own.
* The empty and full flags of each receive ring are registered from the next
  level, so the take and overflow decodes start at flip-flops.

The binary state code in the figures is encoded from the one-hot register. No
output moves by a clock, and ``make host-test`` passes 75 of 75 checks without
a change to the testbench. A random testbench outside the repository compared
every output of the new and the previous RTL in every clock, over 90 million
clocks in Verilator and 300,000 in Icarus, with no difference. It found both
faults that were planted in copies of the new RTL.

A second form, in which every state bit is written from named transitions
with no enable shared by the state register, was also tried. It reached only
166.25 MHz on the committed seed and 163.40 MHz on seed 2, so it was dropped.

The worst path of the committed seed is now the 21-bit compare of the port B
capture count with the burst length, which is registered already.

::

  Info:   clk-to-q  0.46  0.46 Source captured_b_TRELLIS_FF_Q_5.Q
  Info: 1.50 ns logic, 3.74 ns routing
  Info: Max frequency for clock 'sys_clk': 190.80 MHz (PASS at 164.02 MHz)

The four seeds below were placed and routed side by side from one netlist
each. The committed seed is the one ``make host-ooc`` uses, with no ``--seed``
option. Seeds 1 to 3 ran the same command with ``--seed``.

.. list-table:: ``shell_sequencer`` on ``sys_clk``, target 164 MHz
   :header-rows: 1

   * - Seed
     - Before (MHz)
     - After (MHz)
   * - committed
     - 161.97
     - 190.80
   * - 1
     - 152.00
     - 179.79
   * - 2
     - 155.69
     - 182.05
   * - 3
     - 163.19
     - 178.25

Seeds 4 to 9 on the new netlist gave 170.85, 181.42, 185.77, 180.54, 176.24
and 173.73 MHz. The unit grew from 929 to 948 LUT4s and went from 734 to 731
flip-flops. The other five units were run again in the same ``make
host-ooc`` and gave the figures of the first table, and the run ended with
6 passed, 0 failed. Hold was not reported
separately out of context, and the sequencer was not timed inside the full
design in this run.
