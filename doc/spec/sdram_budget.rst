SDRAM interface timing budget
=============================

Each SDRAM runs on ``sys_clk`` at 122.88 MHz, a period T of 8.138 ns. The
SDRAM clock is ``sys_clk`` forwarded inverted through an ODDRX1F, so its
rising edge leaves the FPGA half a period after the pin registers launch the
commands, the address, DQM and the write data. All times below are taken
from the ``sys_clk`` edge at the IOLOGIC of the pins. Figures marked
*assumed* are not from a data sheet of the fitted parts and must be checked
against the board and the SDRAM chosen. They are the figures the testbench
uses for its fast, typical and slow corners.

Figures
-------

.. list-table:: FPGA and board
   :header-rows: 1

   * - Figure
     - Min
     - Max
     - Source
   * - IOLOGIC register to pad, LVCMOS33 8 mA fast (t\ :sub:`out`)
     - 2.5 ns
     - 4.0 ns
     - assumed
   * - skew between the clock pad and any command or data pad
     - -0.4 ns
     - +0.4 ns
     - assumed, same bank and same clock tree
   * - board flight, each direction
     - 0.3 ns
     - 0.6 ns
     - assumed, 5 to 10 cm
   * - pad to IDDRX1F input, without the delay line (t\ :sub:`in`)
     - 0.8 ns
     - 1.5 ns
     - assumed
   * - DELAYF insertion and step
     - 0.1 ns
     - 25 ps a tap
     - assumed
   * - IDDRX1F setup and hold
     - 0.3 ns
     - 0.3 ns
     - assumed

.. list-table:: SDRAM, -6/-7 class, 32 bits, CAS latency 3 (all assumed)
   :header-rows: 1

   * - Figure
     - Value
   * - access time from clock, t\ :sub:`AC`
     - 5.4 ns max
   * - output hold from clock, t\ :sub:`OH`
     - 2.5 ns min
   * - input setup and hold, t\ :sub:`IS` and t\ :sub:`IH`
     - 1.5 ns and 0.8 ns
   * - clock period at CAS latency 3, t\ :sub:`CK`
     - 7.5 ns min
   * - t\ :sub:`RCD`, t\ :sub:`RP`
     - 20 ns each
   * - t\ :sub:`RAS`
     - 42 ns min, 100 µs max
   * - t\ :sub:`RC`, t\ :sub:`RFC`
     - 70 ns each
   * - t\ :sub:`WR`, t\ :sub:`RRD`
     - 15 ns, 14 ns
   * - t\ :sub:`MRD`
     - 2 clocks
   * - refresh
     - 8,192 rows in 64 ms, one AUTO REFRESH every 7.8 µs
   * - power-up
     - 100 µs of stable clock before the first command other than NOP

Commands and write data
-----------------------

A command launched at edge 0 reaches the SDRAM between
t\ :sub:`out` + flight and the same plus the skew, and the SDRAM clock edge
that samples it arrives T/2 later through a pad of the same kind. With the
skew against you in each direction:

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - setup at the SDRAM
     - T/2 - 0.4 - 0.2 - t\ :sub:`IS` = 4.069 - 0.6 - 1.5
     - 1.97 ns
   * - hold at the SDRAM
     - T/2 - 0.4 - 0.2 - t\ :sub:`IH` = 4.069 - 0.6 - 0.8
     - 2.67 ns

The 0.2 ns is the difference in flight between the clock and a command trace
(assumed matched within 0.2 ns). The write data leave through the same
registers and meet the same figures. Because the SDRAM clock is made from
``sys_clk`` itself, these margins hold whichever edge the ``sys_clk`` divider
started on.

Read data
---------

Word 0 of a READ launched at edge 0 is due at the SDRAM clock edge three
clocks after the one that takes the command. It is valid at the SDRAM from
t\ :sub:`AC` after the edge before until t\ :sub:`OH` after its own edge, and
reaches the IDDRX1F after the flight, t\ :sub:`in`, the DELAYF insertion and
D, the delay of the taps. The SDRAM clock edge k lies at
T/2 + t\ :sub:`out,clk` + flight + k T.

