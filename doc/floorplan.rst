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
the committed seed, of the twelfth route (commit ddfa404,
``runs/full-image-twelfth-route``).

.. image:: ../runs/full-image-twelfth-route/placement.png
   :alt: placement of seed 3 of the twelfth route

One block of the picture is one tile, coloured by the unit that has most
cells in it, and the top of the picture is the top of the die. A tie goes to
the unit listed first in the unit table. Tiles where top-level cells or the
carry cells that nextpnr adds are in the majority are dark grey. ``make pnr``
draws the picture from the routed netlist of the committed seed and writes
the unit table beside it (``build/integrator/pnr/seed3/units.rst``). The
picture and the unit table of this document were made from that route's
netlist by::

   python3 flow/draw_placement.py build/integrator/pnr/seed3/routed.json \
       runs/full-image-twelfth-route/placement.png --table units.rst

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
ranges are printed by ``flow/draw_placement.py`` for seed 3 of the twelfth
route, and only the place is written by hand. Another 90 tiles are dark grey.

.. list-table::
   :header-rows: 1

   * - Unit
     - Tiles
     - Columns
     - Rows
     - Place
   * - core fusion
     - 2,260
     - 41 to 110
     - 40 to 84
     - centre and right, over the lower half, the largest unit
   * - core modulators
     - 1,757
     - 8 to 62
     - 39 to 88
     - lower left quarter
   * - core demodulators
     - 1,715
     - 15 to 55
     - 6 to 83
     - upper left corner, and down the middle of the left half between the modulators
   * - core estimators
     - 205
     - 41 to 65
     - 48 to 74
     - lower half, left of centre, between the demodulators and fusion
   * - core subtraction
     - 194
     - 37 to 60
     - 29 to 39
     - upper half, left of centre
   * - core control and registers
     - 175
     - 58 to 84
     - 15 to 51
     - centre
   * - SDRAM bridge A
     - 645
     - 60 to 94
     - 2 to 24
     - top, right of centre, under its pins in banks 0 and 1
   * - SDRAM bridge B
     - 639
     - 95 to 122
     - 36 to 57
     - right side, above its pins in bank 3
   * - converter port A
     - 278
     - 26 to 100
     - 14 to 33
     - spread across the upper half, almost all of it far from bank 7
   * - converter port B
     - 278
     - 107 to 123
     - 13 to 32
     - right edge, beside bank 2
   * - trace capture
     - 339
     - 64 to 104
     - 30 to 52
     - centre, right of the middle
   * - host port, shell registers, sequencer
     - 678
     - 17 to 108
     - 16 to 51
     - upper half, centre, with the USB pin logic at the
       left edge beside bank 6

SDRAM bridge A and port B sit next to their pins, and SDRAM bridge B sits
above its pins, which take rows 71 to 89 of the right edge. Port A's
``sys_clk`` logic and the host port are placed well away from their banks on
the left. The USB pins are in bank 6, and their pin registers drive routes
across the die to the packet engine right of centre. The worst ``sys_clk``
path of seed 3 runs from port A's receive reset into the enable of its
alignment record, 7.33 ns of which 6.25 ns are routing, most of it back
across the upper half from tile 77,19 to 29,28. Region constraints that keep
port A's ``sys_clk`` logic and the host port near the left edge and the shell
registers near the bridges are the first thing to try if a later route needs
them. None is set now.
