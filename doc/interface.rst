Interface
=========

This document says what you see at the prototype's pins and registers. It
collects the outside view that the specification gives unit by unit, and it
states the outcome wherever two requests can meet on one address or resource.
Every figure that a test needs is given once, in the section named here.

Board ports
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Bank and standard
     - Specification
   * - Converter port A
     - receive clock, frame and two data pairs; transmit clock, frame and two
       data pairs (8 LVDS pairs)
     - 7, LVDS25
     - Converter ports
   * - Converter port B
     - the same
     - 2, LVDS25
     - Converter ports
   * - SDRAM A
     - clock, CKE, RAS#, CAS#, WE#, BA[1:0], A[12:0], DQM[3:0], DQ[31:0]
       (CS# is tied low on the board)
     - 0 and 1, LVCMOS33
     - SDRAM bridges
   * - SDRAM B
     - the same
     - 3 and 4, LVCMOS33
     - SDRAM bridges
   * - USB FIFO bridge
     - clock, DATA[31:0], BE[3:0], RXF#, TXE#, RD#, WR#, OE#, SIWU#, reset
     - 6, LVCMOS33
     - Host port
   * - Board
     - 122.88 MHz reference clock, reset, four LEDs, converter reset and
       training request
     - 0 and 1, LVCMOS33
     - Clocks and resets

The pin and bank plan gives the ball of every pin. Each converter port carries
one antenna: pair 0 carries I and pair 1 carries Q, 16 bits per sample, most
significant bit first, at 491.52 Mb/s a pair, and the frame is high for the
first eight bit times of each sample.

Host view
---------

You reach the prototype only through the USB FIFO bridge. The host port
section defines the packets (register write and read, memory write and read,
trace read), their responses and status codes. Register packets reach one APB
bus:

.. list-table::
   :header-rows: 1

   * - Byte address
     - Registers
     - Defined in
   * - 0x0000 to 0x0FFF
     - core registers
     - Canceller core, Register map
   * - 0x1000 to 0x15FF
     - sequencer, converter ports, SDRAM bridges, clocks
     - Shell registers
   * - 0x2000 to 0x21FF
     - trace, root enable and abort
     - Shell registers

An access from 0x1000 to 0x15FF crosses to ``sys_clk``, where the shell
answers it exactly four ``sys_clk`` clocks after taking it, read or write. Two
of them are the read latency of the shell's local bus, on which the blocks from
0x1100 on answer in the second clock after the read strobe (Shell registers,
Local bus).

Memory packets reach both SDRAMs at the word addresses of the memory map.

.. list-table:: Memory map (32-bit word addresses)
   :header-rows: 1

   * - SDRAM
     - Region
     - Base
     - Words
     - Word order
   * - A
     - tones
     - 0x000000
     - 17,136 per slot
     - ((slot x 14 + symbol) x 612 + tone) x 2 + antenna
   * - A
     - transmit samples
     - 0x200000
     - 30,720 per slot
     - sample x 2 + antenna
   * - B
     - capture
     - 0x000000
     - 30,720 per slot
     - sample x 2 + receive antenna
   * - B
     - result
     - 0x300000
     - 28 SBL per slot
     - ((slot x 14 + symbol) x SBL + k) x 2 + receive antenna
   * - B
     - burst header
     - 0x7FFC00
     - 16 of 1,024
     - Burst sequencer, Burst header

A sample or tone word carries I in bits 15:0 and Q in bits 31:16, both two's
complement.

Running a burst
---------------

1. Write the core registers and ``BURST_SLOTS`` and ``CAPTURE_OFFSET``.
2. Write the tones with memory packets.
3. Write modulate to ``SEQ_CTRL`` and wait for READY in ``SEQ_STATUS``.
4. Write arm and wait for CAPTURED or INVALID. After INVALID, arm again. If
   ``SEQ_EVENTS`` shows the SDRAM contents lost, go back to step 2 first.
5. Write cancel and wait for DONE.
6. Read the result and the burst header with memory packets.

The burst settings are copied at step 3 and hold until the next modulate
command. The fused state carries into the next burst.

Requests that meet
------------------

The host reaches the prototype through one packet engine, which runs one
packet at a time and one register of a packet at a time, and waits for the
response of each register access before it starts the next. Two host requests
therefore never meet. They take effect in packet order, and a read after a
write to the same register returns the written value. The tables below give
the outcome wherever a host request meets the hardware, or two hardware
requests meet, on one register, memory or unit. "Order free" means that either
outcome can occur and you must not depend on one.

.. list-table:: Registers written by you and changed by the hardware
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write of 1 to a bit of ``SEQ_EVENTS``, ``EVENTS`` of a bridge or
       ``ROOT_EVENTS`` in the clock in which the hardware sets that bit
     - The bit stays set. The event wins over its clear, so no event is lost
       between a read and the clear that follows it. ``SEQ_EVENTS`` and
       ``ROOT_EVENTS`` clear in the clock of the register access. A bridge's
       ``EVENTS`` clears on the third clock after its local-bus write strobe,
       so an event of the bridge in the two clocks before that is cleared
       with the bits that you read.
   * - ``PORT_CONTROL`` bit 0 (clear the counters) in the clock in which a
       port counts an event
     - The event is counted in the cleared counter, which reads one, so no
       event is lost to the clear. The events of the clocks before it are
       cleared. The counters take the clear in the second clock after the
       port's ``counter_clear`` input.
   * - ``CONTROL`` bit 0 of a bridge (clear the counters and levels) in the
       clock of an underflow or overflow event
     - The event is set in ``EVENTS``, and the words that move in that clock
       count in the cleared counters.
   * - ``CORE_CTRL`` bit 0 (clear request) while a clear runs, or in the
       clock in which a requested clear starts
     - The request is kept and one more clear runs after the present one.
   * - ``READ_DELAY`` or ``READ_CAPTURE`` written while a read burst runs
     - ``READ_DELAY`` moves every delay line one tap every four clocks
       towards the new value and reads back the new value at once.
       ``READ_CAPTURE`` acts on the next clock. Words of a read in flight
       are taken at the intermediate settings, so their value is order free.
       Write both while ``STATUS`` bits 2 to 6 are clear.
   * - A register read of the burst figures (``SEQ_STATUS`` to
       ``SAMPLES_CAPTURED``), a port's counters or a bridge's counters while
       a burst runs
     - Each register returns its value in the clock of its own access, and
       the registers of one packet are read at different times. The figures
       of a burst hold from CAPTURED, INVALID or DONE until the next
       modulate or arm.

.. list-table:: Settings and steps
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write to a burst setting (``BURST_SLOTS``, ``CAPTURE_OFFSET`` or
       a shadowed core register) during a step
     - The register takes the value at once and reads it back. The step goes
       on with the copy made at its modulate command, and the next modulate
       command copies the new value.
   * - A burst setting changed between modulate and arm, or between two arms
     - Arm does not copy settings, so replay, capture and cancel use the
       modulate-time values.
   * - A core register write in the core clock in which the core takes a
       modulate command
     - The copy takes the old value and the register the new one. The core
       command crosses from ``sys_clk`` on its own time, so write the core
       registers before you write modulate.
   * - A core register access while the root enable stalls the core
     - The access completes in the first enabled clock, because the core
       registers answer only when the core is enabled.
   * - ``PROBE_SEL``, ``P_INIT``, ``P_MIN``, ``P_MAX`` written during a step
     - ``PROBE_SEL`` selects the probe word at once. The clear limits are
       read when a clear runs, so a write before the clear starts is used by
       it.
   * - A clear request and a step command reaching the core in the same
       core clock
     - The step starts and the clear runs after the step has ended and fusion
       is idle. ``CORE_STATUS`` shows the clear pending.
   * - A step command after a clear request
     - If the sequencer already sees the core busy, the command is refused
       with the command-refused event. Otherwise it waits in its crossing
       until the clear has run, and the step starts then.
   * - A clear request during a step or a fusion pass
     - The clear waits until the step has ended and fusion is idle, then runs.
   * - Two windows closing in one slot
     - Both are fused in order, and the set of the later one is the one that
       takes effect.
   * - A window closing in the last slot of a burst
     - Its set takes effect two processed slots later, in the next burst.

The table below counts clocks from the strobe of a command, the ``sys_clk``
clock in which the register block passes the ``SEQ_CTRL`` write to the
sequencer (Burst sequencer, States and commands).

.. list-table:: Commands and the burst sequence
   :header-rows: 1

   * - Requests
     - Outcome
   * - Modulate, arm or cancel in a state that does not take it, or while
       the core is busy or its abort is raised
     - Ignored in every state, and the command-refused event is set.
   * - Several command bits in one write to ``SEQ_CTRL``
     - The sequencer carries out the first of modulate, arm and cancel, in
       this order, that the state takes, and drops the others without an
       event. An abort bit with a taken arm ends the burst INVALID with cause
       bit 11. An abort bit with modulate or cancel is dropped and the step
       runs.
   * - Arm while the PLL is not locked or a receive port is not aligned
     - Ignored, and the arm-refused event is set. You can arm again later.
   * - An event that invalidates the burst (``INVALID_CAUSE``) in the clock
       of the arm strobe or in the clock after it
     - An event in the strobe clock does not count. One in the clock after
       the strobe counts, so the burst ends INVALID, and a frame, FIFO,
       underflow or overflow error is counted in its counter.
   * - An invalidating event up to the clock before the one in which the
       sequencer sees the capture complete
     - The event wins and the burst ends INVALID. An event in that clock or
       later does not count against the burst.
   * - Abort in IDLE, READY, CAPTURED, INVALID or DONE
     - No effect and no event.
   * - Abort during ARMED or REPLAY
     - The burst ends INVALID with cause bit 11 and its header is written.
   * - Abort while the header is written (HEADER)
     - Ignored, and the command-refused event is set. The header is
       completed and the sequencer goes on to CAPTURED, INVALID or DONE as
       without the abort, so a valid capture can still be cancelled.
   * - Abort whose strobe comes in or after the clock of the invalidating
       event that ends ARMED or REPLAY, or in or after the clock before the
       one in which the sequencer sees the capture complete
     - Ignored, and the command-refused event is set, as in HEADER. The
       burst ends CAPTURED or INVALID as without the abort, and cause bit 11
       stays clear. An abort whose strobe comes a clock before the event
       ends the burst INVALID with both causes.
   * - Abort during MODULATE or CANCEL
     - The sequencer raises the core abort and enters IDLE with the
       step-aborted event once the core has stopped. A step command still in
       its crossing is dropped by the core. The core finishes the fusion
       pass in progress with its complete snapshot, discards the open window
       and keeps the state of the last window fused.
   * - Abort against the end of a step: the abort reaches the sequencer
       before the core's done
     - The abort wins in the sequencer, which enters IDLE with the
       step-aborted event, and the done is ignored. If the core had already
       finished, its step is complete (``SLOTS_DONE`` has counted every slot)
       and ``ROOT_EVENTS`` bit 0 stays clear. If the core was still running,
       it stops as above and bit 0 is set. Which of the two happens is order
       free. After either you must modulate again.
   * - Abort against the end of a step: the abort and the step's last
       enabled clock meet in the core
     - The abort wins. The core stops without done and the step counts as
       aborted.
   * - An abort, ``sys_clk`` reset or PLL lock loss while the core is stalled
       on an empty or full FIFO
     - The abort releases the stall. The core reads zeros and its writes are
       dropped and counted in ``DROPPED_WRITES`` until it has stopped.
   * - A converter clock loss during replay and capture
     - The burst is invalid, the core state is untouched, and the port
       realigns before an arm is accepted again.
   * - A PLL lock loss, a reference stop or any other ``sys_clk`` reset
       from the second clock after the arm strobe until the capture header
       is written
     - After the relock the burst ends INVALID with the PLL lock-loss cause,
       and its header is written once SDRAM B is initialised again. The core
       state is untouched. Arm is refused until the tones are loaded again
       and modulated.
   * - The same during a modulate or cancel step
     - The step ends aborted and the sequencer is in IDLE, with the
       step-aborted and SDRAM-contents-lost events. An aborted cancel step
       keeps the windows fused before the abort.
   * - The same in any other state, or during a memory packet
     - The sequencer returns to IDLE with the SDRAM contents lost, and the
       packet ends with MEMORY_DOWN.

.. list-table:: Memory
   :header-rows: 1

   * - Requests
     - Outcome
   * - A memory packet arriving during replay and capture
     - The packet waits until the port stream of its memory has ended, then
       runs: on SDRAM A until the last replay word has been fetched, on
       SDRAM B until the last capture word has been written.
   * - A memory read packet in progress when the replay or capture stream
       starts
     - The read stops between two bursts and goes on after the capture.
   * - A memory write packet in progress when you arm, or when the header
       is written
     - The write keeps the memory until its last word is in it, and the port
       stream of that memory waits. On SDRAM A the arm waits in ARMED until
       then, and on SDRAM B the header waits in HEADER. If the host stops
       sending in mid-packet, the sequencer waits as long. A write to
       SDRAM B that lasts into the capture holds the capture stream back,
       and the burst ends INVALID with cause bit 7 once the 512-word capture
       FIFO has filled, about 8 µs after the capture started.
   * - A memory packet during modulate or cancel
     - The core streams take turns first and the host transfer takes the
       remaining bandwidth. A host write that has started keeps the memory
       until its last word, and the core stalls meanwhile. A host write to a
       region that the step reads, or a host read of a region that it
       writes, is order free. You must not do it.
   * - A memory packet after a register write of arm
     - The arm reaches the bridge before the packet, so the packet waits for
       the capture to end if the arm was taken.
   * - A start or stop pulse of a stream in the clock in which the bridge
       chooses a burst of that stream
     - The pulse wins. No burst of that stream is chosen in the clock of the
       pulse or in the three clocks after it, and the bridge chooses again from
       the new stream state from the fourth clock. A burst that the controller
       accepted up to the clock of the pulse finishes detached: its read words
       are dropped and its remaining write words are masked, so the memory
       keeps its contents there. The write burst of a stopped core step stays
       attached, because its stream drains.
   * - A refresh falling due when a burst is chosen
     - The refresh goes first and the burst is accepted after it.

.. list-table:: Trace capture
   :header-rows: 1

   * - Requests
     - Outcome
   * - Arm, stop and trigger now in one write to ``TRACE_CTRL``
     - Arm wins over stop and stop over trigger now.
   * - Trigger now outside state 2 (waiting for the trigger)
     - Ignored. In state 2 it is kept until the next stored clock, so it is
       not lost in a stall when only enabled clocks are stored.
   * - A trigger condition in the clock of a stop
     - The stop wins and no trigger is recorded.
   * - A write to ``TRACE_CONFIG``, ``TRACE_PRE``, a mask or a value during
       a capture
     - It acts on the capture in progress from the next clock. The capture
       that results is order free, so write them while the unit is stopped.
   * - A trace read while the trace unit is capturing
     - The read ends with TRACE_BUSY and returns zero entries.
   * - An arm, or a core clock reset, during a trace read
     - The entries still to be read return zero and the read ends with
       TRACE_BUSY.

.. list-table:: Requests during and after a reset
   :header-rows: 1

   * - Requests
     - Outcome
   * - A shell register access while ``sys_clk`` is in reset or its
       crossing has not reopened, including the first clock after the reset
     - PSLVERR at once, which the packet reports as SLAVE_ERROR. The crossing
       reopens within four clocks of the slower side after both resets have
       ended.
   * - A register access while ``core_clk`` is in reset or its crossing has
       not reopened
     - BUS_DOWN. An access in flight when the reset comes may have taken
       effect or not, and is never performed twice.
   * - A memory packet while the bridge's ``sys_clk`` side is in reset, or
       a reset during the transfer
     - MEMORY_DOWN. The remaining write words are dropped and the remaining
       read words return zero.
   * - A sample offered to transmit port B while ``tx_b_clk`` is in reset,
       or in the first clock after it
     - Refused and counted as a drop until port B has locked again.
   * - A step command while ``core_clk`` is in reset
     - The sequencer returns to IDLE with the core-reset event.
   * - A ``SEQ_CTRL`` write that meets a ``sys_clk`` reset
     - The write ends with SLAVE_ERROR. A step command whose strobe comes in
       the clock of the reset or in the clock before it is dropped. An
       earlier one is closed by the reset rules of the burst sequence, so
       you read ``SEQ_STATUS`` after the relock and find IDLE or INVALID.
   * - A packet in progress when ``usb_clk`` is reset, also by a bridge
       clock stop through the USB PLL lock
     - The packet and its response are lost. A register write already handed
       to ``core_clk`` completes.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. A reset of either side of a crossing resets both halves, and
the side not in reset refuses transfers until the crossing reopens. No port
accepts a transfer while the logic behind it is in reset. The clock and reset
plan gives what a reset of each domain alone does to the others, and the host
port section gives the responses a packet receives meanwhile.

Capture offset across resets
----------------------------

The capture starts at the same offset from the replay in every burst from one
board reset to the next. A ``sys_clk`` reset or a PLL lock loss and relock
keeps it, because ``sys_clk`` restarts on the edge that rises with the
reference, the sample framing is taken from the reference, and the converter
ports keep their alignment record. What you see at the registers and in the
burst header:

.. list-table::
   :header-rows: 1

   * - Event
     - Registers and header
   * - ``sys_clk`` reset or PLL relock
     - ``PORT_STATUS`` keeps the read phase, the read-phase-moved bit and
       the slip count. The port counters clear, and the alignment that
       follows counts one realignment. ``CLOCK_STATUS`` bits 11:8 and 7:4
       give the releases that the left and right dividers needed. Header
       words 5 to 7 of the next valid burst equal those of the last valid
       burst, word 15 is zero, and offset-changed (word 2, bit 2) is low.
   * - The receive arrivals move, but not onto the kept read phase
     - The port keeps its read phase, so it hands out the same samples in
       the same sample slots. ``PORT_STATUS`` bits 11:10 and bits 5:4 of the
       alignment figure give the new arrival phase. The next valid burst
       sets offset-changed and reports the move of the arrival offset in
       word 15.
   * - The receive arrivals fall on the kept read phase
     - The port chooses a new read phase and sets read-phase-moved, which
       stays set until a board reset. The capture can move by a whole
       sample. The next valid burst sets offset-changed and reports the
       move of the arrival offset in word 15.
   * - A receive divider stays on the other edge after the last of its 8
       retries
     - ``PORT_STATUS`` keeps the slip count and sets divider-edge-moved
       (bit 6), which stays set until a board reset and is bit 3 of the
       alignment figure. The next valid burst sets offset-changed.
   * - The reference stops
     - The PLL loses lock and the relock follows as above. ``CLOCK_STATUS``
       bits 15:12 and header word 5 bits 19:16 count the stop, so the next
       valid burst sets offset-changed. The count holds at 15, and from then
       on every valid burst sets offset-changed.
   * - Board reset
     - Every figure clears. The first valid burst after it sets the
       reference figures and does not set offset-changed.

The framing holds only while the reference runs. The converter takes its
clock from the same reference, so a stopped reference is outside this
guarantee. The stop itself is flagged, because the framing count pauses while
the converter's own framing may not, and so is any number of stops between
two valid bursts.

Word 15 gives what the design can see of a move: the change of the time from
the replay of sample D to the arrival of each port's first captured sample,
in sys_clk cycles. A move of the converter's own loop from its transmit to
its receive samples cannot be seen by the FPGA.
