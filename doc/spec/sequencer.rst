Burst sequencer
===============

The burst sequencer runs on ``sys_clk`` and steps a burst through modulate,
replay and capture, and cancel. You load the tones with memory packets, then
write the commands of ``SEQ_CTRL`` one after the other and poll ``SEQ_STATUS``
or ``SEQ_EVENTS`` between them. The sequencer starts the core through a
command crossing to ``core_clk``, sets up the SDRAM streams of each step,
replays the transmit samples, captures both receive streams and writes the
burst header.

States and commands
-------------------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - no modulated burst is held
   * - 1
     - MODULATE
     - the core is modulating the tones into transmit samples
   * - 2
     - READY
     - the transmit samples are in SDRAM A
   * - 3
     - ARMED
     - the replay stream is being prefetched
   * - 4
     - REPLAY
     - replay and capture are running
   * - 5
     - HEADER
     - the burst header is being written
   * - 6
     - CAPTURED
     - a valid capture is in SDRAM B
   * - 7
     - INVALID
     - the last capture is invalid
   * - 8
     - CANCEL
     - the core is cancelling the capture
   * - 9
     - DONE
     - the result and the final header are in SDRAM B
   * - 10
     - ABORT
     - the core is stopping after an abort

.. list-table::
   :header-rows: 1

   * - Command
     - Taken in
     - Action
   * - modulate
     - IDLE, READY, CAPTURED, INVALID, DONE
     - copies ``BURST_SLOTS`` and ``CAPTURE_OFFSET``, sets up the core streams
       and starts the core's modulate step
   * - arm
     - READY, CAPTURED, INVALID
     - starts replay and capture once the PLL is locked and both receive ports
       are aligned
   * - cancel
     - CAPTURED
     - sets up the core streams and starts the core's cancel step
   * - abort
     - any state but HEADER
     - stops replay and capture and the core

A command given in any other state, or while the core is still busy, is
ignored and sets the command-refused event. An abort while the header is
written is refused in the same way, and the header is completed, so that
the header of a valid capture is always whole and the capture can still be
cancelled.

Clocks of a command are counted from its strobe, the ``sys_clk`` clock in
which the register block passes the ``SEQ_CTRL`` write to the sequencer. The
state logic acts on a command a clock after its strobe and on an invalid
cause a clock after it occurs, so an arm enters ARMED at the end of the clock
after its strobe. An invalidating event counts against the burst from the
clock after the arm strobe on, and one in the strobe clock does not count.
An abort is refused in the same way as in HEADER when its strobe comes in or
after the clock of the invalidating event that ends ARMED or REPLAY, or in or
after the clock before the one in which the sequencer sees the capture
complete, because its own cause would only arrive in HEADER. The burst then
ends as without the abort. An abort whose strobe comes a clock before the
event ends the burst INVALID with both causes.

After a ``sys_clk`` reset, arm is refused in the same way until a
modulate step has completed, because the transmit samples went with the
SDRAM contents. An arm given while the PLL is not
locked or a receive port is not aligned is ignored and sets the arm-refused
event, so you can arm again later. Arming again after a capture, valid or not,
replays the same transmit samples without another modulate step. The copies
of ``BURST_SLOTS`` and ``CAPTURE_OFFSET`` made at the modulate step hold for
every arm and the cancel of that burst.

A burst of S slots moves these streams. The word counts follow from 15,360
samples and 14 symbols of 612 tones per slot, two antennas each.

.. list-table::
   :header-rows: 1

   * - Step
     - Memory
     - Stream
     - Word address
     - Words
   * - modulate
     - A
     - core reads tones
     - 0x000000
     - 17,136 S
   * - modulate
     - A
     - core writes transmit samples
     - 0x200000
     - 30,720 S
   * - replay
     - A
     - port stream reads transmit samples
     - 0x200000
     - 30,720 S
   * - capture
     - B
     - port stream writes capture
     - 0x000000
     - 30,720 S
   * - header
     - B
     - port stream writes the header
     - 0x7FFC00
     - 16
   * - cancel
     - A
     - core reads tones
     - 0x000000
     - 17,136 S
   * - cancel
     - B
     - core reads capture
     - 0x000000
     - 30,720 S
   * - cancel
     - B
     - core writes the result
     - 0x300000
     - as many as the core writes

