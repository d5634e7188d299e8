SDRAM speed bridges
===================

Each SDRAM has its own bridge, ``shell_sdram_bridge``, on ``sys_clk``. The
bridge holds the SDR SDRAM controller ``shell_sdram_ctrl`` and three clients
in priority order: the port stream of the sequencer, the core streams and the
host. The controller moves one burst at a time, and every burst stays inside
one 256-word row. The core streams reach ``core_clk`` and the host client
reaches ``usb_clk`` through crossing FIFOs. Bridge A carries the tones and the
transmit samples, bridge B the capture, the result and the burst header.

Memory and controller
---------------------

The controller drives a 32-bit SDR SDRAM of 4 banks, 8,192 rows and 256
columns (8 Mi words, 32 MB) at CAS latency 3 with full-page bursts. A word
address maps to the memory as follows.

.. list-table::
   :header-rows: 1

   * - Address bits
     - SDRAM
   * - 22:10
     - row
   * - 9:8
     - bank
   * - 7:0
     - column

A burst opens its row if needed, issues READ or WRITE at the first column and
stops with BURST TERMINATE after its last word. The controller compares the
row of an accepted burst with the open row in the clock after the accept. The row stays open for the
next burst, and a burst to any other row precharges all banks first. Every
AUTO REFRESH is preceded by a precharge of all banks. The timing parameters
in clocks, the refresh interval and the power-up wait are derived in the
interface budget.

After a ``sys_clk`` reset the controller waits 24,576 clocks (200 µs), then
issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER with
the word 0x037 (CAS latency 3, sequential, full page). Bursts are accepted
once this has ended.

Every SDRAM pin is registered in its IOLOGIC: output registers for the
commands, the address, the bank, DQM and the write data, a tristate register
for the data output enable, and an IDDRX1F behind a DELAYF for the read data.
The SDRAM clock is ``sys_clk`` forwarded inverted through an ODDRX1F, so the
SDRAM samples its inputs half a clock after the pin registers launch them,
whichever edge the ``sys_clk`` divider started on.

The pin registers take their reset in six groups: the commands with CKE, the
bank and DQM, the address, and each data byte. Every group has a reset
register of its own, set asynchronously with the ``sys_clk`` reset and
released one clock after it. The pins therefore show NOP from the first clock
of the reset, and no single net has to reach all 56 pins on the edge of the
die.

Read data
~~~~~~~~~

``READ_CAPTURE`` selects the sampling point of the first word in half
clocks after the READ command leaves the pin registers: even values take the
IDDRX1F rising-edge sample, odd values the falling-edge sample.
``READ_DELAY`` sets the DELAYF of every data pin in taps. A write to
``READ_DELAY`` steps the delay lines one tap every four clocks until they
reach the new value. The reset values, 9 half clocks and 114 taps, come from
the interface budget.

Clients
-------

The bridge chooses the next burst in this order.

1. A host write that has already been accepted, until its last word is in the
   memory. No other client reads around it.
2. The port stream, while one runs. Core and host bursts wait. The port stream
   also waits for a core write stream that is draining.
3. The core read and write streams, taking turns.
4. The host transfer.

A client asks for a burst when it has at least its threshold of words or room
(128 for the port and the core, 32 for the host), or when only the row end or
the end of its stream limits the burst. A burst never runs past the room in
the FIFO that receives its words or past the words waiting in the FIFO that
supplies them, because the bridge reserves the words of every burst in flight.

.. list-table:: FIFOs
   :header-rows: 1

   * - FIFO
     - Words
     - Clocks
     - RAM
   * - port stream, read or write
     - 512
     - ``sys_clk``
     - one PDPW16KD with output register
   * - core read stream
     - 512
     - ``sys_clk`` to ``core_clk``
     - one DP16KD
   * - core write stream
     - 512
     - ``core_clk`` to ``sys_clk``
     - one PDPW16KD with output register
   * - host read
     - 64
     - ``sys_clk`` to ``usb_clk``
     - one PDPW16KD with output register
   * - host write
     - 64
     - ``usb_clk`` to ``sys_clk``
     - one PDPW16KD with output register

