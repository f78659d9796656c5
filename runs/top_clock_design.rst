Designed clock tree of the top (tree-1 to tree-7, top-22)
==========================================================

Top-21 clocked every sink from the tree builder's own tree, grown from the
northeast pin with a buffer list. That tree parts into its west and east
halves after three buffers (about 200 ps at SS), and the top's registers
come at about 600 ps, so the 5 % derate early and late falls on some 400 ps
of clock that launch and capture do not share. The worst path of top-21,
F1 north into tile 7, took 22.1 ps of credit for the shared part and lost
about 27 ps to the derate on the rest.

The tree is now built in three parts (``flow/gemm_unit/clock.tcl``):

- a trunk of LVT BUFx16f cells from the pin down the east edge to the
  middle of the spine and along it to the centre channel, then an H-tree
  through the strips: centre, north and south strip, west and east half,
  and eight taps, one for each tile column and half. The cells stand at
  designed points, are not touched by later steps, and their nets keep to
  M6 and M7;
- a ninth tap, behind two buffers in the centre channel, for the 18 clock
  gates whose registers lie on both sides of the spine (the drain's word
  and stage gates, the feeder's F1 gate, the loader's gates), so that paths
  between two such groups share the tree down to that tap;
- below the taps the tree builder, started from the port as before, builds
  the leaves with LVT buffers (BUFx8 to BUFx24) and balances them through the
  designed levels.

Each tile's clock pin is driven from its tap. Buffers go in front of it
while it comes more than half a buffer ahead of the top registers' mean
arrival, less the tile's own tree (the max_clock_tree_path of its slow
view), plus a lag per tile. The lags are skew on purpose: the tile's input
and output slacks of tree-5 were set against each other, so that tile 7,
whose inputs from F1 north were the worst class, is clocked 40 ps late and
tile 2, whose outputs to the accumulator were, 15 ps early.

Trials
------

Tree-1 to tree-7 start from top-21's placed database (commit 65fdc16);
tree-6 and tree-7 from a placement of the same netlist made with six
threads. WNS and TNS are read at the slow corner alone, with the
constraints read again on extracted wires, as sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 16 16

   * - run
     - tree
     - clock stage WNS (ps)
     - routed WNS (ps)
     - routed TNS (ns)
   * - top-21
     - tree builder from the pin, RVT BUFx4 to BUFx12
     - -46.7
     - -26.0
     - -5.32
   * - tree-1
     - designed levels, tree builder on the taps and gates only
     - -362.9 (flow)
     - not routed
     -
   * - tree-2
     - designed levels, tree builder from the port, RVT BUFx4 to BUFx12
     - -92.4 (flow)
     - not routed
     -
   * - tree-3
     - as tree-2, LVT BUFx8 to BUFx24
     - -35.1
     - -52.4
     - -9.98
   * - tree-5
     - as tree-3, tile pins 25 ps after the registers' mean less the tile's tree
     - -2.5 (flow)
     - -12.1
     - -0.25
   * - tree-7
     - as tree-5, lags per tile, tap for the wide gates
     - -17.8
     - -0.8
     - 0.0008

Tree-1 listed the taps and the gated nets for the tree builder alone, which
then balanced none of them against another (skew up to 348 ps within a tap).
In tree-3 the taps drove the tile pins directly, 55 ps ahead of the top's
registers less the tile's tree, and with a sharp edge, which also lowers the
tile's setup window (its setup table falls from -131 to -92 ps): F1 north
into tile 7 fell to -52.4 ps. Tree-6 (tree-5 with wide late nets in the
global-route repair) changed nothing at global route and was stopped. On
tree-7, sign-off's slack check (``--only slack``) read -0.85 ps on 3 of
17,957 endpoints at SS (an A1 path) and +5.1 ps of hold.

Shared clock
------------

