Physical design flow
====================

The unit is built in two levels. The compute tile ``gemm_tile`` is hardened on
its own and placed eight times in the top ``gemm_unit``, which holds the
feeder, loader, accumulator, drain, control, self-test engine and the twenty
SRAM macros. Both levels are synthesized at the slow corner (SS, 0.63 V,
100 C) with LVT, RVT and SLVT cells mixed, and laid out by the same staged
flow. The tools and their command lines are listed in the tool notes of the
``tools`` folder.

Floorplan and outline
---------------------

The floorplan follows the data flow of the specification (Specification,
sections Pipeline and Memories). The SRAMs form a spine across the middle of
the die, with a row of four tiles on each side. Every tile turns its pin edge
to the spine, so the broadcast row and the partials only cross the narrow
strip between spine and tile.

Tile
~~~~

The first synthesis of the tile gave 22,432 cells, 2,098 of them registers,
and 3,400 um2 of cell area. Scan flops and placement repair bring the placed
cell area to about 3,500 um2. We size the core for 68 % after placement, so
that the clock tree and the hold buffers end near the 70 % of the
specification:

- core area: 3,500 / 0.68 = about 5,150 um2;
- core width: the four tiles of a row span the spine, so
  (352.5 - 3 x 4.32) / 4 = 84.9 um, less 1.08 um of margin each side, gives
  82.73 um;
- core height: 5,150 / 82.73 = 62.3 um, rounded up to whole rows (62.37 um);
- die: 84.888 x 65.07 um, with 0.54 um under the first row and 2.16 um above
  the last for the pins.

All signal pins are on the north edge (M5), with ``clk`` at its middle. The
top mirrors the north row, so every tile shows this edge to the spine.

The tile's signals stop at M5 and its M6 carries only the supply straps. Its
abstract keeps M1 to M5 blocked and leaves M6 open between the straps, so the
top can route across the tile rows on M6 (horizontal) and M7 (vertical).
Without that, horizontal wires at the top had only the strips and the spine:
5,582 nets had to cross the middle of the die where the router counted 3,715
tracks (Runs, first clock tree of the top).

Top
~~~

The spine is one row of macros, 86.16 um tall:

- the eighteen ``fakeram_256x128`` macros stand in mirrored pairs. The west
  macro of a pair is mirrored so its pins face east, the east macro keeps its
  pins on the west edge, and the two pin edges share a 4.32 um channel.
  Neighbouring pairs stand back to back, since their backs carry no pins;
- the two ``fakeram7_256x32`` macros are stacked in one column beside the
  middle pairs, with 2.16 um between them. Abutted, the router ran a wire
  along their common edge into both blockages (three router violations in
  the first clean route of the top), so the spine is 2 x 42 + 2.16 um tall;
- from west to east: the accumulator pairs (0, 6), (1, 7) and (2, 8), the
  activation pairs (0, 1) and (2, 3), the weight pair (0, 1), the exponent
  column, and the accumulator pairs (3, 9), (4, 10) and (5, 11). An
  accumulator macro ``j`` holds bits 128j to 128j + 127 of the 768-bit row,
  so the west group holds the lanes of tiles 0 to 3 and lies under their
  columns, and the east group those of tiles 4 to 7.

Spine width: 9 x (2 x 16.72 + 4.32) + 8.36 + 4.32 = 352.5 um. Every macro
stands on a grid of 0.432 um across and 2.16 um up, common to the sites, the
rows and the M4 and M5 tracks. Off that grid the router found no access to
5,792 macro pins (DRT-0073), so the channels vary by up to 0.43 um.

