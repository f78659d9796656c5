Clock tree and routing of the tile (tile-8)
===========================================

Tile-8 went on from its placement (+24.7 ps) through the clock tree, global
and detailed routing, with setup and hold repair after the tree and at
global route, and timing from extracted parasitics after detailed routing.

The tree has 207 buffers for 2,098 flops and 60 clock gates::

    [INFO CTS-0010]  Clock net "clk" has 2098 sinks.
    [INFO CTS-0018]     Created 207 clock buffers.

Hold repair after the tree found 549 failing ends with ideal clocks gone and
added 562 hold buffers; global route added 402 more. Detailed routing closed
with no violation after three passes::

    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - util.
   * - 9_repair
     - +24.7
     - 0
     - (ideal)
     - 25,986
     - 67.7 %
   * - 10_cts
     - -13.1
     - -0.15
     - +10.0
     - 26,920
     - 69.0 %
   * - 11_groute
     - -18.5
     - -0.14
     - +10.9
     - 27,311
     - 69.7 %
   * - 12_droute (extracted)
     - -8.5
     - -0.04
     - +9.2
     - 27,311 and fill
     - 69.7 %

The worst routed paths are the partials leaving column 0:
``col[0].u_column.t2_sum_q[4]`` to ``ps_sum[4]``, -8.5 ps against the
150 ps that the tile's budget leaves from clock to pin. The T2 registers of
the outer columns stand too far from the north edge; a placement region for
them along that edge is the next step.

The first detailed route stopped at the fill step (``DPL-0050 No fillers found
for LVTN``): the fill list now holds the fill and decap cells of every
threshold flavour. Not run yet: the slow and fast corners at sign-off, the
drop analysis, the GDS and the decks.
