Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with the flow's
constraints: scan flops and clock gates in, 5 % derate early and late, 20 ps
of setup uncertainty, ideal clocks and wires estimated from the placement.
Hold before the clock tree is only indicative. Figures that rest on the
SRAMs' typical-only view are estimates. Overflow is the global placer's final
density overflow; DRC is the router's own count. Top-10 gives its figures at
the clock tree, where its global route failed. A routed run gives its
figures after detailed routing, on extracted parasitics at the slow corner;
``tile_route.rst`` has each stage.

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
   * - tile-7
     - tile
     - 9_repair
     - +22.9
     - 0
     - -11.7
     - 0.10
     - -
     - 67.7 %
   * - tile-8
     - tile
     - 12_droute
     - -8.5
     - -0.04
     - +9.2
     - 0.10
     - 0
     - 69.7 %
   * - tile-9
     - tile
     - 12_droute
     - +6.0
     - 0
     - +9.5
     - 0.10
     - 0
     - 70.9 %
   * - tile-10
     - tile
     - 12_droute
     - -9.3
     - -0.15
     - +9.8
     - 0.10
     - 0
     - 69.3 %
   * - tile-11
     - tile
     - 12_droute
     - -26.2
     - -2.96
     - -24.5
     - 0.10
     - 0
     - 69.2 %
   * - tile-12
     - tile
     - 12_droute
     - +0.6
     - 0
     - +2.9
     - 0.10
     - 0
     - 70.4 %
   * - tile-13
     - tile
     - 12_droute, sign-off
     - +7.2
     - 0
     - +8.6
     - 0.10
     - 0
     - 69.8 %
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
   * - top-4
     - top
     - 9_repair
     - -32.2
     - -1.39
     - -2.4
     - 0.10
     - -
     - 60.0 %
   * - top-5
     - top
     - 9_repair
     - -79.1
     - -20.8
     - +0.1
     - 0.10
     - -
     - 61.7 %
   * - top-6
     - top
     - 9_repair
     - -39.2
     - -3.05
     - -10.3
     - 0.10
     - -
     - 59.5 %
   * - top-7
     - top
     - 9_repair
     - -28.5
     - -2.67
     - -0.1
     - 0.10
     - -
     - 59.6 %
   * - top-8
     - top
     - 9_repair
     - -58.9
     - -4.65
     - -5.1
     - 0.10
     - -
     - 61.5 %
   * - top-9
     - top
     - 9_repair
     - -50.8
     - -3.61
     - -5.8
     - 0.10
     - -
     - 61.5 %
   * - top-10
     - top
     - 11_groute (failed)
     - -172.4
     - -123.0
     - +6.1
     - 0.10
     - -
     - 62.4 %
   * - top-11
     - top
     - 12_droute
     - -527.3
     - -1,019
     - -1.4
     - 0.10
     - 85,151
     - 77.2 %
   * - top-12
     - top
     - 9_repair
     - -80.9
     - -16.3
     - +2.8
     - 0.10
     - -
     - 65.8 %
   * - top-13
     - top
     - 9_repair
     - -102.3
     - -7.73
     - +0.5
     - 0.10
     - -
     - 63.8 %
   * - top-14
     - top
     - 9_repair
     - -33.6
     - -1.50
     - +2.9
     - 0.10
     - -
     - 63.0 %
   * - top-15
     - top
     - 12_droute, sign-off
     - -132.7
     - -13.1
     - +2.0
     - 0.10
     - 5
     - 72.8 %
   * - top-16
     - top
     - 12_droute, sign-off
     - -61.2
     - -12.8
     - +8.4
     - 0.10
     - 0
     - 67.1 %
   * - top-17
     - top
     - 13_eco, sign-off
     - -45.4
     - -12.3
     - +10.1
     - 0.10
     - 0
     - 67.2 %
   * - top-18
     - top
     - 13_eco, sign-off
     - -32.4
     - -6.7
     - +10.3
     - 0.10
     - 0
     - 68.9 %
   * - top-19
     - top
     - 13_eco, sign-off slack
     - -25.0
     - -5.2
     - +10.1
     - 0.10
     - 0
     - 69.0 %
   * - top-20
     - top
     - 13_eco, sign-off slack
     - -27.8
     - -5.5
     - +10.5
     - 0.10
     - 0
     - 69.0 %
   * - top-21
     - top
     - 13_eco, sign-off
     - -26.0
     - -5.3
     - +10.5
     - 0.10
     - 0
     - 69.0 %
   * - tile-14
     - tile
     - 12_droute
     - +9.6
     - 0
     - +8.5
     - 0.10
     - 0
     - 68.6 %
   * - top-22
     - top
     - 13_eco
     - -3.0
     - -0.01
     - +10.1
     - 0.10
     - 0
     - 68.8 %
   * - top-23
     - top
     - 13_eco
     - -74.7
     - -48.6
     - +3.8
     - 0.10
     - 0
     - 75.7 %
   * - top-24
     - top
     - 13_eco
     - -33.8
     - -3.0
     - -7.6
     - 0.10
     - 0
     - 77.7 %
   * - top-25
     - top
     - 13_eco
     - -20.3
     - -4.2
     - +7.7
     - 0.10
     - 0
     - 80.2 %
   * - top-26
     - top
     - 13_eco, sign-off slack
     - -3.3
     - -0.02
     - +10.1
     - 0.10
     - 0
     - 75.1 %
   * - top-27
     - top
     - 13_eco, sign-off
     - +1.7
     - 0
     - +9.0
     - 0.10
     - 0
     - 76.0 %
   * - top-28
     - top
     - 13_eco
     - -20.8
     - -1.78
     - +17.3
     - 0.10
     - 0
     - not read
   * - top-29
     - top
     - 13_eco
     - -24.2
     - -2.52
     - +23.0
     - 0.10
     - 0
     - not read
   * - top-30
     - top
     - 13_eco
     - -22.4
     - -2.02
     - +22.4
     - 0.10
     - 0
     - not read
   * - top-31
     - top
     - 13_eco, sign-off slack, clocks, ir
     - +0.7
     - 0
     - +15.8
     - 0.10
     - 0
     - not read
   * - top-32
     - top
     - 13_eco
     - -15.9
     - -0.16
     - +18.1
     - 0.10
     - 0
     - not read
   * - top-33
     - top
     - 13_eco, sign-off (structure fails)
     - +4.1
     - 0
     - +21.8
     - 0.10
     - 0
     - 74.6 %
   * - top-34
     - top
     - 13_eco, sign-off passes
     - +4.1
     - 0
     - +21.8
     - 0.10
     - 0
     - 74.6 %
   * - top-35
     - top
     - 13_eco, sign-off's slack, clocks and ir
     - +1.8
     - 0
     - +16.6 (sign-off, SS)
     - 0.10
     - 0
     - 75.2 %
   * - util-1
     - top
     - 9_repair
     - +8.0
     - 0
     - +0.3
     - 0.10
     - -
     - 73.6 % placed
   * - util-2
     - top
     - 9_repair
     - -47.1
     - -9.47
     - -3.9
     - 0.10
     - -
     - 69.2 % placed
   * - util-3
     - top
     - 9_repair
     - -34.1
     - -3.18
     - +0.5
     - 0.10
     - -
     - 69.0 % placed
   * - top-36
     - top
     - 13_eco, sign-off's slack
     - +0.3
     - 0
     - +10.2
     - 0.10
     - 0
     - 71.3 % (63.4 % placed)
   * - util-4
     - top
     - 13_eco
     - -22.7
     - -0.33
     - +10.1
     - 0.10
     - 0
     - 70.8 % (63.8 % placed)
   * - util-5
     - top
     - 13_eco
     - -9.9
     - -0.10
     - +10.0
     - 0.10
     - 2
     - 71.7 % (64.6 % placed)
   * - util-6
     - top
     - 13_eco
     - +2.4
     - 0
     - +10.1
     - 0.10
     - 0
     - 55.8 % (49.8 % placed)
   * - top-37
     - top
     - 13_eco, sign-off's slack
     - +0.9
     - 0
     - +10.1
     - 0.10
     - 0
     - 71.6 % (64.0 % placed)
   * - top-38
     - top
     - 13_eco, sign-off's slack
     - +0.6
     - 0
     - +10.1
     - 0.10
     - 0
     - 70.6 % (63.3 % placed)
   * - top-39
     - top
     - 13_eco, sign-off's electrical check failed
     - +2.5
     - 0
     - +10.1
     - 0.10
     - 0
     - 72.2 % (63.7 % placed)
   * - top-40
     - top
     - 13_eco, sign-off's slack
     - +4.1
     - 0
     - +10.1
     - 0.10
     - 0
     - 72.2 % (63.7 % placed)

