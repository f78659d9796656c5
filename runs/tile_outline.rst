Tile outline (tile-4 to tile-6)
===============================

Tile-4 met the clock but filled 81 % of a 78.84 x 64.8 um die, against the
70 % of the specification. Tile-5 grew the die to 83.916 x 70.2 um and came
out at 63.7 %, lower than planned, because the looser placement needed less
repair (WNS +18.6 ps).

The outline was then set from the top. Four tiles and three channels of a
row must span the SRAM spine, 352.5 um, which fixes the tile width at
84.888 um. The core height follows from about 3,500 um2 of placed cells at
68 %, which leaves two points for the clock tree and hold cells. Tile-6, on
the committed RTL, came out at 67.7 % and +23.3 ps.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - cells placed
     - cell area (um2)
     - util.
     - WNS (ps)
   * - tile-4
     - 78.84 x 64.80
     - 27,610
     - 3,866
     - 81.2 %
     - +24.0
   * - tile-5
     - 83.916 x 70.20
     - 25,964
     - 3,515
     - 63.7 %
     - +18.6
   * - tile-6
     - 84.888 x 65.07
     - 25,999
     - 3,519
     - 67.7 %
     - +23.3

The RTL changed between tile-5 (2,610 registers) and tile-6 (2,098), so the
two do not compare cell for cell. The clock tree, hold repair and routing of
the tile have not been run.
