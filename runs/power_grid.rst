Static drop on the bump grid (ir-1 to ir-18)
============================================

Until top-21 each level's drop was read with its own supply pins as ideal
sources: the tile over its whole M6 straps and the top over its whole M9
straps. The sign-off configurations now give ``[power] sources`` (flow notes,
Power grid plan): the top is fed at one point a bump of the 50 um grid of each
rail, and the tile at the via stacks that the top lands on its M6 straps. We
ran sign-off's ``ir`` check alone on tile-13 and top-21 as built::

    signoff run signoff/gemm_unit.toml --only ir --out build/signoff/ir-top -j 2
    signoff run signoff/gemm_tile.toml --only ir --out build/signoff/ir-tile -j 2

Tile
----

The tile passes with room. The landings add 0.1 mV to the drop, which is what
a 6.25 um landing pitch predicts (0.11 mV between two stacks)::

    PASS  ir           2 of 2 items passed, 456 s
            note: static, with ideal supplies: VDD at the 195 points of power.sources; VSS at the 210 points of power.sources

.. list-table::
   :header-rows: 1

   * - run
     - fed at
     - VDD
     - VSS
   * - tile-13
     - its whole M6 straps
     - 0.140 % (0.98 mV)
     - 0.135 % (0.95 mV)
   * - ir-2
     - the landings over ``u_tile4`` to ``u_tile7`` (the configuration)
     - 0.155 % (1.08 mV)
     - 0.152 % (1.07 mV)
   * - ir-3
     - the landings over ``u_tile0`` to ``u_tile3``
     - 0.153 % (1.07 mV)
     - 0.153 % (1.07 mV)

The worst cell is ``clkbuf_leaf_2_clk`` at (34.128, 55.89) in every run. The
two sets of landings read within 0.002 % of each other. The east set, which
the configuration keeps, is the worse on VDD and the west set on VSS by
0.001 %. Ir-3 was run from a copy of the configuration with the west set.

Top
---

Fed at its bumps, the top drops 16.5 % on VDD and 17.6 % on VSS, seven times
its 2.5 %::

    FAIL  ir           0 of 2 items passed, 435 s
            fail drop/VDD: 16.531 % (at most 2.5), 116 mV at load_slew26066 (94.23, 240.03)
            fail drop/VSS: 17.551 % (at most 2.5), 123 mV at rebuffer29063 (94.473, 239.76)
            note: static, with ideal supplies: VDD at the 35 points of power.sources; VSS at the 35 points of power.sources

The summed drop is 17.70 % on VSS (0.152 % + 17.551 %), against 3 %::

    make check-ir-sum IR_TILE=build/signoff/ir-tile IR_TOP=build/signoff/ir-top

We read the cause from the cells' voltages that the check writes
(``ir/VDD.voltage.csv``), mapped over the die and grouped by region:

.. list-table:: Worst and mean drop on VDD (mV)
   :header-rows: 1

   * - region
     - top-21, whole M9 straps
     - ir-1, bumps
   * - spine and its strips
     - 13.6 / 3.0
     - 66.1 / 42.5
   * - tile rows (channels between the tiles)
     - 13.6 / 2.7
     - 115.6 / 80.2
   * - edge strips beside the tile rows
     - 13.6 / 3.3
     - 115.7 / 95.8
   * - tile supply pins
     - 4.2 / 4.1
     - 52.5 / 43.4

Two things set the figure:

- the whole current of a bump, about 12.7 mA at 311 mW over 35 bumps, enters
  one 0.544 um M9 strap at 0.74 ohm per um. The two strap pieces next to a
  feed point carry up to 11.6 mA (``ir/VDD.current.csv``), and the first 3 um
  on each side drop about 20 mV before the current reaches an M8 strap. Cells
  within 5 um of a bump read 26 mV at the least and 53 mV on average, as much
  as the rest of the die;
- the M8 straps stop at the tiles' halos. In the tile rows the only path from
  a bump to the cells of a channel or an edge strip is the channel's one M9
  strap of each net, fed from the spine 65 um away, and the ends of the
  channels at the north and south edges are the worst cells (98 to 123 mV).
  A channel strap that a bump lands on directly is fed well: with 16 um pads
  (ir-4, below) the east channel's VDD strap lies under a pad and its cells
  read 8.7 mV, against 87 mV in the west channel.