Every FIFO that is read on ``sys_clk`` or ``usb_clk`` reads through the
output register of its block RAM. A word for the memory is popped one clock
after its take, leaves the output register one clock later and passes a
register behind the write data multiplexer, so it reaches the controller three
clocks after the take. The block RAMs are placed far from the data pins, and
this register keeps the multiplexer out of the long route to them. The
controller delays its commands by four fabric registers to match. A
read stream passes a three-word show-ahead stage (``lib_prefetch``) on its way
to the sequencer, and the host read words pass one on ``usb_clk``, so
``port_rd_valid``, ``port_rd_data``, ``host_rd_valid`` and ``host_rd_data``
come straight from registers. A word written into the host read FIFO raises
``host_rd_valid`` six or seven ``usb_clk`` edges later, two more than the
crossing alone takes. The host stage is reset with the ``usb_clk`` half of the
host crossing, so it drops its words on the same edge as the FIFO.

Stream set-up
~~~~~~~~~~~~~

The bridge registers ``port_start``, ``port_stop``, ``core_start`` and
``core_stop`` at its boundary, together with the address, length and flags
that are sampled with them, so the stream state changes on the second clock
edge after the pulse. Two things still act on the pulse itself. The port FIFO
is flushed from it, and ``port_ready`` and ``core_ready`` are held low in the
two clocks after a start and show the new stream from the third. The
sequencer reads them no sooner than the fourth clock after its start. A host
request is not taken in the clock of ``port_start`` or the clock after it.

The flush resets the port FIFO in the first clock after ``port_start``. The
port FIFO is the dual-clock FIFO of the crossings with both halves on
``sys_clk``, and the flush passes through its reset handshake. The reset
synchronizers release the pointers in the fourth clock, and each half opens
two clocks later, once its two-flop synchronizer has seen the other half
released. ``port_wr_full`` of a write stream therefore falls in the sixth
clock after ``port_start``, the first clock in which a push is accepted. A
push in an earlier clock finds ``port_wr_full`` high, sets the overflow event
and is dropped. For a read stream ``port_wr_full`` stays high.
``port_rd_valid`` falls in the second clock after ``port_start`` and rises
again with the first word of the new stream, so a pop in the first clock
still takes a word of the old stream.

No burst of a stream is chosen in the clock of its start or stop pulse or in
the three clocks after it, while the candidate stages still hold the old
stream state. A burst that would have been chosen from the old state in the
clock of the pulse is therefore not offered, and the bridge chooses again from
the new state from the fourth clock. A burst that the controller accepted up
to the clock of the pulse is in flight and finishes detached, as described
under Resets. The core write burst in flight at ``core_stop`` or at a
``core_start`` during a drain stays attached, because its stream drains.

Port stream
~~~~~~~~~~~

A read stream (replay) is ready once 384 words, or all of a shorter stream,
are in its FIFO. The memory is released to the other clients when the last
word has been fetched. The words still in the FIFO stay there for the
sequencer. A write stream (capture or header) is ready again when every word
pushed has been written to the memory.

Core streams
~~~~~~~~~~~~

A step sets up one read stream by base address and word count and one
open-ended write stream by base address. The read stream is prefetched (384
words, or all of a shorter stream) before ``core_ready`` rises, so the core
is released with a full FIFO. The core side is show-ahead, and the shell
stalls the core through its root enable while a FIFO it reads is empty or one
it writes is full. Because that enable is registered, the bridge also gives
two flags from its FIFO level registers: ``core_rd_low`` (one word or less to
read) and ``core_wr_high`` (511 words or more, or the FIFO full). The
sequencer section derives the slack they give.

At ``core_stop`` the read stream ends and its FIFO is emptied. The write
stream drains: every word is written until no new word has arrived for 16
clocks, because the last words of a step cross from ``core_clk`` after the
step's end has reached the sequencer. ``core_ready`` stays low while the
stream drains. A ``core_start`` given during a drain takes effect after it.

Host transfers
~~~~~~~~~~~~~~

The host port hands over one request (write flag, word address and length)
through a handshake crossing. The bridge takes a request only when no other
host transfer is in progress and no port stream runs, so a memory packet
waits during replay and capture. A host write ends when its last word is in
the memory, and the next request is taken only then, so a read that follows a
write returns the written data.

Bandwidth and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~

