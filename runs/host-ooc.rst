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

The sequencer still misses 164 MHz on the committed seed by 1.2%. One netlist
before the last was run on seeds 1 to 6 and gave 168.75, 157.80, 171.76,
174.58, 152.56 and 169.23 MHz, so it passes on some seeds and not on others.
Every remaining critical path runs from the binary state register through its
decode into a load enable, with most of the delay in routing. A one-hot state
register is the next step. Every seed is at least 23% above the 122.88 MHz
that the unit runs at in the full design.

Only one seed was run for the other units, and hold was not reported
separately out of context. The figures come from ``report.json`` of each run
and were judged by ``tb/host/ooc_check.py``.