Grids tried
-----------

Each grid below was built by the power grid stage on top-21's ``4_tap``
database and written into a copy of top-21's ``13_eco.def`` in place of its
VDD and VSS wiring and pins. Signal wires, parasitics and power stay those of
top-21, so the trials are not routed and their DRC was not checked. Each ran
the ``ir`` check from a copy of the configuration that names that copy and
puts its feed points on the new straps.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - feed
     - VDD
     - VSS
   * - ir-1
     - as built
     - one point a bump
     - 16.531 %
     - 17.551 %
   * - ir-4
     - as built
     - points every 2 um along each strap under a 16 um pad
     - 12.462 %
     - 10.881 %
   * - ir-5
     - M9 1.8 um wide, 1.325 um apart
     - one point a bump
     - 6.423 %
     - 8.152 %
   * - ir-6
     - M8 straps over the tiles as well
     - one point a bump
     - 16.029 %
     - 16.989 %
   * - ir-7
     - both
     - one point a bump
     - 5.287 %
     - 7.307 %
   * - ir-8
     - both
     - points under a 16 um pad
     - 3.555 %
     - 4.507 %
   * - ir-9
     - both, and M8 1.8 um wide outside the tiles
     - one point a bump
     - 4.215 %
     - 5.597 %
   * - ir-10
     - as ir-9
     - points under a 16 um pad
     - 3.433 %
     - 3.406 %

- Wide M9 straps are the largest gain, since they take the bump current at
  the feed point. Over the tiles they make the stacks down to the tile pins as
  wide as the strap, which breaks the 640 nm limit on M7 (M7.W.2) as the
  1.6 um straps of top-15 did, and they would block 58 % of the M7 tracks
  over the tiles instead of 17 %.
- M8 over the tiles gains little alone. The power grid stage keeps it inside
  the tiles' halos, so it does not reach the channel straps, and it drops the
  tile stacks that its straps would short, 884 of 1,560 VDD stacks remaining.
- A pad that spreads each bump over the straps under it helps less than the
  wide straps, because the channels and edge strips stay fed from the spine.
  With both grid changes and 16 um pads (ir-8) the top still reads 3.6 % on
  VDD, at the clock root on the east edge (``clkbuf_0_clk``), and 4.5 % on
  VSS, at the south end of the middle channel.
- With wide M8 as well (ir-9, ir-10) the spine reads 19 to 22 mV at worst
  with one point a bump and 15 mV with pads, and the worst cells are still
  the channel ends at the die edges (24 to 39 mV). The M8 that the grid
  stage draws over a tile ends at the tile's last M9 strap, and it draws
  none in a tile's halo, which may be at most 1.08 um here (PDN-0008), so no
  M8 joins a channel's own M9 strap to the straps over the tiles beside it.

Left open after ir-10
---------------------

No grid change was kept, and the top was not rebuilt. The best grid tried
(ir-9) still reads 5.6 % with one point a bump and 3.4 % with 16 um pads, and
none of its changes is clean as it stands: wide M8 also widens the M6 pads of
the stacks from M5, as wide M9 does the M7 pads over the tiles. The drop of a
point-fed mesh falls with its sheet resistance, so 2.5 % at one point a bump
needs M8 and M9 near their 2 um maximum width over most of the die. That in
turn needs via stacks below M8 and over the tiles that keep their M6 and M7
pads at 640 nm or less, and M8 that runs unbroken over the tile rows and
across the channels. The lower grid already reads 13.6 to 15.4 mV at the east
edge (``clkbuf_0_clk``) with ideal M9 straps, which leaves the mesh about
2 mV there.

Not checked: dynamic drop, current density (ASAP7 gives no limits), and the
trials' DRC and routing.

Bump pads and M8 across the tile rows (ir-11 to ir-18)
------------------------------------------------------

From ir-11 on, a bump is a 20 um square pad that feeds every M9 strap of its
net under it, at points 2 um apart (flow notes, Static drop).
``scripts/bump_sources.py`` writes the points from the routed DEF. On that
model the first grid reads 14.2 % on VDD (ir-11), little below the 16.5 % of
one point a bump, because the channel ends are still fed only from the
spine::

    fail drop/VDD: 14.204 % (at most 2.5), 99.4 mV at input249 (94.581, 6.21)
    fail drop/VSS: 12.4 % (at most 2.5), 86.8 mV at input243 (182.088, 4.32)