The sequencer waits for each bridge to report its core read streams
prefetched before it hands the command to the core, and it waits for the
replay stream to be prefetched before the first sample is replayed.

Replay and capture
------------------

The sample strobe comes every fourth ``sys_clk`` cycle and is decoded from the
clock unit's framing (``sample_frame``), which counts ``ref_clk`` cycles from
the board reset on. The strobe is not reset with ``sys_clk``, so the transmit
framing keeps one phase against the reference through every ``sys_clk`` reset
and relock. In every strobe cycle of a replay the engine hands sample n of
both antennas to both transmit ports together (``tx_strobe``, ``tx_data_a``,
``tx_data_b``). Port A sends transmitter 0 and port B transmitter 1. Outside
replay ``tx_strobe`` stays low and no sample is offered, so the ports send
zero samples. The two words of a sample are taken from the replay stream in
the two clocks before the strobe.

Capture starts with the strobe of replayed sample D, where D is the copy of
``CAPTURE_OFFSET``. Each receive port delivers one sample every fourth
``sys_clk`` cycle on its own phase, chosen when the port aligned. The
sequencer registers the receive strobes once, so the first captured sample of
a port is the first that it delivers from the cycle before the strobe of
sample D on. Its capture phase (0 to 3) counts the cycles from that cycle. The capture is written as sample 2c + r, port A as antenna
0, until 15,360 S samples of each port are written. Replay ends after 15,360 S
samples, so capture ends D samples later.

Because the transmit framing, the receive read phases and D stay fixed from
burst to burst, the capture starts at the same offset from the replay in
every burst. The sequencer also measures that offset as it sees it. Each port
reports its read delay, the cycles from the arrival of a sample in its FIFO to
its read, so the first captured sample of a port arrived its capture phase
less its read delay after the replay of sample D. This arrival offset, in
sys_clk cycles, ranges from -3 to 2.

When a capture ends valid, the sequencer compares the arrival offsets, the
capture phases, the ports' alignment figures and the clock unit's count of
reference stops with those of the last valid burst. It sets the
offset-changed event and header bit when any of them differ, or when the stop
count has reached 15. The change of each port's arrival offset goes to header
word 15 and to ``CAPTURE_PHASE``, as a signed count of sys_clk cycles, so
bits 7:2 of each byte give the whole samples and bits 1:0 the phase of the
move. The figures of the last valid burst are reset by the board reset only,
so the first burst after a ``sys_clk`` reset or a relock is compared with the
last one before it. The first valid burst after a board reset reports no
change.

The capture offset D is limited to 0 to 1,023 samples. The demodulator window
sees the transmitted symbol shifted by D - L - WO samples, where L is the loop
delay from the replay to the capture in samples and WO is the core's window
offset. You must choose D so that this shift lies between -72 and 0, inside
the cyclic prefix, and so that the residual delay after interpolation stays
within the core's limit.

Validity
--------

A burst is invalid if any of the following occurs from the clock after the
arm strobe until the clock before the one in which the sequencer sees the
capture complete. The sequencer then stops replay and capture at once,
writes the header and enters INVALID. The core is never started on an
invalid capture, and the core state is untouched, so you can arm again.
A PLL lock loss resets ``sys_clk`` at once and is handled after the reset,
as the next section describes.

.. list-table:: Invalid causes (``INVALID_CAUSE`` and header word 3)
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - receive FIFO overflow or underflow in port A
   * - 1
     - the same in port B
   * - 2
     - frame-pattern error in port A
   * - 3
     - frame-pattern error in port B
   * - 4
     - port A not aligned, or in reset
   * - 5
     - port B not aligned, or in reset
   * - 6
     - replay underflow, the replay stream was empty when a word was due
   * - 7
     - capture overflow, the capture stream was full when a word was due
   * - 8
     - converter clock loss on port A
   * - 9
     - converter clock loss on port B
   * - 10
     - PLL lock loss
   * - 11
     - abort command
   * - 12
     - both receive streams stopped for 64 clocks during capture