Top-28 to top-34 (``top_grid_closure.rst``) take the bump-fed power grid,
the scan segments after the tiles and the port registers clocked near the
mean into the flow; their figures are a slow-corner timing of the routed
database on extracted wires. Top-31 prices setup repair before routing as
the routed repair, top-32 puts ungated flops at the scan chains' port ends
top-33 clocks the registers that only capture from inputs near the mean,
and top-34 renames two scan nets that the netlist wrote as second drivers
of their ports. Top-35 buffers the leaf nets of top registers that the tree left
more than 108 ps ahead of the latest tile register (flat skew 112.2 ps).
Util-1 to util-3 (``top_utilization.rst``) are three attempts at the top's
placed utilization, judged at ``9_repair``. Top-36 (``top_area.rst``) forms the SRAM
wrappers' self-test background by bit class and fills 63.4 % of the rows at
``9_repair``. Util-4 to util-6 are top-36 with setup repair at the default
area price, with the weight fill registers started at the spine's middle,
and with 0.54 um macro halos. Top-37 (``apb_crossings.rst``) takes the
mended APB side of the crossings and the flat window over the SRAM clock
pins, and is release 1.2. Top-38 (``apb_restart.rst``) reads the core's
activity through the same ``pclk`` stages as the end count, and is release
1.3. Top-39 (``apb_start.rst``) sees that activity rise after two stages,
and failed sign-off's slew limit on one long net that the repair after the
tree had left. Top-40 is top-39's ECO stage again, with that net buffered
halfway along, and is release 1.4.

