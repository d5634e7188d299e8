Floorplan
=========

The image is placed by nextpnr's static placer with no region constraint.
The pins are fixed by the LOCATE lines of ``constraints/sbfd_top.lpf``, and
the clock blocks follow from the pins. Four flops are fixed as well: the
``pll_clkos`` toggle and its three divider-match samples sit in slice A of
tiles X32/Y28, X33/Y28, X32/Y29 and X33/Y29, bound by ``flow/place_parity.py``
before placement, because their routes must stay inside the sample window
that the clocks section derives. Both PLLs are placed by their
reference pins, because each pin reaches only its own corner's PLL on a
dedicated route. Every unit therefore lands where
the placer puts it, and this document records where that was on seed 3,
the committed seed, of the release route (commit 6569bc2,
``runs/release-1.0``).

.. image:: ../runs/release-1.0/placement.png
   :alt: placement of seed 3 of the release route

One block of the picture is one tile, coloured by the unit that has most
cells in it, and the top of the picture is the top of the die. A tie goes to
the unit listed first in the unit table. Tiles where top-level cells or the
carry cells that nextpnr adds are in the majority are dark grey. ``make pnr``
draws the picture from the routed netlist of the committed seed and writes
the unit table beside it (``build/integrator/pnr/seed3/units.rst``). The
picture and the unit table of this document were made from the release
route's netlist by::

   python3 flow/draw_placement.py build/integrator/pnr/seed3/routed.json \
       runs/release-1.0/placement.png --table units.rst

Clock blocks and banks
----------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Place
   * - main PLL
     - upper-left corner (``EHXPLL_UL``), fed from ``ref_clk`` on its
       dedicated input (A2)
   * - USB PLL
     - lower-left corner (``EHXPLL_LL``), fed from the bridge clock on its
       dedicated input (W2, bank 6)
   * - transmit and receive edge clocks of port A
     - ECLKSYNCB of bank 7 (left side, upper half)
   * - transmit and receive edge clocks of port B
     - ECLKSYNCB of bank 2 (right side, upper half), the transmit one
       through ECLKBRIDGECS1 in the left corner
   * - word clock dividers
     - all four CLKDIVF: the two transmit dividers and one receive divider
       in each port
   * - ``usb_clk``
     - USB PLL CLKOP through its DCCA (LDCC3 at X3/Y46 on the seed-1 route
       of ``runs/usb-pll-route.md``) into the primary clock tree, with the
       feedback taken from the global network in the PLL's tile

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Interface
   * - 0, 1
     - top
     - 3.3 V
     - SDRAM A, reference clock, reset, LEDs, converter control
   * - 2
     - right, upper half
     - 2.5 V
     - converter port B
   * - 3
     - right, lower half
     - 3.3 V
     - SDRAM B
   * - 4
     - bottom, right
     - 3.3 V
     - SDRAM B (bits 21 to 31 of the data)
   * - 6
     - left, lower half
     - 3.3 V
     - USB FIFO bridge, its clock on the lower-left PLL input
   * - 7
     - left, upper half
     - 2.5 V
     - converter port A
   * - 8
     - bottom
     - 3.3 V
     - configuration only

The pin and bank plan gives every ball.

Units
-----

The die is 127 tiles wide and 96 high in the picture, counted from the left
and from the top. The table gives, for each unit, the tiles in which it has
most cells, and the columns and rows between which the middle 80% of them
lie (the 10th and 90th percentiles by nearest rank). The tile counts and
ranges are printed by ``flow/draw_placement.py`` for seed 3 of the release
route, and only the place is written by hand. Another 81 tiles are dark grey.

.. list-table::
   :header-rows: 1

   * - Unit
     - Tiles
     - Columns
     - Rows
     - Place
   * - core fusion
     - 2,258
     - 37 to 115
     - 33 to 85
     - centre and right, over the lower three quarters, the largest unit
   * - core modulators
     - 1,752
     - 11 to 55
     - 7 to 75
     - upper left quarter and down the left half
   * - core demodulators
     - 1,728
     - 6 to 63
     - 37 to 86
     - lower left quarter
   * - core estimators
     - 198
     - 48 to 68
     - 63 to 80
     - lower half, centre, between the demodulators and fusion
   * - core subtraction
     - 206
     - 44 to 64
     - 28 to 45
     - upper half, just left of centre
   * - core control and registers
     - 210
     - 57 to 90
     - 23 to 64
     - centre
   * - SDRAM bridge A
     - 636
     - 64 to 89
     - 3 to 22
     - top, right of centre, under its pins in banks 0 and 1
   * - SDRAM bridge B
     - 615
     - 96 to 122
     - 48 to 73
     - right side, just above its pins in bank 3
   * - converter port A
     - 276
     - 41 to 93
     - 20 to 32
     - spread across the upper half, almost all of it far from bank 7
   * - converter port B
     - 280
     - 108 to 123
     - 14 to 29
     - right edge, beside bank 2
   * - trace capture
     - 288
     - 68 to 94
     - 37 to 71
     - centre, right of the middle
   * - host port, shell registers, sequencer
     - 761
     - 35 to 105
     - 13 to 55
     - upper half, centre, with the USB pin logic at the
       left edge beside bank 6

SDRAM bridge A and port B sit next to their pins, and SDRAM bridge B sits
just above its pins, which take rows 71 to 89 of the right edge. Port A's
``sys_clk`` logic and the host port are placed well away from their banks on
the left. The USB pins are in bank 6, and their pin registers drive routes
across the die to the packet engine right of centre. The worst ``sys_clk``
paths of the sixth route, the register read multiplexer of the shell's local
bus into each bridge's read-data register, also run across the die. Region
constraints that keep the host port near bank 6 and the shell registers near
the bridges are the first thing to try if a later route needs them. None is
set now.