``INVALID_CAUSE`` and header word 3 hold only the causes of the clock that
ends the burst. A converter clock loss usually ends it within a sample period
with a FIFO underflow or a frame error of that port (bits 0 to 3), before the
clock monitor flags the loss (bits 8 and 9). The port's ``PORT_STATUS`` and
``PORT_RX_LOSSES`` then show the clock loss.

Lock loss during a burst
------------------------

A PLL lock loss, which a reference stop also causes, resets the ``sys_clk``
domain in the same instant, so the sequencer cannot end the burst before
the reset. It keeps the open burst, its causes and the burst figures in
flops that only the board reset clears (``sys_keep_rst_n``), and closes the
burst on the first clock after the reset. A burst is open from the second
clock after the arm strobe until its capture header has been written. An arm
whose strobe comes in the clock of the reset or in the clock before it is
dropped. The sequencer adds the PLL
lock-loss cause (bit 10) and starts the header stream six clocks after the
reset, once the bridge is out of its own reset. The bridge writes the words
when SDRAM B has finished its initialisation, and when all of them are
written the sequencer enters INVALID with the burst-invalid event. The
header holds the figures at the reset: the burst count of the arm, the slots
and D of the burst, the causes, the error counts, the capture phases and the
samples replayed and captured until the reset. Word 5 counts the reference
stops and words 6 and 7 give the alignment figures as they stand when the
header is written. The capture itself is lost with the rest of the SDRAM
contents.

A modulate or cancel step that the reset cuts off ends as an aborted step.
On the first clock after the reset the sequencer sets the step-aborted
event and enters IDLE. The core abort stays raised until the core has
stopped, as for an abort command. Every other state returns to IDLE.

A ``sys_clk`` reset other than the board reset is handled in the same way
and counts as a lock loss, because in the device only a PLL lock loss or a
reference stop resets ``sys_clk`` alone. You load the tones again, modulate
and arm to run the burst again. The core state is untouched by the reset,
apart from a cancel step that it aborts.

Burst header
------------