Tile-14 is the tile with its short SLVT clock tree (``tile_clock.rst``),
built at eight threads. Top-22 to top-27 (``top_clock_design.rst``) build
the top's clock as a designed trunk and H-tree with the tree builder below
its taps, on tile-14 and with hold repair that pads no end meeting its
margin (``hold_cells.rst``). Top-23 adds the self-test backgrounds to the
RTL, top-24 widens the SRAM pin channels, top-25 makes the compare from the
background select a two-cycle path, top-26 balances the scan chains
(``scan_balance.rst``), and top-27 clocks the self-test fail registers and
the westmost accumulator macro one buffer late. Top-24 was built in a
separate work tree at the same thread count.

Top-18 to top-21 (``top_f2.rst``) follow the RTL changes after the freeze
(a copy of the F2 align logic for the north tile row, input registers
without an enable) and the core reset synchronizer placed by the south
ports; top-19 moves the clock gates to the middle of their registers,
top-20 reads the constraints again after extraction in the ECO stage, and
top-21 keeps the clock tree out of the routed repair. Top-19 and top-20
went through sign-off up to its slack item only.

Top-17 (``top_eco.rst``) is top-16 repaired once more on its routed
database in the new ECO stage. The same record has eight trials at clocking
the SRAMs early (sram-1 to sram-8) and three with faster clock buffers
(clk-1 to clk-3), none of which was kept.

Top-15 and top-16 (``top_route.rst``) are the routed top against the routed
tile's views. Top-16 routes with no router violation and its sign-off run
is open only on setup (-64.9 ps) and four slew pins.

Top-14 and tile-11 (``scan_flop_drive.rst``) let placement repair size the
scan flops up and keep the hold cells out of setup repair; the top's placed
WNS comes within the 34 ps target, on an activation SRAM's read into the
feeder. Tile-11 routed clean but misses at its ``bc_*`` ports once the tree
is built.

Top-12 and top-13 are the flow of continuous integration (``make ci-flow``)
on the latest RTL, whose top has grown to 6,288 registers, against the
placed tile's views. Top-12 took the input buffers as the placer chose them,
hold delay cells, which slowed every tile input; top-13 uses BUFx2. Both
pass the floorplan and scan check and the early sign-off. Their worst paths
are the feeder's F2 stage into the far tile, ``u_feeder.f1_present_q[6]`` to
``u_tile7/bc_mag[34]``, arriving at 652 ps where the tile's pins want it
by about 560 ps: the F2 stage of the RTL is too long for the distance.

Tile-8 and top-7 are the first runs with the second repair pass holding
thresholds and the top's scan ports held to the period in function. Both
pass the floorplan and scan check. Top-8 is the same flow on the RTL with
the loader's weight column registered before decoding; it misses by 58.9 ps
on the drain (``slvt_second_pass.rst``). Top-9 adds the 100 ps scan port
budget and passes the early sign-off of constraints and taps; the drain
still sets its WNS (-50.8 ps).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - registers
     - cells placed
     - of which taps and end cells
     - SLVT share
   * - tile (each)
     - 22,374
     - 2,098
     - 25,913
     - 811
     - 33.0 %
   * - top (own)
     - 34,074
     - 6,288
     - 67,811
     - 13,241
     - 18.3 %
   * - unit, eight tiles and top
     - 213,066
     -
     - 275,115
     - 19,729
     -

Figures from tile-11 and top-14. The placed total, about 275,000 cells, lies nearer the 320,000 planned for
K = 16 than the 190,000 of K = 8, so K stays 16. The top's synthesis count
includes the twenty SRAM macros and the eight tile boxes.

Cells at the top's placement (top-14, the flow's cell usage report):

.. list-table::
   :header-rows: 1

   * - type
     - count
     - area (um2)
   * - macros (8 tiles, 20 SRAMs)
     - 28
     - 70,172
   * - tap and end cells
     - 13,241
     - 386
   * - tie cells
     - 8
     - 0.4
   * - repair buffers
     - 20,444
     - 2,074
   * - repair inverters
     - 93
     - 4
   * - other buffers and inverters
     - 4,166
     - 192
   * - clock gates
     - 43
     - 11
   * - flops (scan)
     - 6,288
     - 2,322
   * - logic
     - 23,500
     - 2,584
   * - total
     - 67,811
     - 77,745