The grid that we keep (``flow/gemm_unit/power.tcl``) changes five things:

- M9 is 1.8 um wide at the same 6.25 um pitch;
- the tiles are no longer reached by stacks from M9 but by M7 straps, 0.16 um
  wide, of a macro grid for each tile column. They land on the tile's M6
  straps where the stacks did and meet M8 where it crosses them. Without the
  stacks the grid stage draws the M8 straps across the tile rows, so every
  channel and edge strip is fed from the straps over the tiles beside it. Of
  the 3,300 landings, the 60 at the strap ends of the two west columns moved
  by 0.09 um. The east set, which the tile's configuration takes, is
  unchanged;
- each edge strip beside the tile rows has an M5 pair of its own, and each
  end column of the spine a second pair;
- the exponent SRAMs have M5 straps of their own at 2.16 um;
- the tile grids have no halo on the die edge side, where the edge strip
  pairs need the room.

Trials
~~~~~~

Each grid was first built by the grid stage on the routed top as built at
ac70116 (its ``13_eco`` database, supply wiring removed) and read with the ``ir`` check
alone, from a copy of the configuration with the points on its own straps.
Signal wires and cells are those of the routed top, so these trials say
nothing of routing.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - layout
     - feed
     - VDD
     - VSS
   * - ir-11
     - first (0.544 um M8 and M9)
     - as built
     - 20 um pads
     - 14.204 %
     - 12.400 %
   * - ir-12
     - A: M9 1.8 um, M8 0.544 um at 3.2 um across the tile rows, M7
       landing straps 0.544 um, edge strip pairs
     - trial
     - 20 um pads
     - 1.706 %
     - 1.850 %
   * - ir-13
     - A
     - trial
     - one point a bump
     - 2.693 %
     - 2.777 %
   * - ir-14
     - B: A with M8 at 6.25 um
     - trial
     - 20 um pads
     - 2.634 %
     - 2.463 %
   * - ir-15
     - C: B, exponent SRAM straps, west spine column pair
     - trial
     - 20 um pads
     - 2.391 %
     - 2.188 %
   * - ir-16
     - D: C, east spine column pair, M7 landing straps 0.16 um
     - trial
     - 20 um pads
     - 1.962 %
     - 2.212 %
   * - pg-final
     - E: D with the tile halos back
     - routed (route-4)
     - 20 um pads
     - 2.155 %
     - 2.210 %
   * - ir-18
     - E
     - routed (route-4)
     - one point a bump
     - 3.943 %
     - 3.589 %

- Dense M8 gains most (ir-12), but it cannot be routed (below).
- With M8 at 6.25 um (ir-14) the worst VDD point is ``u_exp_sram1``, 18.4 mV.
  Only two VDD M5 straps cross that 8.3 um macro, and each of their stacks to
  M8 carries up to 1.3 mA (``ir/VDD.current.csv``). With four straps of each
  net it drops out of the worst cells (ir-15).
- From ir-15 on, the worst cells are clock buffers of the spine, first
  ``clk_trunk_east`` in the east end column, 3 um from its nearest VDD strap,
  which the east pair mends (ir-16), and then
  ``clkbuf_1_0__f_clk_tap_north_0_net`` at (17.118, 163.08) in the north strip
  at 15.5 mV on VSS.
- The channels read 7 to 8 mV at worst and the edge strips 8 to 9 mV, against
  87 to 99 mV in ir-11. The tile pins read 0.6 mV.

Routing
~~~~~~~

Grids A, B, D and E were then built from ``5_pdn`` with
``make route-top PNR_THREADS=4``, B while its trial ran. The first three were
stopped once detailed routing had left violations. Router violations are the count left by
detailed routing (``12_droute.log``) and in ``reports/13_eco.drc.rpt``.

