Host port
=========

You reach the prototype through a USB 3 FIFO bridge in its 32-bit synchronous
FIFO mode (the FT601 245 mode). The bridge drives ``usb_clk`` at 100 MHz and
moves one 32-bit word per clock in either direction. The host sends packets of
32-bit words and the FPGA answers every packet with one response. Register
packets become APB transfers on ``core_clk``, memory packets go to the host
clients of the two SDRAM bridges, and trace packets read the trace buffer.

Bridge pins
-----------

Every pin is registered in its PIO on ``usb_clk``. A data pin holds its
input, output and tristate registers, and a byte-enable pin its output and
tristate registers. The registers of one pin share the port reset and have no
clock enable, because the PIO has one of each. They are ECP5 cells with the
global set/reset enabled, so the bus is released from configuration onwards,
before ``usb_clk`` runs. The port keeps a second ``rd_n`` register in the fabric
for its own logic.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``usb_clk``
     - in
     - 100 MHz clock from the bridge, on ball W2 into the USB PLL
   * - ``usb_data[31:0]``
     - in/out
     - data, driven by the bridge while ``usb_oe_n`` is low
   * - ``usb_be[3:0]``
     - in/out
     - byte enables, all ones when the FPGA drives them
   * - ``usb_rxf_n``
     - in
     - low while the bridge holds a word for the FPGA
   * - ``usb_txe_n``
     - in
     - low while the bridge can take a word from the FPGA
   * - ``usb_rd_n``
     - out
     - low to take a word from the bridge
   * - ``usb_wr_n``
     - out
     - low to hand a word to the bridge
   * - ``usb_oe_n``
     - out
     - low to let the bridge drive the bus
   * - ``usb_siwu_n``
     - out
     - held high

The bridge transfers a word at every rising edge of ``usb_clk`` at which both
its flag and the FPGA strobe are low, that is ``usb_rxf_n`` and ``usb_rd_n``
for a read and ``usb_txe_n`` and ``usb_wr_n`` for a write. Because the FPGA
sees the flags one clock late and its strobes reach the pins one clock late, a
word can be offered after the bridge has become full. The FPGA keeps the last
two words it offered and offers them again when it sees that they were
refused. This is correct only if ``usb_txe_n``, once high, stays high for at
least two clocks, which holds for the FT601 because it deasserts the flag
only after the USB host has emptied a whole buffer. The figure is assumed and
is marked so in the interface budget.

The bus turns around through one idle clock with ``usb_oe_n`` high before the
FPGA drives it and one idle clock after ``usb_oe_n`` rises before the FPGA
takes it. A read stretch lasts while the bridge has words and the receive
buffer has room, and a write stretch while responses are waiting. When both
directions have work, the port switches after 64 words so that neither
direction waits long.

The packet engine exchanges words with the bridge port through a two-word
register stage in each direction. The port's ``rx_ready`` and ``tx_valid``
and the engine's own valid and ready flags therefore all come from registers.
A received word reaches the engine, and a response word reaches the port, one
``usb_clk`` clock later than it would without the stage.

Packets
-------

Every packet starts with a header word. The host may send the next packet
before the response to the last one arrives, and the responses come back in
the order of the packets.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - tag, returned unchanged in the response
   * - 15:0
     - count

.. list-table:: Packets
   :header-rows: 1

   * - Opcode
     - Packet
     - Words after the header
     - Response payload
   * - 0x01
     - register write
     - address, then count data words
     - none
   * - 0x02
     - register read
     - address
     - count data words
   * - 0x03
     - memory write
     - memory address, length, then length data words
     - none
   * - 0x04
     - memory read
     - memory address, length
     - length data words
   * - 0x05
     - trace read
     - first entry, number of entries
     - two words per entry

A register packet accesses count registers (1 to 65,535) at the byte address
in bits 15:0 of its address word and the following addresses, four bytes
apart. The address must be a multiple of four, bits 31:16 must be zero, and
the last address must not pass 0xFFFC.

A memory address word selects SDRAM A with bit 31 clear and SDRAM B with bit
31 set, and gives the word address in bits 22:0. Bits 30:23 must be zero. The
length word gives the number of words in bits 23:0, from 1 to 8,388,608, and
the last word must not pass word address 0x7FFFFF. Bits 31:24 must be zero.
The count field of the header is not used and must be zero.