During replay the sequencer takes two words every four clocks, which is
0.5 words a clock (1.966 Gb/s of the 3.932 Gb/s peak). Capture writes at the
same rate. A full row of 256 words costs about 26 clocks besides its data:
precharge and tRP (4), activate and tRCD (4), the read pipeline to the last
word (10), the terminate, the choice of the next burst and its row compare
(6 to 9, because a waiting candidate is offered on every other clock). The
stream therefore runs at about 0.91 words a clock, or 0.83 with bursts of 128
words.

The longest gap in the data comes when a refresh falls between two rows:
precharge, tRP, refresh and tRFC (14 clocks) and the row change (26 clocks),
about 40 clocks in all. The sequencer takes 20 words in that time. A read
stream asks for a burst as soon as 128 words are free, and the burst's first
word arrives about 15 clocks later, so its FIFO holds at least about
512 - 128 - 20 - 8 = 356 words while words remain to be fetched, and never
runs dry. A depth of 256 would already cover the gap. The depth is 512
because a block RAM holds 512 words of 36 bits in any case. The
show-ahead stage holds up to three more words, which ``PORT_LEVELS`` does not
count. The testbench reads the lowest level from ``PORT_LEVELS`` after the
replay.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``sys_clk``
     - From the first clock of the reset the pins show NOP with CKE high, every
       DQM high and the data bus released, so a burst the SDRAM is still
       running writes nothing and drives nothing. After the reset the
       controller initialises the SDRAM again. Refresh stops during the reset
       and the open row stays open until the precharge, so the contents count
       as lost and ``EVENTS`` bit 0 is set. Every stream and host transfer
       ends, and the core and host sides refuse transfers until their
       crossings reopen.
   * - ``core_clk``
     - The core FIFOs are emptied on both sides and the core streams end. A
       core burst in flight finishes detached. The port stream and the host
       are not affected. A new step needs ``core_start``.
   * - ``usb_clk``
     - The host FIFOs and the request crossing are emptied on both sides and
       the host transfer in progress is dropped. The port stream and the core
       streams are not affected.

A burst whose client is stopped or reset while it runs finishes detached: its
read words are dropped and the rest of a write burst is written with every
DQM high, so the memory keeps its old contents there. Each crossing refuses
transfers while either of its sides is in reset and reopens within four clocks
of the slower side, as the clock-domain crossings section gives.

Ports
-----

.. list-table:: Sequencer ports, ``sys_clk`` (``mem_a_*`` and ``mem_b_*`` at the top level)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``port_start``
     - in
     - 1
     - one-clock pulse that starts a port stream with the values below and
       empties the port FIFO
   * - ``port_write``
     - in
     - 1
     - 1 for a write stream, 0 for a read stream
   * - ``port_address``, ``port_length``
     - in
     - 23, 24
     - first word address and length in words, sampled with ``port_start``
   * - ``port_stop``
     - in
     - 1
     - one-clock pulse that ends the stream and drops the words left
   * - ``port_ready``
     - out
     - 1
     - read stream prefetched, or write stream idle with every word written.
       Low until the SDRAM is initialised
   * - ``port_rd_valid``, ``port_rd_data``, ``port_rd_pop``
     - out, out, in
     - 1, 32, 1
     - show-ahead read data. A pop while not valid sets the underflow event
   * - ``port_wr_push``, ``port_wr_data``, ``port_wr_full``
     - in, in, out
     - 1, 32, 1
     - write data, taken when not full. A push while full sets the overflow
       event and is dropped
   * - ``core_start``
     - in
     - 1
     - one-clock pulse that sets up the core streams of a step
   * - ``core_read_address``, ``core_read_length``
     - in
     - 23, 24
     - core read stream, length zero for none
   * - ``core_write_address``, ``core_write_enable``
     - in
     - 23, 1
     - core write stream, open-ended
   * - ``core_stop``
     - in
     - 1
     - one-clock pulse at the end of a step: ends the read stream and drains
       the write stream
   * - ``core_ready``
     - out
     - 1
     - the read stream is prefetched (or absent) and no drain is running

.. list-table:: Core ports, ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_rd_empty``, ``core_rd_data``, ``core_rd_pop``
     - out, out, in
     - 1, 32, 1
     - show-ahead head of the core read FIFO
   * - ``core_wr_full``, ``core_wr_push``, ``core_wr_data``
     - out, in, in
     - 1, 1, 32
     - core write FIFO

