Column depth from the trial synthesis
=====================================

The column depth K was to be 8 or 16, whichever brings the placed total of
both levels nearer 320,000 instances. We synthesized the tile at both depths
with the project's synthesis script and constraints (680 ps, SS, LVT, RVT and
SLVT), and placed both levels at K = 16.

.. list-table::
   :header-rows: 1

   * - figure
     - K = 16
     - K = 8
   * - tile, synthesized cells
     - 22,432 (2,098 registers)
     - 11,882 (1,214 registers)
   * - tile, placed instances (``9_repair``)
     - 25,986
     - about 13,800 (scaled by the K = 16 ratio)
   * - top, synthesized cells (tiles excluded)
     - 32,693 (5,246 registers)
     - not run
   * - top, placed instances (``9_repair``)
     - 68,890
     - about 65,000 (estimate)
   * - placed total with eight tiles
     - 276,778
     - about 175,000

The K = 16 total lies about 43,000 from 320,000, and the K = 8 estimate about
145,000, so K stays 16. The K = 8 figures come from a synthesis of the tile
alone with ``gemm_pkg::K`` set to 8 in a copy of the RTL under ``build/``. The
top was not synthesized at K = 8, and its figure assumes a top of nearly the
same size, since only the row and fill buses narrow.

At the top, 13,196 of the placed instances are tap cells in the short rows of
the strips and channels, and 22,253 are buffers added by timing repair, most
of them on the long wires between the spine ends and the middle. The tile and
top figures are from commit 7c246e8 of the RTL.
