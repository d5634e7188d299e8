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
the placer puts it, and this document records where that was on seed 1 of
the release route (commit e8cb2f6, ``runs/release-1.0``).

.. image:: ../runs/release-1.0/placement.png
   :alt: placement of seed 1 of the release route

One block of the picture is one tile, coloured by the unit that has most
cells in it, and the top of the picture is the top of the die. A tie goes to
the unit listed first in the unit table. Tiles where top-level cells or the
carry cells that nextpnr adds are in the majority are dark grey. ``make pnr``
draws the picture from the routed netlist of seed 1 and writes the unit table
beside it (``build/integrator/pnr/seed1/units.rst``). The picture and the unit
table of this document were made from the release route's netlist by::

   python3 flow/draw_placement.py build/integrator/pnr/seed1/routed.json \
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
ranges are printed by ``flow/draw_placement.py`` for seed 1 of the release
route, and only the place is written by hand. Another 82 tiles are dark grey.

.. list-table::
   :header-rows: 1

   * - Unit
     - Tiles
     - Columns
     - Rows
     - Place
   * - core fusion
     - 2,250
     - 45 to 111
     - 52 to 86
     - lower half, centre and right, the largest unit
   * - core modulators
     - 1,769
     - 7 to 53
     - 16 to 86
     - left half, over most of its height, interleaved with the demodulators
   * - core demodulators
     - 1,702
     - 8 to 55
     - 9 to 73
     - left half, upper three quarters, interleaved with the modulators
   * - core estimators
     - 204
     - 57 to 70
     - 63 to 78
     - lower half, centre, between the transforms and fusion
   * - core subtraction
     - 210
     - 44 to 63
     - 36 to 61
     - centre, just left of the middle of the die
   * - core control and registers
     - 192
     - 47 to 86
     - 24 to 53
     - centre, mostly in the upper half
   * - SDRAM bridge A
     - 658
     - 69 to 95
     - 3 to 24
     - top, right of centre, under its pins in banks 0 and 1
   * - SDRAM bridge B
     - 621
     - 96 to 123
     - 39 to 64
     - right side, just above its pins in bank 3
   * - converter port A
     - 266
     - 38 to 94
     - 19 to 33
     - spread across the upper half, almost all of it far from bank 7
   * - converter port B
     - 286
     - 112 to 123
     - 19 to 39
     - right edge, beside bank 2
   * - trace capture
     - 310
     - 42 to 82
     - 33 to 48
     - centre, just above the middle of the die
   * - host port, shell registers, sequencer
     - 724
     - 32 to 108
     - 14 to 48
     - upper half, mostly right of centre, with the USB pin logic at the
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
