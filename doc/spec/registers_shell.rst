Shell registers
===============

The shell registers sit on the same APB bus as the core registers. The
sequencer block and the blocks of the converter ports, the SDRAM bridges and
the clock unit run on ``sys_clk`` and are reached through a handshake
crossing. The trace block and the root enable block run on ``core_clk``. Every
register is 32 bits wide, and unused bits read as zero and ignore writes. An
address inside a block that holds no register reads as zero, and a write to it
is ignored. Access types are RW (read and write), RO (read only), W1 (write 1
to start an action, reads as zero) and W1C (sticky, write 1 to clear).

.. list-table:: Blocks
   :header-rows: 1

   * - Base
     - Block
     - Clock
   * - 0x1000
     - burst sequencer
     - ``sys_clk``
   * - 0x1100
     - converter port A (its own section gives the registers)
     - ``sys_clk``
   * - 0x1200
     - converter port B
     - ``sys_clk``
   * - 0x1300
     - SDRAM bridge A (its own section gives the registers)
     - ``sys_clk``
   * - 0x1400
     - SDRAM bridge B
     - ``sys_clk``
   * - 0x1500
     - clocks and resets
     - ``sys_clk``
   * - 0x2000
     - trace capture
     - ``core_clk``
   * - 0x2100
     - root enable and abort
     - ``core_clk``

An access between 0x1600 and 0x1FFF, or from 0x2200 on, ends with PSLVERR.

Local bus
---------

The ``sys_clk`` blocks from 0x1100 to 0x15FF share one local bus, which the
sequencer block drives. It decodes the block and the offset into registers when
it takes a request from the APB crossing, so every bus signal leaves a
register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``reg_select``
     - 5
     - one bit per block: 0 port A, 1 port B, 2 SDRAM bridge A, 3 SDRAM
       bridge B, 4 clocks; held from the strobe until the next access
   * - ``reg_read``, ``reg_write``
     - 1, 1
     - one-clock strobes, at least six clocks apart
   * - ``reg_offset``
     - 8
     - byte offset in the block, held like ``reg_select``
   * - ``reg_wdata``
     - 32
     - write data, held like ``reg_select``
   * - ``reg_rdata``
     - 32
     - read word, one bus per block

A block takes the strobes, the offset and the write data into registers of its
own and decodes them there. It must drive the read word on its ``reg_rdata``
from a register, from the second clock after the clock in which ``reg_read``
is high (``REG_READ_LATENCY`` in ``shell_host_pkg``), and hold it until it
answers its next read. An offset that holds no register answers zero. A write
takes effect at most three clocks after its strobe, so a read that follows it
returns the new value.

The sequencer block registers every block's ``reg_rdata`` and selects the
answer one clock later, so it offers a read word to the APB crossing four clocks
after the strobe. It selects its own registers in two registered steps within
the same time. Every access to the ``sys_clk`` blocks takes these four clocks,
writes included.

Burst sequencer
---------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x1000
     - ``SHELL_ID``
     - RO
     - 0x5348_0100
     - 31:16 0x5348 ("SH"), 15:8 release major number, 7:0 release minor
       number
   * - 0x1004
     - ``SEQ_CTRL``
     - W1
     - 0
     - 0: modulate, 1: arm, 2: cancel, 3: abort
   * - 0x1008
     - ``SEQ_STATUS``
     - RO
     - 0
     - 3:0 state, 8: PLL locked, 9: port A aligned, 10: port B aligned,
       11: core busy, 12: core abort raised
   * - 0x100C
     - ``SEQ_EVENTS``
     - W1C
     - 0x040
     - 0: command refused, 1: arm refused, 2: burst invalid, 3: burst captured,
       4: cancel done, 5: step aborted, 6: SDRAM contents lost,
       7: capture offset changed, 8: modulate done, 9: core reset during a step
   * - 0x1010
     - ``BURST_SLOTS``
     - RW
     - 4
     - 6:0, burst length in slots
   * - 0x1014
     - ``CAPTURE_OFFSET``
     - RW
     - 0
     - 9:0, capture offset D in samples
   * - 0x1018
     - ``INVALID_CAUSE``
     - RO
     - 0
     - 12:0, causes of the last burst, as in its header word 3 (0 for a
       valid burst), cleared when a burst is armed
   * - 0x101C
     - ``BURST_COUNT``
     - RO
     - 0
     - 15:0, bursts armed since reset
   * - 0x1020
     - ``STALL_MODULATE``
     - RO
     - 0
     - stalled core clocks of the last modulate step
   * - 0x1024
     - ``STALL_CANCEL``
     - RO
     - 0
     - stalled core clocks of the last cancel step
   * - 0x1028
     - ``RX_ERRORS_A``
     - RO
     - 0
     - 15:0 receive FIFO errors, 31:16 frame errors of port A in the last burst
   * - 0x102C
     - ``RX_ERRORS_B``
     - RO
     - 0
     - the same for port B
   * - 0x1030
     - ``STREAM_ERRORS``
     - RO
     - 0
     - 15:0 replay underflows, 31:16 capture overflows in the last burst
   * - 0x1034
     - ``CAPTURE_PHASE``
     - RO
     - 0
     - 1:0 port A, 9:8 port B, sys_clk cycles from the replay of sample D
       to the first captured sample. 23:16 port A, 31:24 port B, change of
       the capture offset since the last valid burst (burst header word 15)
   * - 0x1038
     - ``SAMPLES_REPLAYED``
     - RO
     - 0
     - 20:0, samples per antenna replayed in the last burst
   * - 0x103C
     - ``SAMPLES_CAPTURED``
     - RO
     - 0
     - 20:0, samples per antenna captured in the last burst