.. list-table:: Host ports, ``usb_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``host_req_write``, ``host_req_address``, ``host_req_length``
     - in
     - 1, 23, 24
     - request, held with ``host_req_valid``
   * - ``host_wr_valid``, ``host_wr_ready``, ``host_wr_data``
     - in, out, in
     - 1, 1, 32
     - write words of the request in address order. ``host_wr_ready`` is a
       register, high while the host write FIFO has room for two words
   * - ``host_rd_valid``, ``host_rd_ready``, ``host_rd_data``
     - out, in, out
     - 1, 1, 32
     - read words in address order
   * - ``host_up``
     - out
     - 1
     - the crossing to ``sys_clk`` is open

The pins are ``sdram_clk``, ``sdram_cke``, ``sdram_ras_n``, ``sdram_cas_n``,
``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]`` and
``sdram_dq[31:0]``. The board ties chip select low. The register block sits
on the shell's local bus (``reg_select``, ``reg_read``, ``reg_write``,
``reg_offset``, ``reg_wdata`` and ``reg_rdata``, timed as the shell registers
section gives). A write is decoded into flip-flops and takes effect on the
third clock after its strobe.

Registers
---------

The blocks start at 0x1300 (bridge A) and 0x1400 (bridge B).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``STATUS``
     - RO
     - 0x02
     - 0: SDRAM initialised, 1: contents lost (``EVENTS`` bit 0), 2: port
       stream running, 3: core read stream running, 4: core write stream
       running, 5: core write stream draining, 6: host transfer running
   * - 0x04
     - ``EVENTS``
     - W1C
     - 0x01
     - 0: contents lost, set by every ``sys_clk`` reset, 1: port read
       underflow, 2: port write overflow, 3: core pop while empty, 4: core
       push while full
   * - 0x08
     - ``READ_DELAY``
     - RW
     - 114
     - 6:0, DELAYF taps of the read data
   * - 0x0C
     - ``READ_CAPTURE``
     - RW
     - 9
     - 3:0, first-word sampling point in half clocks, limited to 6 to 11.
       A value outside is stored and read back as the nearer limit
   * - 0x10
     - ``WORDS_READ``
     - RO
     - 0
     - words read from the SDRAM, wrapping
   * - 0x14
     - ``WORDS_WRITTEN``
     - RO
     - 0
     - words written to the SDRAM, wrapping
   * - 0x18
     - ``ROW_MISSES``
     - RO
     - 0
     - bursts that found their row closed, that is ACTIVATE commands
   * - 0x1C
     - ``REFRESHES``
     - RO
     - 0
     - AUTO REFRESH commands after initialisation
   * - 0x20
     - ``PORT_LEVELS``
     - RO
     - 0x03FF_0000
     - 9:0 highest port FIFO level, 25:16 lowest level of a read stream
       between its prefetch and its last fetch
   * - 0x24
     - ``CORE_LEVELS``
     - RO
     - 0
     - 9:0 highest core read FIFO level, 25:16 highest core write FIFO level,
       both as ``sys_clk`` sees them
   * - 0x28
     - ``HOST_LEVELS``
     - RO
     - 0
     - 6:0 highest host read FIFO level, 22:16 highest host write FIFO level
   * - 0x2C
     - ``CONTROL``
     - W1
     - 0
     - 0: clear the counters and levels at 0x10 to 0x28 to their reset
       values, so the lowest level in ``PORT_LEVELS`` reads 0x3FF again. The
       clear acts on the third clock after the local-bus write strobe, and
       the words and events of that clock count after it

Timing
------

The bridge is timed alone with ``make sdram-timing``. The harness
``tb/sdram/ooc_harness.sv`` feeds every input, resets included, from shift
registers on the input's own clock and folds every output into registers, so
no input is a constant that folds logic away. The pin primitives are plain
registers (``FPGA_PRIMITIVES = 0``), because an out-of-context run has no pads,
and the block RAMs are the real primitives. Each clock is constrained a third
above its rate (``sys_clk`` 164 MHz, ``core_clk`` 65 MHz, ``usb_clk`` 133 MHz),
and nextpnr-ecp5 (``--85k --package CABGA554 --speed 7 --out-of-context``)
runs seeds 1 to 4 side by side. The target is met when seed 1 and at least one
other seed meet every clock.

