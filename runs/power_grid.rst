Static drop on the bump grid (ir-1 to ir-10)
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

Not done
--------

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
