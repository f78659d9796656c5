Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with the flow's
constraints: scan flops and clock gates in, 5 % derate early and late, 20 ps
of setup uncertainty, ideal clocks and wires estimated from the placement.
Hold before the clock tree is only indicative. Figures that rest on the
SRAMs' typical-only view are estimates. Overflow is the global placer's final
density overflow. No run has reached routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 10 9 10 9 8 8

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - util.
   * - tile-1
     - tile
     - 9_repair
     - +6.6
     - 0
     - -11.7
     - 0.10
     - -
     - 69.7 %
   * - tile-2
     - tile
     - 9_repair
     - -113.2
     - -40.0
     - -11.6
     - 0.10
     - -
     - 68.5 %
   * - tile-3
     - tile
     - 9_repair
     - -71.4
     - -19.4
     - -11.7
     - 0.10
     - -
     - 68.6 %
   * - tile-4
     - tile
     - 9_repair
     - +24.0
     - 0
     - -11.8
     - 0.10
     - -
     - 81.2 %
   * - tile-5
     - tile
     - 9_repair
     - +18.6
     - 0
     - -0.1
     - 0.10
     - -
     - 63.7 %
   * - tile-6
     - tile
     - 9_repair
     - +23.3
     - 0
     - -11.9
     - 0.10
     - -
     - 67.7 %
   * - top-1
     - top
     - 5_pdn (failed)
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-2
     - top
     - 6_place (failed)
     - -
     - -
     - -
     - -
     - -
     - 111 %
   * - top-3
     - top
     - 9_repair
     - -44.7
     - -4.87
     - -5.1
     - 0.10
     - -
     - 80.4 %

Records of the runs that decided something:

- ``threshold_cap.rst``: tile-1 to tile-4, the SLVT cap and the full adder cell;
- ``tile_outline.rst``: tile-4 to tile-6, the tile outline;
- ``top_first_placement.rst``: top-1 to top-3, the top's grid, outline and
  first placed timing.

The layout pictures ``gemm_tile.png`` and ``gemm_unit.png`` show the placed
levels.