.. list-table:: ``sys_clk`` in the harness, MHz (target 164), commit 944f1fb
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - Achieved
     - 165.3
     - 167.6
     - 175.2
     - 177.7

Every seed meets every clock, so the target is met. ``core_clk`` reaches
144.1 MHz or more and ``usb_clk`` 214.1 MHz or more on every seed. The
``sys_clk`` margin of seed 1 is 0.8%, and the figures move by several MHz
between neighbouring netlists. ``make sdram-ooc`` still times the controller
alone.

The flow must read the ECP5 cell library (``cells_sim_ecp5.v``) as
blackboxes before the RTL, because ``BB``, ``OFS1P3IX`` and ``OFS1P3JX`` are
declared there and not in ``cells_bb.v``.

``make sdram-pack-check`` places one bridge on the SDRAM A sites of the pin
plan, with its other ports fed from a shift register, and routes it on two
seeds. All 56 pins pack their registers into the IOLOGIC, and ``sys_clk``
reaches 150.4 MHz and 160.9 MHz against 122.88 MHz (commit 944f1fb). The
full image was last placed and routed with an earlier version of the bridge.

Verification
------------

``make sdram-test`` runs ``tb/sdram`` with the SDRAM model
``tb/models/sdram_model.sv`` in both phases of the ``sys_clk`` divider and in
the fast, typical and slow corners of the interface budget. The model checks
every command against the bank state, tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC
and tMRD, the power-up wait and the initialisation order, the mode word, and
the setup and hold times of every input. It drives read data only from tAC
after one clock edge to tOH after the next, with random data in between, so
a wrong ``READ_DELAY`` or ``READ_CAPTURE`` reads wrong words. A late refresh
or a row held open past tRAS max clears its contents, and the testbench
allows one of each per ``sys_clk`` reset only.

.. list-table:: Testbench checks
   :header-rows: 1

   * - Check
     - Covers
   * - initialisation
     - power-up wait, precharge, eight refreshes, mode word, contents-lost event
   * - host write and read back
     - 1,000 words across rows and banks, and single words at row ends
   * - replay
     - 12,288 words at two words every four clocks with about 40 refreshes,
       no underflow, lowest FIFO level
   * - capture and header
     - 12,288 words at full rate and 16 words, read back through the host
   * - core streams
     - 6,000 words read and 5,000 written with 30% random stalls, host traffic
       alongside
   * - ``core_clk`` reset
     - in mid-step: refusal during the reset and in the first clock after it,
       host traffic intact, streams closed, the next step correct
   * - ``usb_clk`` reset
     - in mid-read: refusal during the reset, a request in the first clock
       after it served correctly
   * - ``sys_clk`` reset
     - in mid-replay: NOP with DQM high and the bus released from the first
       clock, precharge and initialisation again, contents-lost event, a
       capture started in the first clock after the reset written correctly
   * - ready hold-off
     - ``port_ready`` and ``core_ready`` low in the two clocks after every
       start
   * - pulse around a burst choice
     - ``port_stop`` of a capture, ``core_stop`` of a core write stream and a
       second ``port_start`` of a replay, moved clock by clock across the
       first burst choice that the stream would make, until every clock from
       3 before to 3 after it is covered. Every write in the range must carry
       the word pushed for its address, the range must hold old or pushed
       words only, every drained core word must be written, and the second
       replay must read its own words
   * - statistics clear
     - port underflow and overflow in each clock from 2 before to 2 after a
       ``CONTROL`` clear, a core underflow swept across a clear, each
       required in ``EVENTS``
   * - model
     - no violation, no bus contention, one late refresh per ``sys_clk`` reset
   * - wrong read delay
     - ``make sdram-test-bad-delay`` runs with ``READ_DELAY`` = 0 in the fast
       corner and must fail

``make sdram-mutants`` plants twenty faults in copies of the controller and
the bridge (timing parameters one clock short, a late refresh, the CAS
latency, the initialisation, the capture point, the read masks, the read
drain, the pin reset values, a pin reset one clock late, the burst
reservation, the ready hold-off after a start, a burst chosen in the clock of
a pulse, unmasked detached write words and events dropped by a clear) and
fails unless the testbench catches each. Two of them are
equivalent and stay listed: the controller never precharges sooner than six
clocks after an activate or three after the last write word, so shortening
tRAS or tWR by a clock changes no command.
