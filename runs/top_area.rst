Area of the top (top-36, util-4 to util-6)
==========================================

Release 1.0.1 fills 68.4 % of the top's rows at ``9_repair`` (8,325 um2 of
cells over 12,169 um2), against the 62 % target and its band of 58 to 66 %.
The outline is locked, so the area had to come out of the cells. We first
measured where it lies, on a rebuild of the release's layout, and then ran
one change at each cause that ``top_utilization.rst`` names. Every run goes
from synthesis to ``13_eco`` at eight layout threads on the unchanged tile
(its routed DEF is tile-14's).

The rebuild of release 1.0.1 (top-35 again, at 7a4173e) gave top-35's
figures exactly: -17.0 ps setup and 68.4 % at ``9_repair``, and +1.8 ps setup
and +10.3 ps hold in the flow at ``13_eco``.

Where the area is
-----------------

``make report-area-units`` synthesizes the top as the flow does, then groups
the optimized cells back into the modules, and ``make report-area-classes``
sorts every placed cell of a stage by class. The first run differs from the
flat synthesis by 0.6 % in cells and 2.1 % in area (45,690 against 45,418
standard cells, 6,123 against 6,256 um2 without macros), so its shares serve
to locate the area and the flat figures stand for the design.

.. list-table:: Synthesized standard cells by unit (attribution run)
   :header-rows: 1

   * - unit
     - cells, top-35
     - um2, top-35
     - cells, top-36
     - um2, top-36
   * - accumulator (with 280 register copies, 81.7 um2)
     - 16,476
     - 2,411.7
     - 16,208
     - 2,384.2
   * - drain
     - 6,064
     - 946.4
     - 6,068
     - 946.1
   * - feeder
     - 5,166
     - 626.0
     - 5,140
     - 620.9
   * - loader
     - 3,190
     - 412.9
     - 3,177
     - 411.3
   * - sequencer
     - 744
     - 99.0
     - 744
     - 99.0
   * - control (APB, core control, synchronizers)
     - 493
     - 66.6
     - 493
     - 66.6
   * - self-test engine
     - 227
     - 30.8
     - 227
     - 30.8
   * - 18 SRAM wrappers, 128 bits
     - 12,816
     - 1,466.8 (81.5 each)
     - 8,784
     - 1,046.9 (58.2 each)
   * - 2 SRAM wrappers, 32 bits
     - 490
     - 59.7
     - 360
     - 45.8
   * - top level
     - 24
     - 3.2
     - 24
     - 3.2
   * - total
     - 45,690
     - 6,123.1
     - 41,225
     - 5,654.8
   * - flat synthesis of the flow
     - 45,418
     - 6,255.5
     - 40,821
     - 5,515.1

The plan counts about 45,000 synthesized cells for the top's own logic, and
about 32,000 before the self-test backgrounds. The port buffers are added at
placement (312 input and 158 output buffers in top-35, 37.7 um2).

.. list-table:: Placed cell area by class (um2)
   :header-rows: 1

   * - class
     - top-35, ``9_repair``
     - top-36, ``9_repair``
     - top-35, ``13_eco``
     - top-36, ``13_eco``
   * - logic
     - 4,052.4
     - 3,494.1
     - 4,206.2
     - 3,669.2
   * - registers and clock gates
     - 2,470.0
     - 2,493.6
     - 2,506.7
     - 2,541.8
   * - port buffers
     - 37.7
     - 35.8
     - 38.3
     - 36.0
   * - repair: setup
     - 1,554.0
     - 1,379.2
     - 1,811.3
     - 1,675.1
   * - repair: slew
     - 136.6
     - 217.3
     - 158.8
     - 277.6
   * - repair: wire length
     - 74.5
     - 99.3
     - 78.0
     - 111.8
   * - hold cells
     - 0
     - 0.1
     - 235.5
     - 241.5
   * - clock tree
     - 0
     - 0
     - 121.4
     - 117.6
   * - total
     - 8,325.3
     - 7,719.4
     - 9,156.3
     - 8,670.6
   * - share of the rows
     - 68.4 %
     - 63.4 %
     - 75.2 %
     - 71.3 %

In top-35 the repair classes take 1,803 um2 at ``9_repair``. By the net
that they buffer, the largest groups are the weight fill from the loader to
the tiles (2,133 cells, 203.1 um2), the drain's reads into logic (181.8),
the accumulator into logic (160.4), logic into logic (152.3), logic into the
drain's registers (136.1), the accumulator SRAMs' read data (126.8) and
logic into the tile pins (119.3).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells at ``9_repair`` (um2)
     - repair buffers (um2)
     - placed utilization
     - setup, hold at ``13_eco`` (ps)
   * - top-35
     - none (release 1.0.1)
     - 8,325.3
     - 1,802.8
     - 68.4 %
     - +1.8, +10.3
   * - top-36
     - self-test compare by bit class in the SRAM wrappers
     - 7,719.4
     - 1,731.7
     - 63.4 %
     - +0.3, +10.2
   * - util-4
     - top-36 with setup repair at the default area price
     - 7,760.6
     - 1,747.2
     - 63.8 %
     - -22.7, +10.1
   * - util-5
     - top-36 with the weight fill registers started at the spine's middle
     - 7,866.0
     - 1,805.8
     - 64.6 %
     - -9.9, +10.0
   * - util-6
     - top-36 with 0.54 um halos on every macro edge
     - 7,610.5
     - 1,601.8
     - 49.8 % (rows 15,271 um2)
     - +2.4, +10.1

Top-36 is kept. Util-4 to util-6 are not.

Self-test logic in the SRAM wrappers (top-36)
---------------------------------------------

Each wrapper built bit ``i`` of the background as the OR of the select bits
where ``i`` has a one, XORed it into the write data, and compared the read
word with a per-bit expected word, 58.1 um2 in a 128-bit wrapper. Since the
engine's select is one-hot or zero, a background depends either on the low
three bits of the bit index or on the high bits alone. The wrapper now forms
one value for each of the 8 low classes and the 16 (narrow: 4) high
classes, writes bit ``i`` as the OR of its two classes' values, and compares
the read word by class: a class fails when it holds a 0 where 1 is expected
or a 1 where 0 is expected. Backgrounds, March C- elements, registers and
the self-test length are unchanged.

- ``make check-sram-wrapper`` proves with Yosys' SAT solver that one step of
  the new wrapper equals one of release 1.0.1's (a reference copy under
  ``tests/reference``) at both widths, while the select is one-hot or zero,
  and for any select outside a self-test. Its case target fails on an
  inverted compare class, an inverted write class and on a select that is not
  one-hot.