The repair buffers, a third of the top's cells, sit on the long wires from
the spine ends to the middle and across the strips to the tiles.

Records of the runs that decided something:

- ``threshold_cap.rst``: tile-1 to tile-4, the SLVT cap and the full adder cell;
- ``tile_outline.rst``: tile-4 to tile-6, the tile outline;
- ``top_first_placement.rst``: top-1 to top-4, the top's grid, outline and
  first placed timing;
- ``slvt_second_pass.rst``: top-5 to top-9, the second repair pass;
- ``tile_route.rst``: tile-8, clock tree and routing of the tile;
- ``top_clock_tree.rst``: top-10, the top against the routed tile's views and
  its first clock trees;
- ``top_routing.rst``: tile-9 and top-11, the tile's signals stopped at M5
  and the first routing of the top;
- ``tile_signoff.rst``: tile-9 and tile-10 through sign-off's timing and
  layout groups (tile-10 at +0.6 ps setup and +9.4 ps hold there).
- ``sizing.rst``: the column depth K from the trial synthesis;
- ``scan_flop_drive.rst``: tile-11 and top-14, scan flops sized by repair,
  hold cells kept out of setup repair, and the tile's port window once its
  tree is built;
- ``tile_pass.rst``: tile-12 and tile-13, the row inputs' window and the
  tile's whole sign-off run, which passes;
- ``top_route.rst``: top-15 and top-16, the routed top and its whole sign-off
  runs;
- ``drain_read_path.rst``: drain-1 and drain-2, private placements of the top
  that took the drain's SRAM reads from -50.8 and -57.9 ps to +18.2 ps;
- ``top_eco.rst``: top-17, the ECO stage on the routed top and its whole
  sign-off run, sram-1 to sram-8, the trials at early SRAM clocks, and
  clk-1 to clk-3, the trials with faster clock buffers.
- ``top_f2.rst``: top-18 to top-21, the north copy of F2, the reset
  synchronizer's place, the clock gates, the ECO stage's constraints and
  clock nets, and their sign-off runs.
- ``tile_clock.rst``: tile-clk-1 to tile-clk-13, the tile's short clock
  tree (mean register clock from 227 to 130 ps at SS);
- ``hold_cells.rst``: hold-1 to hold-4, the cause of the top's doubled hold
  cells (the global-route hold pass padded ends that met its margin);
- ``repair_buffers.rst``: the top's repair buffers by class, and two scan
  stitch trials;
- ``mbist_backgrounds.rst``: the fault-injection run, the eight self-test
  backgrounds and the APB reset during a self-test;
- ``tile_bench.rst``: the tile's own testbench and its mutants;
- ``scan_balance.rst``: scan-1, the balanced top chains;
- ``power_grid.rst``: ir-1 onward, the static drop read at the bump grid
  and at the top's landings on the tile;
- ``top_clock_design.rst``: tree-1 to tree-7 and top-22 to top-27, the
  top's designed clock tree and its integration with the RTL and floorplan
  changes;
- ``handoff.rst``: handoff-1 to handoff-9, latency-1 and latency-2: the
  hand-off views, the Liberty port timing against sign-off, the views that
  agree with sign-off and the first result beat's latency;
- ``top_grid_closure.rst``: top-28 to top-35, the top on the bump-fed grid
  from the first run to sign-off, and the flat clock window;
- ``top_utilization.rst``: util-1 to util-3, the attempts at the top's
  placed utilization;
- ``top_area.rst``: the top's area by unit and by class, top-36 and util-4
  to util-6, the attempts at its causes;
- ``apb_crossings.rst``: top-37, the APB side of the crossings (ends lost
  in an APB reset, the core reset inside a ``pclk`` cycle) and the SRAM
  clock pins in the flat skew;
- ``apb_restart.rst``: top-38, starts written across the end of work that
  outlived an APB reset;
- ``apb_start.rst``: top-39 and top-40, ``BUSY`` at the first access after
  an APB reset right after a start, and the slew of a long net after the
  tree's repair;
- ``view_residue.rst``: views-1 to views-3, the hand-off Liberty's residue
  against sign-off at the ``pclk`` inputs and the pin wires under its checks;
- ``release.rst``: clean-1 to clean-8, the builds and sign-off from clean
  checkouts, and release-1, the sign-off command's release bars on release
  1.0.

The layout pictures ``gemm_tile.png`` and ``gemm_unit.png`` show the routed
levels of tile-14 and top-40 (``make pictures PICTURE_STAGE=routed`` on
clean-8's build).