The sequencer writes 16 words at SDRAM B word address 0x7FFC00 when capture
ends, valid or not, and again when a cancel step ends. For a burst cut off
by a lock loss it writes them after the relock, as described above. The rest
of the 1,024 words of the region are not written. The words are pushed into
the bridge one every other clock, from a register that holds the selected
word.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - 0x5342_4844, format identifier
   * - 1
     - 15:0 burst count at the arm
   * - 2
     - 0: capture valid, 1: cancel done, 2: capture offset changed,
       14:8 slots of the burst
   * - 3
     - invalid causes
   * - 4
     - 9:0 capture offset D
   * - 5
     - 1:0 capture phase of port A, 9:8 capture phase of port B, 19:16
       reference stops since the board reset, held at 15
   * - 6
     - alignment figure of port A
   * - 7
     - alignment figure of port B
   * - 8
     - 15:0 receive FIFO errors, 31:16 frame errors of port A
   * - 9
     - the same for port B
   * - 10
     - 15:0 replay underflows, 31:16 capture overflows
   * - 11
     - samples replayed per antenna
   * - 12
     - samples captured per antenna
   * - 13
     - stalled core clocks of the modulate step
   * - 14
     - stalled core clocks of the cancel step, zero before the cancel
   * - 15
     - 7:0 change of the arrival offset of port A since the last valid burst,
       15:8 the same for port B, in sys_clk cycles (two's complement), zero
       in the first valid burst after a board reset and in an invalid one

The error counters count events over the same clocks as the causes, so the
event that invalidates a burst is always counted, and saturate at 65,535.

Root enable and abort
---------------------

In the FPGA build the shell stalls the whole core, for one clock at a time,
through its root enable. The enable leaves a flip-flop, and only a loss of the
``sys_clk`` side is ORed in after it, so the stall of cycle t + 1 is decided
in cycle t from registered FIFO flags:

    stall = tone_wait OR sample_wait OR (busy AND out_high).

After a cycle in which the core was enabled, the core may read in this cycle
and in the next one, so a stream must hold two words:

    tone_wait = busy AND tones_owed AND a_low,
    sample_wait = busy AND samples_owed AND b_low.

After a stalled cycle every core register has held, so the core's requests
in the next cycle are those of this cycle, and the empty flags decide:

    tone_wait = in_a_rd AND a_empty,
    sample_wait = in_b_rd AND b_empty.

.. list-table:: Root enable terms
   :header-rows: 1

   * - Term
     - Meaning
   * - a_empty, b_empty
     - the SDRAM A core read FIFO (tones) or the SDRAM B core read FIFO
       (capture) is empty
   * - a_low, b_low
     - the same FIFO holds one word or less (its read-side level register)
   * - out_high
     - the core write FIFO of the step (SDRAM A in modulate, SDRAM B in
       cancel) holds 511 words or more, or its read half is in reset
   * - tones_owed, samples_owed
     - the core has not yet read every word of the stream. The shell loads
       slots x 17,136 tone words at every command and slots x 30,720 capture
       words at a cancel, counts them down on each pop and clears them on an
       abort. The slots are those of the last modulate, as in the core's
       copy of its settings.

The slack follows from the FIFO registers. The read-side level of a FIFO
falls by at most one word in a cycle, because only the core pops it and the
write pointer that the read side sees never moves back. A stream with two
words or more in cycle t therefore still has a word in t + 1, whatever the
core pops in t. A stream that owes no word is never read again in the step,
so it needs no slack, and the core can drain its pipeline after the last
word at full rate. The write-side level rises by at most one word in a cycle
for the same reason, so 510 words or less in t leave room for the push of
t + 1. A stall on the low flags lasts one cycle unless the exact rule holds
as well, and a write FIFO of 511 words is drained by the bridge, which starts
a burst at 128 words, so no rule can hold the core for longer than the
unregistered one. The cost is one stalled cycle each time a read FIFO falls
to one word after an enabled cycle, which the 384-word prefetch makes rare.

The command crossing is acknowledged only in an enabled cycle, because the
core takes a command only then. The stall counter counts the clocks with
root_ce low while the core is busy and is cleared when the core takes a
command.

The core abort is raised by an abort command, by a ``sys_clk`` reset or by a
loss of PLL lock. It is registered with the root enable, one clock after its
synchronized cause, and once raised while the core is busy it is held until
the core is no longer busy. A ``sys_clk`` reset also acts in its own cycle,
because on that edge the core read FIFOs empty and the write FIFOs show full.
While the abort is raised, root_ce is high, so the core is never stalled on a
FIFO that may never fill again. The sequencer stops the core streams of an
aborted step only once the core has seen the abort (``core_abort_seen``), because
the stream stop flushes the read FIFOs and a flush before the abort would
empty a FIFO that the root enable has already let the core read. Its read streams get zero
words and nothing is taken from the FIFOs, and its writes are dropped and
counted. The core then stops at the next point where fusion is idle, as the
core section describes, and the state it keeps is that of the last window
fused before the abort.

A loss of PLL lock during a modulate or cancel step, or an abort that the
core sees from any other cause, ends the step in the same way as an abort
command. For a lock loss the step-aborted event is set after the
``sys_clk`` reset, as described under Lock loss during a burst. After an
abort of a cancel step the sequencer returns to IDLE,
because the windows fused before the abort must not be fused again. You must load and
modulate a new burst. The sticky ``ROOT_EVENTS`` bits on ``core_clk`` tell you
that a step was aborted and why, even after a ``sys_clk`` reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``sys_clk``
     - Counts as a PLL lock loss. Replay and capture stop, the core abort is
       raised until the core is idle, and the command crossing refuses
       commands until it reopens. The SDRAM-contents-lost event is set. The
       sequencer closes an open burst as INVALID and an open step as aborted
       (Lock loss during a burst), and returns to IDLE from any other state.
       The sample strobe, the burst figures and the figures of the last
       valid burst are kept. The sequencer takes the reset through a copy of
       its own, which asserts with ``sys_rst_n`` and releases one clock after
       it, one clock before the bridges.
   * - board
     - As ``sys_clk``, except that nothing is open afterwards, and every
       burst figure is cleared, so the next valid burst does not set
       offset-changed.
   * - ``core_clk``
     - The core and the root enable logic are reset. A modulate or cancel
       step in progress ends with the core-reset event and the sequencer
       returns to IDLE.
   * - receive port
     - The port is not aligned, so a replay in progress becomes invalid and
       arm is refused until it has realigned.

Interfaces
----------

The sequencer's ports towards the converter ports and the SDRAM bridges are
all on ``sys_clk``.

.. list-table:: Converter ports (x is a or b)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``sample_frame``
     - in
     - framing of the clock unit (``sys_frame``). During replay
       ``tx_strobe`` is high in the cycles where it is zero
   * - ``reference_stops``
     - in
     - reference stops since the board reset, held at 15 (``ref_stops`` of
       the clock unit), part of the burst figures
   * - ``tx_strobe``
     - out
     - sample strobe, every fourth clock during replay and low outside it
   * - ``tx_data_x``
     - out
     - transmit sample, valid with the strobe
   * - ``rx_valid_x``
     - in
     - receive sample strobe on the port's own phase
   * - ``rx_data_x``
     - in
     - receive sample
   * - ``rx_aligned_x``
     - in
     - the port is aligned and out of reset
   * - ``rx_fifo_error_x``
     - in
     - one-clock pulse on a receive FIFO overflow or underflow
   * - ``rx_frame_error_x``
     - in
     - one-clock pulse on a frame-pattern error
   * - ``rx_clock_lost_x``
     - in
     - the clock monitor has found the receive clock missing
   * - ``rx_figure_x``
     - in
     - 32-bit alignment figure of the port, stable while aligned
   * - ``rx_read_delay_x``
     - in
     - sys_clk cycles from the arrival of a sample to its read (1 to 3)

.. list-table:: SDRAM bridges (x is a or b)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``mem_x_port_start``
     - out
     - one-clock pulse that starts a port stream
   * - ``mem_x_port_write``
     - out
     - 1 for a write stream, 0 for a read stream
   * - ``mem_x_port_address``, ``mem_x_port_length``
     - out
     - first word address (23 bits) and length in words (24 bits)
   * - ``mem_x_port_stop``
     - out
     - one-clock pulse that ends the stream and drops what is left
   * - ``mem_x_port_ready``
     - in
     - read stream prefetched, or write stream idle and all words written
   * - ``mem_x_port_rd_valid``, ``mem_x_port_rd_data``, ``mem_x_port_rd_pop``
     - in, in, out
     - show-ahead read data of the port stream
   * - ``mem_x_port_wr_push``, ``mem_x_port_wr_data``, ``mem_x_port_wr_full``
     - out, out, in
     - write data of the port stream
   * - ``mem_x_core_start``
     - out
     - one-clock pulse that sets up the core streams of a step
   * - ``mem_x_core_read_address``, ``mem_x_core_read_length``
     - out
     - core read stream, length zero when the step does not read this memory
   * - ``mem_x_core_write_address``, ``mem_x_core_write_enable``
     - out
     - core write stream, open-ended
   * - ``mem_x_core_stop``
     - out
     - one-clock pulse at the end of a step that flushes the core streams
   * - ``mem_x_core_ready``
     - in
     - the core read stream is prefetched, or the step reads nothing here

The sequencer registers ``mem_x_port_ready`` and ``mem_x_core_ready`` before
its state logic and looks at them only after a settle count of five clocks,
which begins with the start or stop of their stream. The bridge drops both flags in the clock after a start, so a
flag left high by the stream before is never taken for the new one. The
write full flag is used as it arrives, because the bridge raises it only two
words early and a registered copy would let a push overrun the FIFO.