``BURST_SLOTS`` and ``CAPTURE_OFFSET`` are copied when a modulate step starts,
limited to 1 to 80 and 0 to 1,023, and the copies are used until the next
modulate step starts. A write during a burst therefore takes effect at the
next burst. The state codes, the commands and the invalid causes are given in
the sequencer section.

The reset values above are those of the board reset. A ``sys_clk`` reset
sets ``SEQ_EVENTS`` to 0x040, returns ``BURST_SLOTS`` to 4 and
``CAPTURE_OFFSET`` to 0, and keeps ``INVALID_CAUSE`` to
``SAMPLES_CAPTURED``, so that they describe the burst that the reset cut
off.

Trace capture
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x2000
     - ``TRACE_CTRL``
     - W1
     - 0
     - 0: arm, 1: stop, 2: trigger now
   * - 0x2004
     - ``TRACE_CONFIG``
     - RW
     - 0
     - 2:0 trigger condition, 8: store only clocks with the core enabled
   * - 0x2008
     - ``TRACE_PRE``
     - RW
     - 6144
     - 13:0, pre-trigger depth in entries, 0 to 12,287
   * - 0x200C
     - ``TRACE_MASK``
     - RW
     - 0
     - probe bits 31:0 that take part in a match
   * - 0x2010
     - ``TRACE_MASK_HIGH``
     - RW
     - 0
     - 3:0, probe bits 35:32
   * - 0x2014
     - ``TRACE_VALUE``
     - RW
     - 0
     - value of probe bits 31:0 for a match
   * - 0x2018
     - ``TRACE_VALUE_HIGH``
     - RW
     - 0
     - 3:0, value of probe bits 35:32
   * - 0x201C
     - ``TRACE_STATUS``
     - RO
     - 0
     - 1:0 state (0 stopped, 1 filling, 2 waiting for the trigger,
       3 triggered), 4: triggered in the last capture
   * - 0x2020
     - ``TRACE_COUNT``
     - RO
     - 0
     - 14:0, entries held, 0 to 12,288
   * - 0x2024
     - ``TRACE_TRIGGER_INDEX``
     - RO
     - 0
     - 13:0, entry of the trigger counted from the oldest entry
   * - 0x2028
     - ``TRACE_TIME``
     - RO
     - 0
     - bits 31:0 of the time stamp of the trigger entry
   * - 0x202C
     - ``TRACE_TIME_HIGH``
     - RO
     - 0
     - 15:0, bits 47:32 of the time stamp

.. list-table:: Trigger conditions
   :header-rows: 1

   * - Code
     - The trigger is seen in the first stored clock in which
   * - 0
     - always, so the trigger is the first entry after the pre-trigger part
   * - 1
     - probe AND mask equals value AND mask
   * - 2
     - probe AND mask differs from value AND mask
   * - 3
     - the core accepts a step command
   * - 4
     - the core reports a step done
   * - 5
     - the core abort is raised
   * - 6
     - the root enable is low (a stall)
   * - 7
     - the host writes 1 to ``TRACE_CTRL`` bit 2

After an arm the unit fills ``TRACE_PRE`` entries before it looks for the
trigger (state 1), so the pre-trigger part of the capture is never short.
Then it waits for the trigger (state 2), stores 12,288 minus ``TRACE_PRE``
entries from the trigger on (state 3) and stops with 12,288 entries held. A
stop command ends the capture at once, and ``TRACE_COUNT`` then gives the
entries held. The trigger entry is ``TRACE_PRE`` when the capture ran to its
end. Trigger now (bit 2) is taken in state 2 whatever the condition, and an
arm during a capture starts a new one.

The conditions are judged on the probe word and the core signals of two core
clocks earlier, which is also the word that the entry holds. The time stamp
is the counter value of the clock in which the core presented the trigger
entry.

Root enable and abort
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x2100
     - ``ROOT_STATUS``
     - RO
     - 0
     - 0: core abort raised, 1: core busy, 2: sys_clk side up, 3: PLL locked
   * - 0x2104
     - ``ROOT_EVENTS``
     - W1C
     - 0
     - 0: a running step was aborted (the fused state may be stale),
       1: abort by a sys_clk reset, 2: abort by PLL lock loss,
       3: abort by the sequencer
   * - 0x2108
     - ``STALL_COUNT``
     - RO
     - 0
     - stalled core clocks of the running or last step
   * - 0x210C
     - ``DROPPED_WRITES``
     - RO
     - 0
     - core stream words discarded during the last abort

These registers are on ``core_clk`` so that they keep their values through a
``sys_clk`` reset, and you can read after such a reset whether the fused state
was touched.

The sequencer sees the core busy level and the core abort through a
``core_clk`` register each and a two-flop synchronizer, so its copies
(``SEQ_STATUS`` bits 11 and 12) follow ``ROOT_STATUS`` one core clock and two
or three ``sys_clk`` clocks later. The register of the abort is set while
``core_clk`` is in reset, because the abort is raised then.