Tile ``t`` stands in column ``t / 2``, the even tiles in the south row and the
odd ones, mirrored, in the north row. The outline follows from the rows:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die edge to tile row
     - 2.16
   * - tile
     - 84.888 x 65.07
   * - strip between tile row and spine
     - 9.18
   * - spine
     - 86.16
   * - channel between tile columns
     - 8.64
   * - macro halo (no rows)
     - 1.08
   * - die width, 4 x 84.888 + 3 x 8.64 + 2 x 2.16
     - 369.79
   * - die height, 2 x (2.16 + 65.07 + 9.18) + 86.16, with the spine raised
       to a multiple of 2.16 um
     - 240.57

Utilization at the top is the standard-cell area over the rows that macros
and their halos leave free. The top's cells come to about 3,830 um2 at
synthesis and to 6,700 um2 after the scan swap and placement repair, which
buffers the long wires between the spine ends and the middle. At 62 % they
need about 10,900 um2 of rows. The strips and the tile channels set that
figure, since the SRAM channels and the die ends are fixed by the macros:

- with 4.32 um strips and tile channels the rows came to 4,100 um2, less than
  the cells before repair;
- with 7.56 um strips and 6.48 um channels, 8,290 um2 (80 %);
- with 9.18 um strips and 8.64 um channels, 10,990 um2 (60 to 62 %).

The last is the outline above. The floorplan check measures the figure after
each placement (Runs). These sizes date from the RTL freeze. The self-test
backgrounds later took the placed top to 68.4 % of its 12,169 um2 of rows,
and the wrappers' compare by bit class brought it back to 63.4 % (7,719 um2,
top-36, ``runs/top_area.rst``). The halos stay at 1.08 um: at 0.54 um the
rows grow to 15,271 um2 and the top falls below the band (util-6).

Pins: activations and weights enter at the middle of the south edge and
results leave at the middle of the north edge, on M7, which crosses the tiles. APB, resets, ``done`` and the test pins are on the
west edge beside the spine, on M6. ``clk`` enters on M7 at the northeast
corner.

Clocking plan
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func, mbist)
     - period (shift)
     - entry
   * - ``clk``
     - 680 ps
     - 5 ns
     - northeast corner of the top, middle of the north edge of the tile
   * - ``pclk``
     - 10 ns
     - 5 ns
     - west edge of the top

Setup uncertainty is 20 ps and hold uncertainty 8 ps in every mode, with 5 %
derates early and late on cells and nets and 10 % on the SRAM macros, which
have a typical view only.

- Tile: one tree from the clock pin, routed on M4 and M5, of SLVT buffers
  (BUFx4 to BUFx16f), with every clock gate swapped to ICGx8DC (SLVT) so that
  most gates drive their registers directly (Runs, short clock tree in the
  tile). The tree is priced on M5 (``set_wire_rc -clock -layer M5``), since the
  platform's default clock wire is three times as resistive.