A trace read returns the entries from the first entry given (0 to 12,287) on,
where entry 0 is the oldest entry of the last capture. The number of entries
is 1 to 12,288, and the last entry must not pass the number of entries that
the capture holds (``TRACE_COUNT``). Each entry comes as two words, bits 31:0
of the probe word first and then bits 35:32 in bits 3:0 of the second word,
with bits 31:4 zero. The count field of the header must be zero.

Responses
---------

A response is the header word of its packet, unchanged, then the payload and
then a status word. Its length therefore depends only on the packet, so you
can always find the next response.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:8
     - number of registers, memory words or trace entries transferred without error
   * - 7:0
     - status code

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - OK
     - every item was transferred
   * - 0x01
     - BAD_OPCODE
     - the header word was not one of the packets above
   * - 0x02
     - BAD_ARGUMENT
     - an address, count or length field broke the rules above. Nothing was transferred
   * - 0x03
     - SLAVE_ERROR
     - at least one APB transfer ended with PSLVERR
   * - 0x04
     - BUS_DOWN
     - ``core_clk`` was in reset, or its crossing had not yet reopened
   * - 0x05
     - MEMORY_DOWN
     - the SDRAM bridge's own clock domain was in reset or was reset during the transfer
   * - 0x06
     - TRACE_BUSY
     - the trace unit was not stopped when the read began, or was armed during it

A packet with a bad argument is answered without payload. The data words of a
register write or a memory write with a bad argument are read and dropped, so
the next header is still found. The count or length fields used for this are
bits 15:0 of the header and bits 23:0 of the length word.

When an item fails for one of the codes 0x03 to 0x06, the port goes on with
the packet, so the response keeps its length. A read returns zero for every
item that failed, and the status code is the first failure of the packet.

A header word with an unknown opcode is answered with that word itself, as the
header, and a status word of BAD_OPCODE, and the next word is taken as a new
header. If the host loses its place in the stream, it must stop sending, drain
the responses, and send single register reads until the responses match
again.

Register bus
------------

Register packets cross from ``usb_clk`` to ``core_clk`` one register at a
time through a request handshake and a response handshake. On ``core_clk`` an
APB3 master runs each access as a setup clock and one or more access clocks,
waiting for PREADY. Register writes reach the APB in packet order, and a read
that follows a write to the same register returns the written value.

.. list-table:: APB address map
   :header-rows: 1

   * - Byte address
     - Block
     - Clock
   * - 0x0000 to 0x0FFF
     - core registers
     - ``core_clk``
   * - 0x1000 to 0x1FFF
     - shell registers, crossed to ``sys_clk``
     - ``sys_clk``
   * - 0x2000 to 0x20FF
     - trace registers
     - ``core_clk``
   * - 0x2100 to 0x21FF
     - root enable and abort registers
     - ``core_clk``
   * - any other
     - none, PSLVERR
     -

The shell registers answer with PSLVERR, at once, while ``sys_clk`` is in
reset or the crossing to it has not reopened. The register tables are in the
shell register map.

Memory access
-------------

A memory packet is handed to the host client of the SDRAM bridge it selects
as one request with a word address and a length. The bridge takes the write
data and returns the read data in address order through its own crossing
FIFOs on ``usb_clk``. The response of a memory write comes once its last
word is in the bridge's host write FIFO (64 words), which can be before the
words are in the memory. The bridge writes them before any other burst once
it has taken the write, so a read that follows returns them, and an arm that
follows a write to SDRAM A waits in ARMED until they are written (Interface,
Requests that meet). During replay and capture the port streams own both
memories, so a memory packet waits until capture has ended. If the bridge's
``sys_clk`` side is in reset when the request is due, the packet gets
MEMORY_DOWN at once. If the reset comes during the transfer, the remaining
write words are dropped and the remaining read words come back as zero.

The port writes a word into a bridge only while that bridge's
``host_wr_ready`` is high, and it never looks at the room of the FIFO in any
other way. ``host_wr_ready`` is a register in the bridge that is high while
the host write FIFO (64 words) holds at most 62 words and its write half is
open. The level that the flag reads at an edge counts every word written up to
the edge before, so the word written at the same edge is not yet in it. A word
written at the next edge on the strength of the flag then brings the FIFO to
at most 62 + 1 + 1 = 64 words, and the FIFO is never written while full. The
two words of slack are the price of the register. The bridge testbench writes
at full rate while the core streams hold back the drain, fills the FIFO to 64
words and fails on any write into a full FIFO, and the top-level testbench
checks both bridges in the same way.