.. list-table::
   :header-rows: 1

   * - build
     - grid
     - violations at 12_droute
     - where
     - after 13_eco
   * - as built
     - first
     - 0
     - 
     - 0
   * - route-1
     - A
     - 199
     - spine, over the middle SRAMs
     - stopped
   * - route-2
     - B
     - 94
     - 72 over the tiles, on M6
     - stopped
   * - route-3
     - D
     - 84
     - 63 at the tiles' pin edges, on M6
     - stopped
   * - route-4
     - E
     - 0
     - 
     - 0

- Every stack from M5 to M8 draws an M6 pad 0.544 um tall, which cuts the M6
  tracks under it. M8 at 3.2 um doubles these pads over the SRAMs, where the
  spine's buses cross on M6, and left 199 violations::

      [WARNING DRT-9910] 199 violations are left after 4 rounds; this call does not close the route.

- M7 landing straps 0.544 um wide block the M7 tracks over the tiles along
  their whole length, where the stacks blocked them only at the M6 straps.
  The router then crowded M6 over the tiles (94 violations, most over
  ``u_tile2``). Straps of 0.16 um carry a landing's 0.1 mA as well.
- Without a halo the regular M5 straps ran up to the tiles' pin edges, where
  the top's wiring to the tile pins runs on M6, and 63 of 84 violations stood
  there, at the x of those straps (3.307 and 46.507 um, among others).

Route-4 is the grid that we keep. Its timing against the build of ac70116
with the first grid (``reports/13_eco.summary``):

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - route-4
   * - router violations (12_droute, 13_eco)
     - 0, 0
     - 0, 0
   * - setup WNS (ps)
     - -74.7
     - -71.9
   * - setup TNS (ns)
     - -48.6
     - -73.0
   * - hold WNS (ps)
     - +3.8
     - -11.2
   * - cells
     - 117,208
     - 110,086

Setup holds its worst slack, but the total grew by half, and hold now misses
by 11.2 ps (52 ps in total). The five worst hold paths of the report all end
on the inputs of ``u_exp_sram0``, four of them from its own select
registers::

    [INFO RCX-0911] Round 5 kept: setup slack -71.874, total -75000.452, hold slack -11.202, pins at or over limits 1999.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RCX-0912] Round 6 undone: most of its cells did not route and went back (RCX-0953), ...

The exponent SRAMs are where the new M5 straps are densest. Their pin
channel holds two M5 straps, against four in the first grid, so the straps
do not crowd the pins themselves. We did not find whether the miss comes from
the grid or from the spread of the repair from run to run, which is large
here: route-1 left repair (``9_repair``) at -136 ps, against -52 ps for the
first grid, from placements of equal slack.

Result
~~~~~~

The top reads 2.155 % on VDD and 2.210 % on VSS at its bumps (pg-final),
under its 2.5 % share, where the first grid read 14.2 % and 12.4 % on the
same model::

    PASS  ir           2 of 2 items passed, 488 s
    PASS  grid         7 of 7 items passed, 53 s

The worst cells are clock buffers and a repair buffer in the spine and its
north strip (``clkbuf_0_clk_tap_north_2_net``, 15.1 mV, and
``rebuffer36107``, 15.5 mV), where the drop is in the lower grid between
the M8 straps and the cells. The channels read 9 to 11 mV at worst, the edge
strips 8 to 10 mV and the tile pins 0.6 mV.

With the tile at its landings (ir-tile, the tile with its SLVT clock tree,
0.260 % and 0.235 %) the summed drop passes::

    make check-ir-sum IR_TILE=build/signoff/ir-tile IR_TOP=build/signoff/pg-final
    PASS ir_sum: VSS 0.235 % (gemm_tile) + 2.210 % (gemm_unit) = 2.445 %, limit 3 %

The same run passed drc on 185 of the die's 925 windows in 27 minutes, with
the stock markers not judged::

    PASS  drc          3 of 3 items passed, 1610 s

At one point a bump the kept grid reads 3.943 % and 3.589 % (ir-18), where
grid A read 2.7 % (ir-13). With one strap taking a bump's current the M8
density counts, and M8 at 3.2 um cannot be routed over the SRAMs.

Open: hold at ``u_exp_sram0`` (-11.2 ps) and the larger setup total of
route-4. Not checked: dynamic drop, current density (ASAP7 gives no limits),
LVS and the other sign-off checks of route-4, and the drc windows that the
deck did not draw.