.. list-table::
   :header-rows: 1

   * - Edge of the window
     - Arithmetic (ns)
     - Result
   * - earliest end (fast corner)
     - 4.069 + 2.8 + 3 x 8.138 + 2.5 + 0.3 + 0.8 + 0.1 + D
     - 34.98 + D
   * - latest start (slow corner)
     - 4.069 + 4.6 + 2 x 8.138 + 5.4 + 0.6 + 1.5 + 0.1 + D
     - 32.55 + D

The window at the IDDRX1F is therefore 2.44 ns wide over all corners. The
rising edge at 4 T = 32.55 ns lies before the latest start for any delay, so
the first word is taken on the falling edge at 4.5 T = 36.62 ns
(``READ_CAPTURE`` = 9 half clocks). Setup and hold then need:

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Limit on D
   * - setup
     - 32.55 + D + 0.3 <= 36.62
     - D <= 3.78 ns
   * - hold
     - 34.98 + D >= 36.62 + 0.3
     - D >= 1.94 ns

The middle of the range is D = 2.86 ns, which is 114 taps of 25 ps, the
reset value of ``READ_DELAY``. The margin is 0.92 ns (37 taps) either way.
The read data leave the IDDRX1F on the rising edge after the falling one, so
word 0 reaches the fabric five clocks after edge 0. The controller adds its
own fabric stages to this and counts the capture cycle from
``READ_CAPTURE``.

The testbench runs the same figures. With ``READ_DELAY`` = 0 the fast corner
misses the hold limit and the run fails, and a sweep of the typical corner
found the limits of D where the arithmetic puts them (22 taps and up at
``READ_CAPTURE`` = 9, 44 taps and below at 8).

Command timing in clocks
------------------------

Each minimum time is rounded up to whole clocks of 8.138 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Time
     - Clocks
     - Parameter
   * - t\ :sub:`RCD`
     - 20 ns
     - 3 (24.4 ns)
     - ``T_RCD``
   * - t\ :sub:`RP`
     - 20 ns
     - 3 (24.4 ns)
     - ``T_RP``
   * - t\ :sub:`RAS`
     - 42 ns
     - 6 (48.8 ns)
     - ``T_RAS``
   * - t\ :sub:`RC`
     - 70 ns
     - 9 (73.2 ns)
     - ``T_RC``
   * - t\ :sub:`RFC`
     - 70 ns
     - 9 (73.2 ns)
     - ``T_RFC``
   * - t\ :sub:`WR`
     - 15 ns
     - 2 (16.3 ns)
     - ``T_WR``
   * - t\ :sub:`MRD`
     - 2 clocks
     - 2
     - ``T_MRD``
   * - power-up wait
     - 200 µs, twice the 100 µs asked for
     - 24,576
     - ``INIT_CYCLES``

Only one row is open at a time, so t\ :sub:`RRD` is always met by
t\ :sub:`RC`. t\ :sub:`RAS` and t\ :sub:`RC` are never the binding limit in
practice: a precharge comes at least six clocks after its activate because of
t\ :sub:`RCD`, the burst, the write recovery or the read pipeline and the
choice of the next burst.

Refresh
-------

A refresh falls due 600 clocks (4.88 µs) after the last one. It waits for
the burst in progress, which takes at most about 285 clocks (a row change
and a 256-word read with its pipeline), and a precharge of about 5 clocks.
The next AUTO REFRESH therefore comes at most about 890 clocks (7.24 µs)
after the last, within 7.8 µs, so every row is refreshed within 64 ms. The
testbench model checks the 7.8 µs limit on every refresh.

A ``sys_clk`` reset stops refresh for its own length plus the 200 µs
power-up wait, and leaves the open row open for that time, past
t\ :sub:`RAS` max. The contents are lost in any case, which ``EVENTS`` bit 0
reports.