- Top: a designed trunk and H-tree, then the tree builder below its taps
  (Top tree below). It feeds the eight tile clock pins (at the middle of
  each tile's spine edge), the twenty SRAM clock pins and the top's
  registers (SRAM hold plan below).
- Every register of a port path is timed against the mean clock arrival of
  the registers (``at_mean_arrival``), so the constraints are read again once
  the tree is built.
- ``pclk`` reaches only the APB side of the control block, 80
  registers at the west end, and gets its own small tree.

Top tree
~~~~~~~~

With 5 % derates early and late, every picosecond of clock that launch and
capture do not share costs about 0.1 ps of setup. The tree builder's own tree
from the pin parted into its west and east halves after about 200 ps and
clocked the registers at about 600 ps, so some 400 ps went unshared. The top's
tree is therefore built in three parts (``flow/gemm_unit/clock.tcl``, Runs,
designed clock tree of the top):

- A trunk of LVT BUFx16f cells at designed points runs from the pin down the
  east edge to the middle of the spine and along it to the centre channel.
  From there an H-tree runs through the strips: north and south strip, west
  and east half, and eight taps, one for each tile column and half. Its cells
  are not touched by later steps and its nets keep to M6 and M7.
- Every sink goes to the tap of its column and half, except the clock gates
  whose registers lie on both sides of the spine (the drain's, the feeder's
  F1 and the loader's). These share a ninth tap behind two buffers in the
  centre channel, so that paths between two such groups part there and not
  at the centre.
- The tree builder, started from the port, keeps the designed levels and
  builds the leaves below the taps and the gates with LVT buffers (BUFx8 to
  BUFx24), balanced through the designed levels.
- Each tile's clock pin hangs on its tap, with buffers in front of it while
  it arrives more than half a buffer ahead of the top registers' mean
  arrival, less the tile's own tree (the max_clock_tree_path of its slow
  view), plus a lag for that tile. The lags are skew on purpose, set from
  the tiles' input and output slacks of a routed run so that both sides of
  each tile have the same room.
- The port registers are buffered at their leaf nets until they lie within
  25 ps of the mean clock arrival that sign-off reads (8 ps for registers
  that only capture from inputs).
- Top registers and SRAM clock pins that arrive more than 108 ps before the
  latest tile register (a tile's clock pin plus its own tree, derated) get a
  buffer on their leaf net, so that the sinks of both levels stay within the
  120 ps skew cap once routed.

SRAM hold plan
~~~~~~~~~~~~~~

The fakeram inputs need 50 ps of hold at every corner. The twenty macros
have 2,568 input pins (18 x 138 and 2 x 42), and a delay cell on each would
cost about 2,600 cells and their rows in the narrow channels. The plan is to
clock the macros about 60 ps before the registers that drive them. Data
launched at the registers' latency then reaches an SRAM pin at least a clock
to output (about 45 ps) plus those 60 ps after the macro's edge. The same
skew gives the SRAM read paths (F1, W1, A1 and the drain) 60 ps more, and
takes 60 ps from the paths into the macros, which start at registers of the
wrappers and have room.

Two ways of doing this with the tree builder failed (Runs, first clock tree
of the top): hanging the SRAM pins on leaf buffers after the tree left them
on long, loaded nets, 200 ps late, and separate macro branches unbalanced the
gated registers. Eight later trials on the routed top (Runs, ECO stage and
early SRAM clocks) clocked the SRAMs 40 to 80 ps early, by moving their leaf
buffers up the tree or by giving the tree builder a latency for their pins,
and each left setup 10 to 150 ps worse. The premise above fails for the
accumulator's write data, which comes from the A2 sum registers through the
A3 row rescale multiplexer and has no room to give: with the SRAMs clocked
early, its worst input went from -47.6 to -92.2 ps. The SRAMs therefore
remain sinks of the one tree, as in top-10, and their inputs meet hold with
hold cells.

What that costs was measured on the routed top (``13_eco``) with
``make report-sram-hold``, which walks back from every SRAM input through its
buffers and reads its hold slack at FF with extracted wires. In top-17, 99 of
the 2,568 inputs had hold cells behind them, 148 cells in all, and the worst
input held by +10.8 ps; in top-21, 176 inputs have 411 cells of the top's
6,151, and the worst holds by +14.8 ps. The balanced tree puts the macros' edge level with the
registers that drive them, so a register's clock to output and the wire give
most of the 50 ps. The 2,600 delay cells (one an input) that the plan was
made to avoid, and the estimate of about 12,800 hold buffers in the plan's
review, did not arise. This is a departure from the plan of record, kept because every early
clock tried cost setup and the hold it was meant to buy is met without it.

Measured trees
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - clock buffers
     - insertion (ps, slow)
     - hold cells
   * - tile
     - 2,098 flops, 60 gates
     - 71
     - 122 to 137, routed
     - 775
   * - top (top-21)
     - 6,411 sinks of ``clk`` (flops, 20 SRAMs, 8 tiles) behind 39 gates,
       80 of ``pclk``
     - 671
     - up to 634, flat
     - 6,151

The tile's timing views come from the routed tile and carry its own
insertion (about 220 ps at SS) as the clock tree path of its clock pin. The
tree builder balances the tile pins against the top's registers by that
figure, so the tile pins are clocked about 220 ps before the top's registers
and the tiles' registers come out level with them. Measured flat over both
levels in top-21 (``make check-flat-clock``), the latest register is clocked
at 633.7 ps, against the 640 ps cap, and the registers of both levels spread
over 62.1 ps, against 120 ps. The ECO stage leaves the clock nets alone:
given them, its repair put clock buffers of their own on late registers and
took 11 past the cap (top-20).

Before the tree is built, each clock gate of the top moves to the middle of
the box of the registers it drives (``gates_centred``). The drain's word
gates serve registers along the whole spine, about 400 um of half perimeter;
left where the placer put it, one stood at the west end and the tree below
it reached 649.7 ps (top-18). A copy of each gate for each part of its
registers was tried as well and made the tree worse (gate-1 in
``runs/top_f2.rst``). The SRAMs are sinks of the same tree (SRAM
hold plan above).

Power grid plan
---------------

Tile: M1 and M2 rails under every row, M5 straps (0.12 um wide, 2.16 um
pitch) and M6 straps (0.288 um wide, 4.32 um pitch). The M6 straps are the
tile's supply pins.

Top:

- M1 and M2 rails in the strips and channels;
- M5 straps, 0.12 um wide at a 10.8 um pitch, join the rails to the mesh. The
  strips and channels are too narrow to be crossed by an M8 or M9 strap of
  both nets, and the first grid without M5 left rails unconnected there
  (PDN-0179). The regular pattern leaves each edge strip beside the tile rows
  with a strap of one net or a sliver, so each strip has a pair of its own.
  The two end columns of the spine, which hold the clock trunk buffers, have
  a second pair. Over the large SRAMs the regular straps reach the macros'
  M4 pins, and the exponent SRAMs, 8.3 um wide, have M5 straps of their own
  at 2.16 um;
- M8 straps, 0.544 um wide at a 6.25 um pitch, across the whole die, tile rows
  and channels included. The stacks from M5 draw M6 pads as tall as the M8
  strap, which the deck allows up to 640 nm (M6.W.2), and every pad cuts the
  M6 tracks under it. M8 at twice this density left 199 router violations over
  the SRAMs;
- M9 straps, 1.8 um wide at a 6.25 um pitch (1.325 um apart), over the whole
  die. They are the supply pins. At 0.4 ohm a square a strap has 0.22 ohm per
  um, against 0.74 at the 0.544 um of the first grid. No stack reaches below
  M8 from them, so only the 2 um maximum bounds their width;
- the tiles' M6 straps are reached by M7 straps, 0.16 um wide, that a macro
  grid for each tile column draws over the tiles and that meet the M8 mesh.
  They stand where the landing stacks from M9 stood, so the landings on the
  tile are unchanged. A stack from M9 draws M7 pads as wide as the M9 strap
  (M7.W.2), and with it the grid stage drew no M8 over the tiles. M7 straps of
  0.544 um left 94 router violations over the tiles, since they block the M7
  tracks along the whole tile. The tile grids keep a 0.54 um halo, except on
  the die edge side, so that the regular M5 straps stop short of the tiles'
  pin edges. Run up to the pin edges, they left 84 router violations there;
- the V6 cuts of every stack stand 0.34 by 0.08 um apart, since the grid's
  default arrays broke the 45 nm cut spacing (V6.S.1-2-3), and the M8 to M9
  cuts 0.114 um apart.

Static drop
~~~~~~~~~~~

The static drop limits are 0.5 % inside the tile and 2.5 % at the top, shared
out from the 3 % of the specification. Each level is read at feed points that
stand for the level above it, given as ``[power] sources`` in its sign-off
configuration.

The top is read at its bumps. Each rail has its own bump grid of 50 um pitch.
The VDD bumps stand at x = 22.396 + 50 i um and y = 7.785 + 50 j um (i from 0
to 6, j from 0 to 4), and the VSS bumps half a pitch further in x and in y,
35 bumps a rail. No pad size is given for the bumps, so we take a 20 um
square pad for each. That is 40 % of the pitch, a usual micro-bump pad at 50 um,
and it leaves 5 um between the pads of the two rails in x and in y, where
the nearest bump of the other rail stands 25 um off in each. The pad joins
every M9 strap of its net under it, three at the 6.25 um pitch, so a bump is
fed at points 2 um apart along each of these straps over the length of the
pad, 1,113 points a rail. A pad that the die edge cuts keeps its part inside.
``scripts/bump_sources.py`` writes the points from the routed DEF into the
configuration. With ``--pad 0`` it gives one point a bump instead, on the
strap of its net nearest the bump centre, which puts the whole 12.7 mA of a
bump (311 mW at 0.7 V over 35 bumps) into one strap. We read that model for
comparison only.

The tile is read at the top's via landings, in the tile's own frame. Every
crossing of a top M7 landing strap with a tile M6 strap of the same net
carries a via, so each M6 strap is fed every 6.25 um, 13 or 14 times along
its 82.7 um. The north and south tile of a column are mirrored alike and see
the same landings. The west columns (``u_tile0`` to ``u_tile3``) and the east
columns (``u_tile4`` to ``u_tile7``) give two sets, and the configuration
takes the east set, whose VDD straps run 5.9 um past their last landing, the
longest unfed end of the two.

Between two landings a tile strap carries its share of the tile current,
15.0 mW at 0.7 V over 15 straps or about 17 uA per um, on 1.32 ohm per um.
Fed at both ends every L, it drops i r L² / 8, which is 0.11 mV at
the 6.25 um landing pitch and would be 7 mV at a 50 um pitch.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - fed at
     - VDD
     - VSS
     - run
   * - ``gemm_tile``
     - tile
     - its whole M6 straps
     - 0.140 %
     - 0.135 %
     - tile-13
   * - ``gemm_tile``
     - tile
     - the top's landings, east set
     - 0.155 %
     - 0.152 %
     - ir-2
   * - ``gemm_tile``, SLVT clock tree
     - tile
     - the top's landings, east set
     - 0.260 %
     - 0.235 %
     - ir-tile
   * - ``gemm_tile``
     - tile
     - the top's landings, west set
     - 0.153 %
     - 0.153 %
     - ir-3
   * - ``gemm_unit``
     - first, M9 0.544 um
     - one point a bump
     - 16.531 %
     - 17.551 %
     - ir-1
   * - ``gemm_unit``
     - first, M9 0.544 um
     - 20 um pads
     - 14.204 %
     - 12.400 %
     - ir-11
   * - ``gemm_unit``
     - M9 1.8 um, M8 across the tile rows
     - one point a bump
     - 3.943 %
     - 3.589 %
     - ir-18
   * - ``gemm_unit``
     - M9 1.8 um, M8 across the tile rows
     - 20 um pads
     - 2.155 %
     - 2.210 %
     - pg-final

The landings add about 0.1 mV in the tile, as the pitch predicts. The top
reads 2.155 % on VDD and 2.210 % on VSS at its pads, and the summed drop
(``make check-ir-sum``) is 2.445 % on VSS against 3 %. The worst cells are
clock and repair buffers in the spine, where the drop lies between the M8
straps and the cells. The channels and edge strips, which only single M9
straps reached in the first grid, read 11 mV at most. At one point a bump the
same grid reads 3.9 %, because each bump then feeds one strap and the M8
straps at 6.25 um spread the current more slowly than the pads do. The runs
and the grids tried are in ``runs/power_grid.rst``.

Port budgets
------------

The top's budgets come from the specification (300 ps at the core-domain
inputs, 340 ps at its outputs, 4 ns at APB) and count from the mean clock
arrival at the registers. The tile's budgets are the project's own and follow
from the top's pipeline (Specification, section Pipeline):

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - derivation
   * - ``bc_*``
     - input 500 ps
     - the feeder's F2 stage forms the row's exponent, offsets and shifted
       magnitudes and drives the tile input registers directly across the
       strip and the spine. The placed top spent about 430 ps in logic and
       220 ps in wire to the far tile, so the tile keeps only
       680 - 500 - 20 = 160 ps from pin to register. Its operand pins sit on
       the west part of its edge, and the west tiles are mirrored, so the
       pins face the feeder at the middle of the spine. A budget of 560 ps
       left no room once the tile's tree was built: the 5 % derates on a
       220 ps tree put the input register 52 ps before the mean arrival for
       setup and 21 ps after it for hold, so setup and hold could not both
       be met (tile-11, Runs)
   * - ``wf_*``
     - input 350 ps
     - the loader's output registers at the middle of the spine drive the
       tile's fill registers over up to 180 um of spine, about 300 ps with
       derate, rounded up
   * - ``ps_*``
     - output 510 ps
     - the partials leave the T2 registers. The tile may take 150 ps from its
       clock to the pin (680 - 20 - 510), which leaves 510 ps for the hop
       across the strip and the alignment in the accumulator's A stage
   * - ``rst_n``
     - input 350 ps
     - a top register fans out to all eight tiles through a buffer tree
   * - ``scan_in``, ``scan_out``
     - 200 ps each way
     - short hops between tile and top, timed at the functional period too

At the top, the scan ports carry data only in shift, where the tester is
given 1 ns each way. In function and self-test they keep a token 100 ps,
since the chains through the far tiles end 350 um from the west edge.

The tile's row, fill and reset inputs come from the top's registers, so their
minimum delay is 20 ps, the fastest clock to output of a top flop at FF. With
0 the tile needed two hold buffers on every row input, which took 60 ps from
the top's F2 stage and still missed hold at FF by 1.3 ps (tile-12, Runs).
The flat timing across both levels checks that assumption. The other minimum
delays are 0. The driving cell is BUFx4 on every
input and the load 8 fF on every output (about 50 um of top wire). The
tile's timing views are written without driving cells, so that the timing
model does not count one into every arc.

Scan
----

Synthesis maps every register to a plain flop (the scan flops are barred).
After the floorplan, each DFFHQN or DFFLQN is rebuilt as the SDFH or SDFL of
the same drive and threshold, under the same name, with its scan enable on
``scan_en``. Synchronizer flops stay plain: synthesis keeps the
``gemm_sync`` and ``gemm_rst_sync`` modules and lists their instances, and
the swap skips every flop inside them. After global placement the flops of
each clock are ordered along a snake over the rows and cut into that clock's
chains. No chain mixes clocks, so no lockup latch is needed. The tile has two
chains of 1,049 flops, which the top joins in the netlist (``tile_scan_link``).

At the top, the 6,527 ``clk`` flops are shared between chain 8 and a segment
at the tail of each of chains 0 to 7, so that the nine ``clk`` chains come
out near equal (top-28, stitch log):

.. list-table::
   :header-rows: 1

   * - chain
     - route
     - flops
   * - 0 to 7
     - ``scan_in[i]``, ``u_tile<i>`` chains 0 and 1, a segment of 492 top
       flops, ``scan_out[i]``
     - 2,590
   * - 8
     - ``scan_in[8]``, 2,591 top flops, ``scan_out[8]``
     - 2,591
   * - 9
     - ``scan_in[9]``, the 66 ``pclk`` flops, ``scan_out[9]``
     - 66

Each segment is made of the top flops nearest to its tile's ``scan_out[1]``
pin, closest pairs first, ordered along the same snake, and stitched between
the buffered net of that pin and the ``scan_out`` port. The tiles' scan
inputs keep the drivers that synthesis gave them (``scan_in[i]`` and
``tile_scan_link``), so that the equivalence and RTL checks see every tile
input as the RTL has it. Chain 8 takes the rest in snake order over the
whole top. The ``scan_chains`` setting names each tile pin with the tile's
2,098 scan flops, and the stitch sizes the segments from that count, so it
must be updated whenever the tile's count changes.
The scan check holds the chains of each clock to near equal lengths (Design
checks, section Scan shift). Falling-edge flops, if any, are kept out of the
segments and close a chain that ends at a port.

Shift time
~~~~~~~~~~

In shift both clocks run at 200 MHz (5 ns). The unload of one pattern
overlaps the load of the next, so each pattern takes the longest chain in
shift cycles, one capture cycle, and one idle period before and after the
capture. The idle periods are needed because the constraints hold
``scan_en`` constant in every mode, so no path times its change, and the
tester must switch it with the clocks stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - chain 8 alone (before)
     - balanced (scan-1)
     - balanced, segments after the tiles (top-28)
   * - longest chain (flops)
     - 6,379
     - 2,574
     - 2,591
   * - cycles per pattern
     - 6,382
     - 2,577
     - 2,594
   * - time per pattern at 200 MHz
     - 31.9 us
     - 12.9 us
     - 13.0 us

A test of N patterns takes N x 2,577 + 2,574 cycles, the last term being
the final unload.

Threshold voltages
------------------

SLVT cells may be at most 35 % of the cells of each level. Synthesis keeps
the share low through the leakage price of its layout estimate. Setup repair
first runs with every threshold, then swaps the SLVT cells with the most
slack to their LVT twins until the share is 33 %, clock tree cells
excepted, and runs again with every
cell's threshold held, to mend what the swap cost with sizes and buffers.
Barring SLVT in that second pass is no help: the resizer then replaces the
SLVT cells already placed, which lost 30 to 40 ps on the first top runs.

Stages
------

Each stage reads the database of the one before and writes a database and a
DEF under ``build/flow/LEVEL``. A stage runs again only when the content of
its inputs changes (the scripts, the constraints, the settings and the stage
before), which make tracks with a hash of that content.

A level's setup may name instances that start at a given point
(``placement_hints``). They are held there through global placement and
legalized with the other cells after it. The top uses one: the core reset
synchronizer, whose output gates ``act_in_ready``, ``wgt_in_ready`` and
``res_out_valid``, starts in the south strip at the mouth of the middle tile
channel (185, 71 um). Left to the placer, it sat beside the APB block in the
northwest, 304 um from the south ports, and ``act_in_ready`` missed by
44.5 ps in top-17; from the hint's point the south ports are about 70 um
away and the north ones about 170 um (top-18, ``runs/top_f2.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1_synth
     - synthesis; the top takes the tile as a black box
   * - 2_floorplan
     - die, rows, tracks, macros by query, pins by edge
   * - 3_scan
     - scan flop swap
   * - 4_tap
     - tap and end cells, rows cut around macros
   * - 5_pdn
     - power grid
   * - 6_place
     - a buffer on every input port, placement hints, timing-driven global
       placement, electrical repair
   * - 7_stitch
     - scan stitch by location
   * - 8_detail
     - detailed placement
   * - 9_repair
     - setup repair, placed DEF
   * - 10_cts
     - clock tree, constraints read again, setup and hold repair
   * - 11_groute
     - global routing, setup and hold repair on the routes
   * - 12_droute
     - detailed routing, fill of every threshold flavour, timing on
       extracted parasitics
   * - 13_eco
     - top only: constraints read again on extracted wires, a buffer behind
       each hold cell near the slew limit, a buffer halfway along each net
       with an input over 90 % of the slew limit, hold cells taken off late paths
       where extracted hold allows, rounds of repair on extracted wires with
       routing of what changed, the clock nets left as built, fill
   * - views
     - the tile's abstract and its timing views, one corner a session
