Whole sign-off of the tile (tile-12, tile-13)
=============================================

Tile-12 is the tile routed with the top's views written from the routed
database (extracted wires, clock tree, no driving cells) and the ``bc_*``
budget at 500 ps, so that setup and hold both have room at the row inputs
(``scan_flop_drive.rst`` has the window that 560 ps left). It routed at
+0.6 ps with no router violation. Its whole sign-off run failed on hold at
the row inputs, by 1.3 ps at FF on 13 endpoints, and on the pending rows it
no longer needed::

    fail hold/func/FF: -0.001346 ns (at least 0), bc_valid to t0_valid_q$_SDFF_PP0_/D; 13 of 4256 endpoints miss
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The flow's hold repair could not add more delay at those inputs: the row
registers were clocked 19 ps after the mean arrival at FF, each input already
carried two hold buffers (about 60 ps at SS), and their setup slack was 4 ps.
A raised hold margin of 20 ps added 1,538 hold buffers across the tile and
left the inputs at +2.7 ps, so it was dropped. Every row, fill and reset
input of the tile is driven by a top register, whose earliest change is a
clock to output of about 20 ps at FF, so the minimum input delay of those
ports is now 20 ps. The flat timing across both levels checks that
assumption. ``test_mode`` is unread in the tile, which has no reset bypass or
clock mux, and is allowed with that reason.

.. list-table::
   :header-rows: 1

   * - figure (flow, slow and fast, routed)
     - tile-12
     - tile-13
   * - setup WNS
     - +0.6 ps
     - +7.2 ps
   * - hold WNS
     - +2.9 ps
     - +8.6 ps
   * - cells (with fill)
     - 50,226
     - 50,007
   * - utilization
     - 70.4 %
     - 69.8 %
   * - router violations
     - 0
     - 0

Tile-13 passed the whole sign-off run
(``signoff run signoff/gemm_tile.toml --record``), which wrote
``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    setup_slack_ns=0.017341 hold_slack_ns=0.006391 power_mw=15.022 cell_area_um2=3599.8
    SIGNOFF PASS gemm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The command's notes that bound this verdict: the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was
extracted; the DRC deck ran on 36 of the die's 63 windows, and markers of
ten rules that stock blocks also break are not judged; one set of RC rules
serves both corners. The mutant check passes its bars with six survivors on
the tile's reset and enable terms, none of which changes the unit's ports
(``tb/README.rst``).
