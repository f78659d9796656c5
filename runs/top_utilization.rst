Placed utilization of the top (util-1 to util-3)
================================================

The floorplan check holds the placed top (``9_repair``) within 4 points of
the 62 % target, and top-34 fills 68.4 % of its rows: 8,325 um2 of cells
over the 12,169 um2 of rows that the macros and their halos leave free in
the locked outline (369.792 x 240.57 um). To come within the band the cells
would have to lose 292 um2 (3.5 %), and 780 um2 (9.4 %) to meet the target.

Where the area is
-----------------

The clean rebuild of top-34 at 51075f7 (the same figures as top-34, +4.16 ps
setup in the flow at ``13_eco``) gives, from its stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - movable area (um2)
     - of the rows
   * - synthesized netlist with scan flops and port buffers, at global placement
     - 6,744
     - 55.4 %
   * - timing-driven placement: buffers and sizes for slew, load and fanout
     - +1,222
     - 
   * - repair after placement (3,204 buffers on 1,478 nets, 1,596 long wires)
     - 8,261 in all
     - 67.9 %
   * - setup repair at ``9_repair`` (5,983 buffers out, 4,308 in)
     - 8,325
     - 68.4 %

By kind at ``9_repair``: 17,915 repair buffers (1,806 um2), 6,611 flops
(2,460 um2), 32,480 logic cells (3,758 um2), 6,122 inverters (275 um2).
The setup repair itself moves the area by less than 0.2 %; the area comes
with the netlist and with the buffers that the nets across the spine, the
strips and the tile channels need for their slew and load limits
(``repair_buffers.rst``).

Attempts
--------

Each attempt reruns the top from its placement on the clean rebuild's
``5_pdn`` database at eight threads, with the tile unchanged (its routed DEF
the same as tile-14's), and is judged at ``9_repair`` with ``make
check-floorplan``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement area (um2)
     - repair buffers (um2)
     - placed utilization
     - setup WNS, TNS at ``9_repair``
   * - top-34 (clean rebuild)
     - none
     - 7,966
     - 1,806
     - 68.4 %
     - -17.0 ps, -0.03 ns
   * - util-1
     - signal wires priced on their routed layers: 18.6 ohm and 0.168 fF a um,
       the length-weighted mean of the nets over 30 um in top-35's route, in
       place of the platform's 32.3 ohm and 0.173 fF
     - 8,297
     - 2,407
     - 73.6 %
     - +8.0 ps, 0
   * - util-2
     - placement and setup repair give slack beyond the target for area, from
       placement on
     - 7,964
     - 1,925
     - 69.2 %
     - -47.1 ps, -9.47 ns
   * - util-3
     - the timing-driven placement prices a point of the period at 0.3 % of
       area instead of its default of 1.2 %
     - 7,947
     - 1,902
     - 69.0 %
     - -34.1 ps, -3.18 ns

Util-1 found 7 % fewer long wires, but the placement that followed spent
more on buffers and sizes (+21.4 % against +17.5 %), and setup repair, which
now saw slack where the platform's figure had shown none, kept more buffers
in place. Util-2 and util-3 left the placement's added area where it was
(+17.7 % and +17.0 %): it goes into slew and load limits, which no price of
the period moves, and both ended with more repair buffers and worse slack.
None of the three was routed.

Limiting cause
--------------

Over half of the rows (55.4 %) hold the synthesized netlist itself, which
the self-test backgrounds grew by about 1,300 um2 after the outline was
frozen, and about 1,500 um2 of buffers serve the slew and load limits of
nets between the spine and the tiles. Neither follows a setting of the
flow. The band could be met with about 445 um2 more rows (the die 1.2 um
taller, all of it rows) or with less logic, and the locked die area (at
most 88,961 um2, and the die is 88,960.9 um2) allows no more rows. The
item stays open in ``signoff/pending``.

Later, top-36 (``top_area.rst``) went after the first cause. With the SRAM
wrappers' self-test logic rewritten the placed top fills 63.4 % of its rows,
and the item left ``signoff/pending``.

Not done
--------

- No attempt changed the RTL, the outline or the halos.
- The attempts' databases were not routed or signed off.