- ``+test=selftest`` and ``+test=selftest_faults`` pass on the locked bench,
  with 20,529 to 20,530 cycles for each self-test.
- The flat synthesis drops from 45,418 to 40,821 standard cells and from
  6,255.5 to 5,515.1 um2. The wrappers account for 434 um2 of that in the
  attribution run, and the rest comes from synthesis taking another course
  over the whole top.
- With fewer cells the placement spreads less, and setup repair at
  ``9_repair`` ends at +19.0 ps in place of -17.0 ps. Slew and length repair
  grow by 106 um2, setup repair falls by 175 um2.
- Sign-off's slack and electrical checks on top-36's ``13_eco`` read
  +1.4 ps setup and +6.3 ps hold, with the worst paths from the accumulator
  into an accumulator SRAM and back. In the self-test mode at SS the worst
  compare endpoint (``m4_fail_q``) has +4.3 ps and the worst SRAM write data
  pin +20.0 ps in the flow's timing of the routed database.

A reading of the change by a reader with no part in it (design review, R8)
found the wrapper's read data and ``m2_on_q`` paths slower when synthesized
alone, which the routed figures above answer, and that forcing the compare
of a high class expected at 0 off still passes every bench run. The bench is
locked, so that weakness is listed and not tested.

Repair buffers between the spine and the tiles (util-4, util-5)
----------------------------------------------------------------

A query of top-35's ``9_repair`` compared each register's place with the box
of the cells and pins that it reaches through repeaters. On average the
accumulator's registers stand 15.5 um from the middle of their box (31.2 um
of half perimeter), the feeder's 29.9 um (68.5), the drain's 31.6 um (56.8)
and the weight fill's 94.8 um (349 um). Only the fill stands far from its
loads. It is a broadcast to the fill pins of all eight tiles, which span x
= 39 to 331 um, so its tree covers the tile rows wherever its driver stands.
Util-5 started the 165 fill registers at the middle of the spine (179.2,
119.8 um) through global placement: the fill's repair buffers stayed as
they were (2,015 cells and 208.6 um2, against 2,180 and 209.4 um2 in
top-36), the path from the weight SRAM's read into the moved registers grew,
and the run ended 9.9 ps short. A register stage at the strips, one copy
for each tile column, would cut the tree, but it is an RTL change to the
fill and the swap timing that we did not make.

The flow repairs slew and capacitance to the Liberty limits with no margin
(320 ps of slew at both corners). On top-36 sign-off reads the worst slew at
226 ps at SS and 221 ps at FF, and the worst load at 6.2 fF against a limit
of 23.0 fF, so no margin sets the slew and length classes (317 um2 at
``9_repair``). They follow the long wires between the spine and the tiles.

Util-4 drops the setup repair's price of twenty points of cell area for a
point of the period, before routing, to the router's default. It placed
41 um2 more at ``9_repair``, routed 52 um2 less, and ended at -22.7 ps, so
the price buys timing that the top needs and does not spend area for
nothing.

Rows in the outline (util-6)
----------------------------

The tile's signal pins are 0.4 um deep M5 shapes along its spine edge, and
the SRAMs' are M4 shapes at their pin edge. Neither layer carries cells, so
cells next to a macro do not block its pins. The top's grid keeps its
regular M5 straps 0.54 um from the tile edges (Physical design flow, Power
grid plan), and the rows need no more. Util-6 set the halo of every macro edge
to 0.54 um, for the rows and for the SRAMs' grids. It routed with no router
violation and ended at +2.4 ps setup and +10.1 ps hold, but the rows grew by
3,102 um2 to 15,271 um2, and the placed top came to 49.8 %, below the band.
With top-36's cells the band allows at most about 13,300 um2 of rows, so the
halos stay at 1.08 um. The row cut takes one halo for all edges of all
macros, so halos by edge were not tried.

Not done
--------

- Util-4 to util-6 were not signed off. Util-6's drop and design rules were
  not checked.
- The weight fill was not registered at the strips, and the halos were not
  set edge by edge.
- The locked bench has no fault that needs the compare of a high class
  expected at 0 (R8).