The credit for the shared clock of the worst path of each class, and the
clock latencies at launch and capture (late and early, with derates):

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 10 10

   * - class, worst path
     - run
     - slack (ps)
     - credit (ps)
     - launch (ps)
     - capture (ps)
   * - F1 north into tile 7
     - top-21
     - -26.0
     - 22.1
     - 610.4
     - 327.2
   * -
     - tree-7
     - +0.5
     - 20.7
     - 547.2
     - 315.1
   * - activation SRAM 3 into F1 north
     - top-21
     - -20.8
     - 40.5
     - 608.3
     - 530.3
   * -
     - tree-7
     - +1.7
     - 20.7
     - 540.5
     - 469.7
   * - F1 into tile 6
     - top-21
     - -18.9
     - 22.1
     - 612.5
     - 325.6
   * -
     - tree-7
     - +0.8
     - 20.7
     - 539.1
     - 307.9
   * - A1 within the accumulator
     - top-21
     - -18.7
     - 40.8
     - 598.5
     - 527.4
   * -
     - tree-7
     - +1.8
     - 26.1
     - 558.5
     - 483.9

The credit fell, since the faster trunk reaches the centre sooner, but the
clock behind the parting point fell from about 400 to about 330 ps, and the
tile pins moved to where the tiles' inputs and outputs balance.

Integration (top-22 to top-26)
------------------------------

The designed tree then went into the flow with the tile's short tree (tile
clock record), hold repair that pads no end meeting its margin (hold cells
record), and in turn the RTL and floorplan changes below. Each run is the
whole flow at eight threads; the figures are the flow's after the ECO stage
(both corners in one session) and the routed top's utilization.

.. list-table::
   :header-rows: 1
   :widths: 9 45 11 11 10 14

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - placed, routed
   * - top-22
     - designed tree, short tile tree, unpadded hold repair
     - -3.0
     - -0.014
     - +10.1
     - not read, 68.8 %
   * - top-23
     - self-test backgrounds in the RTL (b0fd9f5, 3a6c5b7)
     - -74.7
     - -48.6
     - +3.8
     - 72.2 %, 75.7 %
   * - top-24
     - SRAM pin channels from 4.32 to 5.184 um
     - -33.8
     - -3.04
     - -7.6
     - 70.3 %, 77.7 %
   * - top-25
     - two-cycle compare from the background select, tile lags from top-24
     - -20.3
     - -4.23
     - +7.7
     - 71.0 %, 80.2 %
   * - top-26
     - balanced scan chains (each tile chain starts with a top segment)
     - -3.3
     - -0.017
     - +10.1
     - 68.1 %, 75.1 %
   * - top-27
     - the self-test fail registers and ``u_acc_sram0`` clocked one buffer late
     - +1.7
     - 0
     - +9.0
     - 68.1 %, 76.0 %

The self-test backgrounds added 10,924 cells and about 1,300 um2 at
synthesis, 30 % of the top's own logic, and most of it beside the SRAM pins:
the channels between the pin edges of a pair then held both the wrappers'
new write and compare logic and the read and write logic of the stores.
Top-23 lost 70 ps on paths that the change does not touch (F1 out of the
activation SRAMs, the accumulator's writes), and its placer raised its
target density from 0.70 to 0.99. Widening the channels by 0.864 um, into
the spine's spare width at the die width that the tile row sets, took most
of that back (top-24). The compare from the background select became a
two-cycle path with a bench assertion (top-25), and the balanced scan
stitch halved the chains' wire (218 to 115 mm) and took 2,000 repair
buffers out of the placed top (top-26).

On top-26 sign-off's slack check (``--only slack``) read -9.9 ps on 6 of
18,253 endpoints: the read of ``u_acc_sram11`` into its wrapper's fail
register through the new compare, and the A3 row overflow of the east
group into the westmost accumulator macro's write data (-3.4 ps). The
macros' input and output slacks showed room on the other side of both:
the fail registers' outputs had 98 ps or more and their inputs 63 ps of
hold, and ``u_acc_sram0``'s reads 47 ps. Top-27 clocks the twenty fail
registers and that macro one buffer (about 25 ps) late. More rounds of the
routed repair alone (top-26 again with six rounds) stayed at -3.3 ps.

Top-27 meets setup and hold in the flow (+1.7 ps, +9.0 ps) and at
sign-off, whose slack check passes every item at every corner and mode
(the whole run is described in the README).

A power grid redesigned for the bump feeds (``runs/power_grid.rst``) was
tried on top of top-27 (grid-1): its static drop read 2.2 % at the bump
grid, but the routed top missed setup by 17.4 ps (TNS -1.7 ns) after the
ECO stage, on the accumulator's writes into the SRAMs, ``res_out_ready``
into the drain and the drain itself. The top in this flow keeps the former
grid.