The port takes ``host_up`` of the selected bridge through a register, so
it sees a memory crossing close or reopen one ``usb_clk`` clock after the
bridge does. No word passes in that clock, because the bridge's host ports
refuse transfers from the edge on which ``host_up`` falls. ``host_wr_ready``
is cleared by the reset of the bridge's host link and so falls on that same
edge. For a memory packet the crossing therefore reopens within four clocks of
the slower side and one more ``usb_clk`` clock. The memory contents count as lost after a ``sys_clk`` reset in any case. A
``usb_clk`` reset must make the bridge drop a host transfer in progress,
because the packet that started it is lost with the reset.

Trace capture
-------------

The trace unit stores the 36-bit probe word of the core, selected by the
core's ``PROBE_SEL`` register, in a ring of 12,288 entries (24 block RAMs)
on ``core_clk``. You arm it through ``TRACE_CTRL``. From the arm on it stores
one entry every core clock, or only in the clocks in which the core is enabled
if ``TRACE_CONFIG`` asks for it. It first stores the pre-trigger depth set in
``TRACE_PRE``, then looks for the trigger condition chosen in
``TRACE_CONFIG``, stores the rest of the ring from the trigger on and stops.

The probe word and the trigger inputs come from deep logic in the core, so
the unit registers them, and the trigger compare, before it uses them. Every
entry and every trigger condition is therefore two core clocks older than the
clock in which the unit stores it. An arm, a stop and trigger now take effect
at once.

When the unit has stopped, ``TRACE_COUNT`` gives the number of entries held
and ``TRACE_TRIGGER_INDEX`` the entry at which the trigger was seen, counted
from the oldest entry. ``TRACE_TIME`` holds the value that a free-running
48-bit ``core_clk`` counter had in the clock in which the core presented the
trigger entry. The counter is cleared by a core clock reset.

The trace buffer is read on ``usb_clk`` through the second port of the block
RAMs. The port reads only while the unit is stopped, so the buffer and the
count do not change during the read. The stopped state is registered on
``core_clk`` and reaches ``usb_clk`` through a two-flop synchronizer. While
it is seen there, the entry count and the ring position of the oldest entry
are copied into ``usb_clk`` registers, and the port acts on the stopped state
one clock later, so it never uses a count older than the flag. Arming the
unit during a read ends that read with TRACE_BUSY.

Resets
------

Each clock domain has its own reset. The table gives what a reset of one
domain alone does to the host port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the host port
   * - ``usb_clk``, also from a USB PLL lock loss
     - The packet in progress and its response are lost. The port stops
       reading the bridge during the reset, so words that the host sent
       after the lost packet are read afterwards as new headers. The host
       must flush its bridge pipes before it sends again. Register writes
       already handed to ``core_clk`` complete, and their responses are
       dropped.
   * - ``core_clk``
     - A register access in flight, and every access until the crossing has
       reopened, ends with BUS_DOWN. Memory and trace packets are not
       affected, but a trace read ends with TRACE_BUSY because a core
       clock reset clears the trace unit.
   * - ``sys_clk``
     - Shell register accesses end with PSLVERR (SLAVE_ERROR) until the
       crossing has reopened. Memory packets end with MEMORY_DOWN.

When the bridge stops its clock, the USB PLL loses lock and the lock loss
resets the ``usb_clk`` domain at once, with the effects above. The reset is
released two ``usb_clk`` edges after the PLL has locked again, which takes
far longer on the device than in the models, and the port reads nothing
until then. The pin registers have synchronous set and clear, so they take their
reset values only on a ``usb_clk`` edge. If CLKOP stops with the bridge
clock, RD#, WR# and OE# keep their last values until the first edge after
the restart. The bridge can therefore move a word at its first edges after
a restart, and that word belongs to the lost packet. You must flush the
bridge pipes after a clock stop as after any ``usb_clk`` reset.

An access that is in flight when a reset comes may have taken effect or not,
but it is never performed twice, because a reset clears both halves of every
crossing. A crossing reopens within four clocks of the slower side after both
of its resets have been released. Until then the side that is not in reset refuses
transfers, and the port reports this with the codes above, so a packet never
waits for a domain in reset.
