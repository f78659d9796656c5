Design checks
=============

Leola-GEMM is signed off level by level, ``gemm_tile`` first and then
``gemm_unit`` with the tile as a hard macro. Sign-off measures timing, the
netlists and the layout, and eight targets of the design are measured by
scripts of the project:

- stage balance of the row pipeline,
- fan-out of the broadcast, enable and weight-swap registers,
- the SLVT share of each level,
- known control outputs after a four-state reset,
- scan shift through all chains,
- setup and hold timed flat over both levels,
- insertion delay and skew of ``clk`` over both levels,
- the static IR drop of both levels summed.

Each check prints a single verdict line, ``PASS name ...`` or ``FAIL name ...``,
and exits non-zero on a failure. A check that cannot run (a missing database,
netlist or table, an unparsed line, a crash) fails as well, because the verdict
is only taken from a verdict line and an exit status of 0 together.

The checks read what the flow has built and start no flow stage, so they are
run after the stage they judge. The make targets are in ``scripts/checks.mk``
and the tool command lines in ``tools/checks_tools.mk``. All outputs go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - reads
   * - ``check-stages``
     - stage balance, both levels merged
     - ``CHECK_STAGE`` database of each level (default the placed one)
   * - ``check-fanout``, ``check-fanout-LEVEL``
     - register fan-out
     - ``CHECK_STAGE`` database
   * - ``check-clones``
     - slack of the register copies at the top, before and after copying
     - ``CHECK_STAGE`` database of the top
   * - ``check-slvt``, ``check-slvt-LEVEL``
     - SLVT share
     - the routed database of each level (``12_droute``, ``13_eco``)
   * - ``check-reset``, ``check-reset-LEVEL``
     - four-state reset on the RTL
     - ``RESET_RTL`` folder (default ``rtl``)
   * - ``check-reset-netlist``, ``check-reset-netlist-LEVEL``
     - four-state reset on the synthesized netlist
     - ``1_synth`` netlist of the level (and of the tile for the top)
   * - ``check-scan``, ``check-scan-LEVEL``
     - scan shift through all chains
     - ``SCAN_STAGE`` database (default ``7_stitch``)
   * - ``check-flat-timing``
     - setup and hold, both levels flat
     - ``FLAT_STAGE`` database of each level (default the routed stage,
       ``12_droute`` and ``13_eco``)
   * - ``check-flat-clock``
     - insertion delay and skew, both levels flat
     - as ``check-flat-timing``, slow corner only
   * - ``check-ir-sum``
     - static IR drop of both levels summed
     - sign-off output folders ``IR_TILE`` and ``IR_TOP``
   * - ``report-sram-hold``
     - a report with no limit: hold cells behind each SRAM input, its hold
       slack at FF, and the top's hold cells by master
     - the routed top (``13_eco``)
   * - ``check-stages-routed``, ``check-fanout-routed``,
       ``check-clones-routed``
     - the three checks above on the routed levels, timed on extracted wires
     - ``12_droute`` of the tile and ``13_eco`` of the top, outputs under
       ``build/checks/routed``
   * - ``report-repair-buffers``
     - a report with no limit: every buffer and inverter by the step that
       inserted it, with the net it drives
     - ``REPORT_STAGE`` of ``REPORT_LEVEL`` (default the placed top)
   * - ``report-hold-cells``
     - a report with no limit: every hold cell with the hold path it delays and
       the clock gates behind its launch and capture registers
     - as ``report-repair-buffers``, extracted wires on a routed stage
   * - ``report-area-units``
     - a report with no limit: the top's synthesized cells and area by unit
     - a synthesis of its own under ``build/area`` and the flow's ``1_synth``
   * - ``report-area-classes``
     - a report with no limit: every placed standard cell by class, with the
       utilization, and the repair buffers by net group
     - as ``report-repair-buffers``
   * - ``check-sram-wrapper``
     - proof of the SRAM wrapper's self-test logic against its earlier form
       (``doc/equivalence.rst``)
     - ``rtl/gemm_sram.sv`` and ``tests/reference/gemm_sram_reference.sv``
   * - ``check-cases``
     - each check on its failing case
     - ``tests/cases``, the placed and routed tile and the routed top
   * - ``checks``
     - the checks of the placed levels above, without the two flat checks,
       the IR sum and the cases
     -

Utilization band
----------------

``make check-floorplan`` holds the placed utilization of each level (standard
cells over the rows that macros leave free, taps and end cells aside) within
4 points of its target: 66 to 74 % for the tile against 70 %, and 58 to 66 %
for the top against 62 %. ``make check-floorplan-cases`` also shows the check
failing on a copy of its bad floorplan filled to 56 %, which the former top
limits of 50 to 66 % let pass.

The target is the placed figure that the outline was sized for, so that the
clock tree, the hold cells and the routed repair still fit (Flow notes,
Floorplan and outline). A level outside the band no longer has the outline
that the flow notes derive, and the outline must be sized again. The band is
set from what the placer and the router showed:

- Routing adds about 2 points at the tile (67.9 % placed, 69.8 % routed) and
  8 at the top (61.1 % placed, 69.0 % routed, top-21). At the upper edge the
  tile would route at about 76 % and the top at about 74 %.
- Beyond the upper edge the top did not close. Top-3 placed at 80 % took
  23,000 repair buffers and missed placed timing by 44.7 ps, and top-11 came
  to 77.2 % after global routing and left 85,151 router violations. Tile-4 at
  81 % met the clock but filled the die beyond the 70 % of the specification.
- Below the lower edge the rows are wider than the cells need. Tile-5 at
  63.7 % needed less repair than planned, and the next outline (tile-6) came
  to 67.7 %. The tops since top-4 have placed between 59.6 % (top-17) and
  63.0 % (top-14).

The figures of the current layouts are those of the build of top-21.

Stage balance
-------------

The requirement holds each stage from the activation read to the accumulator
write within 100 ps of the most critical stage, SRAM reads aside. Since all
stages run on ``clk`` at one period, we compare the worst setup slack of each
stage in the ``func`` mode at the slow corner.

A stage is named by the prefix of its endpoint register, as listed in the
specification (section Pipeline):

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
   * - F1
     - ``f1_*`` registers of the feeder
   * - F2
     - ``f2_*`` registers, the tile input registers ``t0_*`` of the row
       (``t0_valid_q``, ``t0_swap_q``, ``t0_row_*``), and at the top the
       broadcast pins ``bc_*`` of the eight tile macros
   * - T1, T2
     - ``t1_*``, ``t2_*`` registers of the tile and of the accumulator
   * - A1, A2
     - ``a1_*``, ``a2_*`` registers of the accumulator
   * - A3
     - write data and write enable pins (``wd_in``, ``we_in``) of the
       accumulator and row exponent macros

The weight fill registers ``t0_fill*``, ``t0_shadow_q`` and ``t0_active_q``
carry the tile's input prefix but load weights, so they are no endpoint of the
row pipeline. Paths that start at an SRAM output or at a self-test register
(``m1_*`` to ``m4_*``) are left out. Any other register, macro or input port
may start a path.

``scripts/stage_paths.tcl`` loads a level's database with the slow libraries
only and reads ``func.sdc`` with ``scan_en`` held low, as in function. It
propagates the clocks from ``10_cts`` on and takes wire parasitics from the
placement estimate. It writes the worst path of each stage to a table.
``scripts/stage_balance.py`` merges the tables of both levels (stage, endpoint,
startpoint, slack, data arrival), takes the worst row of each stage and fails
when the spread between the least and the most critical stage exceeds 100 ps,
when a stage has no timed path, or when a worst path is not timed within
``clk``.

At the top the tile is a hard macro, so F2 ends at the tile pins with the setup
time of the tile's Liberty, and T1 and T2 come from the tile's own database.
The tile's own F2 row starts at its ports with the 500 ps input budget of the
tile constraints. It only sets the stage figure where it is worse than the
top's path to the tile pins.

Run ``make check-stages`` once both levels are placed (``CHECK_STAGE`` selects
a later database).

Register fan-out
----------------

After placement, no broadcast, enable or weight-swap register may drive more
than 32 sinks. ``scripts/register_fanout.tcl`` counts the sinks on each output
net of the watched registers. A sink is an input pin of an instance or an
output port on that net, so a buffer counts as one sink, whatever it drives.

.. list-table::
   :header-rows: 1

   * - level
     - watched registers
   * - tile
     - input registers ``t0_valid_q``, ``t0_swap_q``, ``t0_row_*`` and
       ``t0_fill*``, and the gate enables ``t1_valid_q`` and ``t2_valid_q``
   * - top, feeder
     - ``f0_valid_q``, ``f0_swap_q`` and all ``f1_*`` registers, which feed
       the broadcast to the tiles
   * - top, loader
     - ``w0_valid_q``, ``w1_valid_q``, all ``w2_*`` and all ``w3_*`` registers of the fill
       bus
   * - top, accumulator
     - ``t1_valid_q``, ``t2_group_valid_q``, ``a1_group_valid_q`` and the lane
       copies ``t2_new_exp_copy_q``, ``t2_sum_shift_q`` and ``t2_keep_q``
   * - top, drain and self-test
     - ``d0_valid_q``, ``d1_valid_q``, ``run_q``, ``done_q`` and the ``m1_*``
       registers that go to all 20 SRAM wrappers

Each name pattern must find at least one register, so a renamed register fails
the check instead of dropping out of it. The ten worst nets are printed. Run
``make check-fanout``.

The RTL meets the limit by copying some registers, all in the accumulator:
the group valid and first-block flags (one a tile), the new row exponent (one
a group) and the sum shift and keep flags (one a lane).
``scripts/clone_slack.tcl`` records, for each group of copies, the setup
slack of each copy as placed and that of the single register it replaces,
timed with all the group's loads moved onto the first copy and no new
buffering. It fails when a copy misses setup or is slower than the single
register. Run ``make check-clones``; the table is written to
``build/checks/gemm_unit/clones.tsv``. On the placement of top-16 and top-17:

.. list-table::
   :header-rows: 1

   * - copies
     - groups
     - sinks a group
     - single register (ps)
     - copies, worst to best (ps)
   * - group valid, 8 a group
     - 2
     - 16 to 24
     - -1,053 to -928
     - +199.6 to +518.7
   * - first block, 8
     - 1
     - 15
     - -1,079
     - +171.1 to +486.1
   * - new row exponent, 8
     - 8
     - 14 to 31
     - -1,662 to -1,015
     - +40.3 to +170.9
   * - sum shift, 32
     - 5
     - 102 to 182
     - -3,340 to -1,796
     - +64.4 to +398.0
   * - keep, 4
     - 8
     - 9 to 12
     - +33.7 to +256.5
     - +205.6 to +391.0

On the placement of top-21 every copy still meets setup, the worst at
+36.6 ps, where the single registers would miss by up to 3,235 ps.

Routed levels
-------------

The requirements close on the routed databases, so stage balance, register
fan-out and the register copies also run on ``12_droute`` of the tile and
``13_eco`` of the top. There the timing reads wires extracted with the kit's
rules (``rcx_patterns.rules``) and brought back through SPEF, as the ECO
stage reads them, in place of the placement estimate. A routed check fails
when a signal net has no wires or the extraction refuses the layout, since
such a net would be timed as ideal.

The single register that a group of copies replaces was never routed. On a
routed database each copy must therefore meet setup on its extracted wires,
and the comparison with the single register is made on the placement estimate
for both sides.

On top-21 and its tile:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - stage balance
     - ``PASS``, spread 38.4 ps between F2 (top, -26.0 ps at
       ``u_tile7/bc_mag[102]``) and T1 (tile, +12.4 ps)
   * - register fan-out
     - ``PASS``, at most 24 sinks in the tile and 12 at the top
   * - register copies
     - ``FAIL``, two groups of the new row exponent miss setup on extracted
       wires: ``t2_new_exp_copy_q[1]`` by 9.4 ps and ``t2_new_exp_copy_q[3]``
       by 4.3 ps. Both lie within the top's open setup miss. Every other
       copy meets setup, and every group is faster than its single register.

The three checks took 27, 3 and 23 s. ``make ci`` runs the routed stage
balance and fan-out, and ``make signoff`` all three, the copies under the key
``clone_slack_routed`` of the pending list.

Repair buffers and hold cells
-----------------------------

Two reports with no limit tell where the buffers of a level come from.
``scripts/repair_buffers.tcl`` lists every buffer and inverter with the net it
drives: its fan-out, its length (routed length on a routed stage, half
perimeter before), its region of the die, the module that starts the chain of
repeaters it belongs to and the modules and register pins at its end.
``scripts/repair_buffers.py`` prints the totals by class and by kind of net.
The class follows from the instance name that each step gives:

.. list-table::
   :header-rows: 1

   * - class
     - instance names
     - inserted by
   * - ``port_in``, ``port_out``
     - ``input*``, ``output*``
     - the port buffers of the placement stage
   * - ``length``, ``slew``
     - ``max_length*``, ``load_slew*``
     - the electrical repair after placement
   * - ``setup``
     - ``rebuffer*``
     - setup repair
   * - ``hold``
     - ``hold*``
     - hold repair
   * - ``tree``
     - ``clkbuf*``, ``clkload*``
     - the clock tree
   * - ``port_eco``, ``slew_eco``
     - ``port_buffer*``, ``slew_buffer*``
     - the ECO stage
   * - ``synthesis``
     - any other name
     - synthesis

A net is a scan link when its repeaters reach SI pins alone, part of the scan
enable or reset tree when they reach an SE or reset pin, and data otherwise.
At the top the regions are the strips between spine and tile rows, the spine
with its SRAM channels, the channels between the tiles and the die edges.

``scripts/hold_cells.tcl`` follows each hold cell forward through repeaters
to the pin it delays and reads the worst hold path there at FF, with
``scan_en`` left open as the flow's hold repair sees it. It records the start
and end registers, the clock gate behind each and the late capture clock less
the early launch clock, net of the pessimism that the two share.
``scripts/hold_cells.py`` prints the cells by endpoint and by gate pair.

Run ``make report-repair-buffers`` and ``make report-hold-cells``, with
``REPORT_STAGE=13_eco`` for the routed top. The figures of top-21 are in the
run records of the repair buffers and the hold cells.

Two more reports tell where the top's area lies. ``make report-area-units``
synthesizes the top as the flow does and then groups the optimized cells
back into the modules, which gives cells and area by unit next to the flow's
flat synthesis. The two runs differ by a few percent, so the shares locate
the area and the flat figures stand for the design. ``make
report-area-classes`` sorts every standard cell of a stage by class
(registers, clock gates, logic, port buffers and the repair classes above)
and by region, sums them to the cell area and utilization of the floorplan
check, which it must match, and adds the repair buffers by net group from
the table of ``report-repair-buffers``. ``make report-area-cases`` feeds
both reports cut and corrupted tables and must see each fail. The figures
of top-35 and top-36 are in ``runs/top_area.rst``.

SLVT share
----------

At most 35% of the standard cells of each level may be SLVT.
``scripts/slvt_share.tcl`` counts the instances whose master ends in ``_SL``
over all standard cells of the routed database, hold, tree and ECO cells
included. Macros, taps, fill and decaps are left
out, and a master of no known threshold fails the check. Run
``make check-slvt``.

Four-state reset
----------------

The testbenches ``scripts/reset_unit_tb.sv`` and ``scripts/reset_tile_tb.sv``
start the design from unknown state with the resets asserted at time zero and
all inputs held low. The top's resets are held for four ``pclk`` cycles (about
60 ``clk`` cycles) and the tile's for six ``clk`` cycles. The check opens two
cycles into the reset, once the synchronous resets have had edges, and runs for
about 50 ``pclk`` cycles after the release, with two APB reads (``ID`` and
``STATUS``) on the way.

At every sample the following must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - level
     - sampled on the falling edge of ``clk``
     - sampled on the falling edge of ``pclk``
   * - top
     - ``act_in_ready``, ``wgt_in_ready``, ``res_out_valid``, and
       ``res_out_data`` while ``res_out_valid`` is high
     - ``apb_pready``, ``apb_pslverr``, ``done``, and ``apb_prdata`` when a
       read completes
   * - tile
     - ``ps_valid``, and ``ps_sum`` and ``ps_exp`` while ``ps_valid`` is high
     -

``scripts/sim_files.py`` writes the file list. The clock gate wrapper holds a
kit cell, so the kit's cell models are passed by path even for the RTL. The
LVT and SLVT cells behave as their RVT twins, so their models are renamed
copies under ``build/checks/models``. The kit's SRAM model ORs a write into the
old word, so the list takes a copy under the same folder that writes the word.
``make check-reset`` runs the RTL and ``make check-reset-netlist`` the
synthesized netlists, both without specify blocks.

Scan shift
----------

Each scan flop must lie in a chain, and each chain must shift. The stitch
links a scan input to the ``QN`` of the flop before it, so each flop of a
chain inverts the shifted bit. Inverters that later stages add to a link
count as well.

``scripts/scan_chains.tcl`` writes the netlist of the database and traces each
chain from its ``scan_out`` port back to its ``scan_in`` port, through
buffers, inverters and, at the top, through a tile macro from a scan output to
the scan input of the same index. It fails on an open link, a flop reached
twice, a chain that passes another cell, or a scan flop in no chain.
``scripts/scan_bench.py`` compares the flops of each chain at its own level
with the counts that the stitch stage logged, also for a chain that ends at a
tile pin. The longest chain of a clock may exceed that clock's mean length by
at most 1 % (or one flop), since it sets the shift time. The script then
writes a testbench with each chain's length, shift latency and inversion.
The simulation holds ``scan_en`` and ``test_mode`` high, drives all clock
ports with one clock and shifts zeros, ``0011`` repeated, zeros again and a
single walking one into all chains at once. Each output must equal
the input one latency earlier (the number of rising-edge flops in the chain),
inverted where the chain inverts, and the walking one must come out after
exactly that latency.

At the top, chains 0 to 7 run from a segment of top flops through both chains
of a tile and the top's link between them, so the tile is traced first and its
netlist from ``SCAN_STAGE`` stands in for the macro. Run
``make check-scan`` after ``7_stitch``, or with ``SCAN_STAGE`` set to a later
stage.

Flat timing
-----------

At the top each ``u_tileN`` is timed through the tile's Liberty view, so the
top's own run leaves out the paths inside the tiles and takes the timing at
the tile pins from a model. The flat check times the whole unit at once from
both levels' netlists and extracted wires.

``scripts/flat_timing.tcl`` runs four sessions. One a level copies the
database of ``FLAT_STAGE`` to ``build/checks/flat`` first, since the flow may
replace it during the run, writes the netlist without taps, decaps and fill,
and extracts the routed wires with the kit's rules into a SPEF file.
``FLAT_STAGE_gemm_tile`` and ``FLAT_STAGE_gemm_unit`` set one level's stage.
One session a corner (slow and fast) then reads that corner's cell libraries
and the SRAM libraries, but not the tile's Liberty, so that each ``u_tileN``
links to the tile's netlist. It reads the top's SPEF once and the tile's SPEF
once for each ``u_tileN`` (``read_spef -path``), then ``func.sdc`` with the
clock tree taken as built (``::clock_tree_built``) and ``scan_en`` held low, and
propagates all clocks.

.. list-table::
   :header-rows: 1

   * - file in ``build/checks/flat``
     - content
   * - ``LEVEL.v``, ``LEVEL.spef``
     - netlist and extracted wires of each level
   * - ``LEVEL.wires``
     - stage and build time of the database, and whether its wires were
       extracted clean, with faults or not at all
   * - ``CORNER.tsv``
     - worst and total negative slack for setup and hold with the worst
       endpoint, drivers without parasitics, and at the slow corner the clock
       figures
   * - ``CORNER.setup.rpt``, ``CORNER.hold.rpt``
     - the ten worst paths of each path group
   * - ``slow.clock.rpt``
     - clock latency report of ``clk``

``scripts/flat_verdict.py`` judges the tables. ``flat_timing`` passes only if
the setup and hold WNS are not negative at both corners and both levels were
extracted without a layout fault. A stage without routed wires (before
``12_droute``) gives the netlist alone, which can be timed while working but
fails the check. A layout that the extraction refuses for opens or shorts is
extracted again with its faults, for the same reason, and fails as well. The
count of drivers without parasitics is printed for each corner.

The wires are extracted once, from the one model of the kit's rules, so both
corners see the same RC and couplings count as grounded capacitance. The
SRAMs have a typical view only, which is read at both corners with the 10%
derate of the unit constraints. Only the ``func`` mode is timed. The tile's
Liberty view, the LEF and the DEF are not read. Run
``make check-flat-timing`` once both levels are routed.

Flat clock
----------

The insertion delay of ``clk`` may be at most 640 ps and its skew at most
120 ps, over both levels. The slow session takes the late arrival of the
rising edge of ``clk``, 5% derate included, at the clock pin of every
register and SRAM of the flat design, the tile registers of all eight tiles
among them.

.. list-table::
   :header-rows: 1

   * - figure
     - taken over
     - limit
   * - insertion delay
     - latest arrival at any register or SRAM clock pin
     - ``FLAT_INSERTION``, 640 ps
   * - skew
     - latest minus earliest arrival over the registers and the SRAMs
     - ``FLAT_SKEW``, 120 ps

The twenty SRAMs are sinks of the one tree (flow notes, SRAM hold plan) and
count in both figures. Clock gates are no sinks. Registers on the falling
edge of ``clk`` and clock pins that have no arrival are counted and printed
but left out. ``pclk`` is not measured. The verdict ``flat_clock`` gives both
figures and the pins that set them. It fails as well when a level's wires
were not extracted clean, or when fewer or more than 20 SRAM clock pins were
timed. These figures differ from the sign-off
command's clock latency and skew, which count each level's own registers
alone. Run ``make check-flat-clock``,
which shares the slow session with ``check-flat-timing`` in one make call.

Summed IR drop
--------------

The static IR drop may take at most 3.0% of each rail over both levels
(0.5% in the tile and 2.5% at the top). The sign-off command's ``ir`` check
computes each level's drop at that level's own power and at the feed points
of its ``[power] sources``: the tile at the top's via landings on its M6
straps, the top at its bumps, and at the top each tile draws the power of the
tile's own run (flow notes, Power grid plan). It writes one item
``drop/NET`` a net to ``report.json`` in its output folder, and notes for each
net where it was fed.

``scripts/ir_sum.py`` reads those items from the folders ``IR_TILE`` and
``IR_TOP`` (default ``build/signoff/gemm_tile`` and
``build/signoff/gemm_unit``), adds the two levels net by net and fails when
the worst rail is above ``IR_LIMIT`` (3.0%). A missing folder, report, ``ir``
check or item fails, and so does a report of the other level, a net that one
level reads and the other does not, and a net that was read with the level's
own supply pins as ideal sources instead of at ``power.sources``. The check
runs no sign-off, so the folders must come from sign-off runs that held the
``ir`` check, for example
``signoff run signoff/gemm_tile.toml --only ir --out build/checks/signoff-ir-tile``
and ``make check-ir-sum IR_TILE=build/checks/signoff-ir-tile``. Each level's
own limit is judged by the sign-off command, not here. The sum is a bound,
since the worst point at the top need not feed the worst point in a tile.
Current density and dynamic drop are not read.

Failing cases
-------------

Each check, and the SRAM input hold report, was seen to fail on a planted fault. ``make check-cases`` rebuilds
the cases under ``build/checks/cases`` and passes only if each check fails on
its case with the figure of that fault in its verdict, so a case that merely
cannot run does not count.

.. list-table::
   :header-rows: 1

   * - check
     - case in ``tests/cases``
     - verdict seen
   * - stage balance
     - made-up tables of both levels with A1 150 ps less critical than T1
     - ``FAIL stage_balance: spread 150.0 ps between T1 (slack 20.0) and A1
       (slack 170.0), limit 100 ps``
   * - register fan-out
     - the placed tile with 40 more buffers on the ``t0_valid_q`` output net
     - ``FAIL register_fanout gemm_tile fanout_bad: 306 register outputs
       watched, worst 43 sinks, 1 over 32``
   * - register copies
     - the placed top with the first group valid copy moved to the die's far
       corner
     - ``FAIL clone_slack gemm_unit 9_repair: 24 groups of 6 families, 280
       copies; a copy misses setup or is slower than the single register at
       u_accumulator.t2_group_valid_q[*]``
   * - SLVT share
     - the placed tile with all logic cells swapped to their SLVT twins
     - ``FAIL slvt_share gemm_tile slvt_bad: SLVT 25188 of 25188 cells, share
       1.000, limit 0.35``
   * - four-state reset
     - an RTL copy with ``res_valid_q`` of the drain left unreset
     - ``FAIL reset_gemm_unit rtl: 790 clk and 0 pclk output samples unknown,
       first res_out_valid at 39440 ps``
   * - scan shift
     - the tile's stitched netlist with the first scan input tied low
     - ``FAIL scan_shift gemm_tile netlist: 1 of 2 chains do not shift as
       traced``
   * - scan shift
     - the tile's chain table with half of chain 0 moved onto chain 1
     - ``FAIL scan_shift gemm_tile: chain 1 holds 1573 flops, 50.0 % over the
       mean of 1049.0 on clk (limit 1 %)``
   * - flat timing
     - made-up tables of both corners with 6.3 ps of hold violation at the
       fast corner
     - ``FAIL flat_timing: hold WNS -6.3 ps at fast``
   * - flat clock
     - the made-up slow table with 140 ps between the latest register and
       the earliest SRAM clock pin
     - ``FAIL flat_clock: insertion 612.0 ps (limit 640), skew 140.0 ps
       (limit 120) at slow``
   * - flat clock, SRAMs left out
     - the same table with its 20 SRAM clock pins missing
     - ``FAIL flat_clock: insertion 612.0 ps (limit 640), skew 100.0 ps
       (limit 120) at slow; 0 of 20 SRAM clock pins timed``
   * - summed IR drop
     - made-up sign-off reports with 0.38% in the tile and 2.72% at the top
       on VSS
     - ``FAIL ir_sum: VSS 0.380 % (gemm_tile) + 2.720 % (gemm_unit) =
       3.100 %, over 3 %``
   * - summed IR drop, ideal supplies
     - the same tile with a top report read over its own M9 pins
     - ``FAIL ir_sum: tests/cases/ir_sum_ideal/report.json reads VDD with
       ideal supply pins, not at power.sources``
   * - SRAM input hold (a report)
     - the placed tile's database given as the top's
     - ``FAIL sram_hold gemm_unit: no SRAM macro in
       build/flow/gemm_tile/9_repair.odb``
   * - register fan-out, routed
     - the routed tile with the 40 buffers of the placed case
     - ``FAIL register_fanout gemm_tile fanout_bad_routed: 306 register
       outputs watched, worst 43 sinks, 1 over 32``
   * - stage balance, routed wires
     - the placed tile read as routed (``CHECK_WIRES=extracted``)
     - ``FAIL stage_paths gemm_tile: 25580 nets have no wires, the first
       _00001_``
   * - register copies, routed
     - the routed top with the copy of the placed case moved, which leaves
       its nets open
     - ``FAIL clone_slack gemm_unit: the wires could not be extracted
       (...)``
   * - repair buffers (a report)
     - a table with a class that no step of the flow names
     - ``FAIL repair_buffers: ...: unknown class or region in
       split_buffer7``
   * - hold cells (a report)
     - the placed tile, which has no hold cell yet
     - ``FAIL hold_cells gemm_tile: no hold cell in
       build/flow/gemm_tile/9_repair.odb``

First figures
-------------

These were measured at 01:50 on the databases that the flow had just built,
the tile at 01:45 and the top at 01:48. A second run on the same databases with
the checks of commit ``0022b18`` gave the same figures.
The working tree then held changes to the feeder, the conversion, the loader
and the package and to the flow settings that were not yet committed, and the
databases were built from that tree. They are identified by the SHA-256 prefix
of the files.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 prefix
   * - ``gemm_tile/7_stitch.odb``
     - 6cefb8d4
   * - ``gemm_tile/9_repair.odb``
     - 8c23f7cc
   * - ``gemm_unit/7_stitch.odb``
     - aee79ef2
   * - ``gemm_unit/9_repair.odb``
     - b6f2ed32
   * - ``gemm_tile/1_synth/gemm_tile.v``
     - b6225321
   * - ``gemm_unit/1_synth/gemm_unit.v``
     - 5d9ea40d

Stage balance
~~~~~~~~~~~~~

The merged table at ``9_repair`` (ideal clocks, placement estimate) is below.
The worst row of each stage is the one that counts, and the tile's F2 row and
the top's T1 row are shown for completeness.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - slack (ps)
     - arrival (ps)
     - endpoint
     - startpoint
   * - F1
     - top
     - -20.5
     - 644.5
     - ``u_feeder.f1_present_q[1]``
     - ``u_feeder.f0_row_q[0]``
   * - F2
     - top
     - -44.7
     - 631.7
     - pin ``u_tile7/bc_mag[125]``
     - ``u_feeder.f1_present_q[24]``
   * - (F2)
     - tile
     - 142.8
     - 491.2
     - ``t0_row_mag_q[60]``
     - port ``bc_mag[60]`` (430 ps budget)
   * - T1
     - tile
     - 23.3
     - 605.4
     - ``col[2].u_column.t1_group[1].t1_data_q[34]``
     - ``t0_row_sign_q[1]``
   * - (T1)
     - top
     - 210.2
     - 396.5
     - ``u_accumulator.t1_block_exp_q[4]``
     - ``u_feeder.f2_row_exp_q[0]``
   * - T2
     - top
     - -22.1
     - 641.5
     - ``u_accumulator.g_group[2].g_lane[2].t2_sum_shift_q[4]``
     - ``u_accumulator.t1_block_exp_q[5]``
   * - (T2)
     - tile
     - 28.3
     - 598.3
     - ``col[3].u_column.t2_sum_q[19]``
     - ``col[3].u_column.t1_group[0].t1_data_q[0]``
   * - A1
     - top
     - -15.1
     - 627.6
     - ``u_accumulator.g_group[5].g_lane[0].a1_part_q[3]``
     - pin ``u_tile5/ps_exp[3]``
   * - A2
     - top
     - -30.0
     - 660.0
     - ``u_accumulator.g_group[2].g_lane[2].a2_lane_overflow_q``
     - ``u_accumulator.g_group[2].g_lane[2].a1_old_q[0]``
   * - A3
     - top
     - 28.5
     - 581.5
     - pin ``u_acc_sram4.g_wide.u_macro/wd_in[11]``
     - ``u_accumulator.g_group[5].g_lane[2].a2_lane_overflow_q``

This first run also had a row F0 for the ``f0_*`` registers, with 342.4 ps of
slack, and failed on it with a spread of 387.1 ps. Those registers are loaded
with the activation SRAM address, at edge 0, so their logic lies before the
activation read and outside the pipeline that the balance rule covers. We
dropped the row. The other seven stages lie within 73.2 ps of each other.

Register fan-out
~~~~~~~~~~~~~~~~

Both levels pass at ``9_repair``. The tile has 306 watched register outputs
with at most 14 sinks, and the top 669 with at most 8.

.. list-table::
   :header-rows: 1

   * - tile sinks
     - tile register
     - top sinks
     - top register
   * - 14
     - ``t0_row_mag_q[34]``
     - 8
     - ``u_accumulator.g_group[0].g_lane[0].t2_sum_shift_q[1]``
   * - 13
     - ``t0_row_mag_q[37]``
     - 8
     - ``u_accumulator.g_group[2].g_lane[0].t2_sum_shift_q[1]``
   * - 10
     - ``t0_row_mag_q[26]``
     - 8
     - ``u_accumulator.g_group[5].g_lane[1].t2_sum_shift_q[1]``
   * - 10
     - ``t0_row_mag_q[75]``
     - 7
     - ``u_accumulator.g_group[0].g_lane[2].t2_sum_shift_q[0]``
   * - 9
     - ``t0_row_exp_q[0]``
     - 7
     - ``u_accumulator.g_group[6].g_lane[3].t2_sum_shift_q[1]``
   * - 9
     - ``t0_row_exp_q[1]``
     - 6
     - ``u_accumulator.g_group[0].g_lane[0].t2_sum_shift_q[0]``
   * - 9
     - ``t0_row_exp_q[2]``
     - 6
     - ``u_accumulator.g_group[0].g_lane[3].t2_sum_shift_q[1]``
   * - 9
     - ``t0_row_exp_q[3]``
     - 6
     - ``u_accumulator.g_group[1].t2_new_exp_copy_q[2]``
   * - 9
     - ``t0_row_mag_q[100]``
     - 6
     - ``u_accumulator.g_group[1].t2_new_exp_copy_q[6]``
   * - 9
     - ``t0_row_mag_q[60]``
     - 6
     - ``u_accumulator.g_group[2].g_lane[3].t2_sum_shift_q[0]``

In the synthesized top, before layout, 12 copies of ``t2_sum_shift_q`` drove 33
or 34 sinks. The placement repair buffered them, which is what the bar asks
for.

SLVT share
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - share
   * - tile
     - 3,376
     - 14,054
     - 7,758
     - 0.308
   * - top
     - 24,242
     - 15,671
     - 14,908
     - 0.272

Both pass at ``9_repair``.

Scan chains
~~~~~~~~~~~

All chains shift at ``7_stitch`` (``PASS`` at both levels). The walking one came
out of each chain after exactly its latency, and no bit differed.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - latency (cycles)
     - inverts
   * - tile
     - 0, 1
     - 1,049 each
     - 1,049
     - yes
   * - top
     - 0 to 7, one tile each
     - 2,098 each
     - 2,098
     - no
   * - top
     - 8 (``clk``)
     - 5,002
     - 5,002
     - no
   * - top
     - 9 (``pclk``)
     - 66
     - 66
     - no

At the tile's ``9_repair`` the links also carry 163 buffers and 164 inverters,
and the chains still shift.

Four-state reset
~~~~~~~~~~~~~~~~

The check passed on the RTL of the working tree and on the synthesized
netlists of both levels, with 824 ``clk`` and 56 ``pclk`` samples at the top
and 204 ``clk`` samples at the tile.

Flat timing and clock
~~~~~~~~~~~~~~~~~~~~~

The flat checks were first run at 17:43 on the routed databases of the working
tree, the tile's ``12_droute.odb`` of 17:27 (SHA-256 prefix ``60c15d74``) and
the top's of 17:38 (``ec40ce6b``). Both failed. The top's extraction was
refused because net ``_07839_`` touches another net on M4 between
``u_exp_sram0`` and ``u_exp_sram1``, where the router left three of its five
violations, so its wires were extracted with that fault. The two checks took
22 s together.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - worst at
   * - setup WNS
     - -127.6 ps
     - +85.9 ps
     - ``act_in_valid`` into the clock gate ``u_feeder.u_icg_s1`` (slow)
   * - setup TNS
     - -12,728.1 ps
     - 0
     -
   * - hold WNS
     - +12.9 ps
     - +1.8 ps
     - ``u_acc_sram11.g_wide.u_macro/ce_in`` (fast)
   * - insertion delay
     - 628.6 ps
     -
     - ``u_feeder.s1_data_q[64]``
   * - skew
     - 85.8 ps
     -
     - ``u_feeder.s1_data_q[64]`` against ``u_tile7/t0_fill_mag_q[88]``

Among the setup paths, the broadcast into the tiles now shows with the tile's
own input registers as endpoints, at -94.3 ps from
``u_feeder.f1_present_q[22]`` to ``u_tile7/t0_row_mag_q[22]``. The top's own
routed run, with the tile's Liberty view, gave -132.7 ps setup and +2.0 ps
hold. Eight tie cells, one a tile, are the only drivers without parasitics.

Summed IR drop
~~~~~~~~~~~~~~

The tile's ``ir`` check alone
(``signoff run signoff/gemm_tile.toml --only ir``, 4 minutes 40 s) gave
0.153% (1.07 mV) on ``VSS`` and 0.143% on ``VDD`` for the tile of 17:00. The
top has had no sign-off run yet, so ``make check-ir-sum`` fails on the missing
folder.

Limits
------

- The timing of the stage check rests on the placement estimate and, before
  ``10_cts``, on ideal clocks. The SRAM models are typical only, so F1, A1 and
  A3 figures near the macros are estimates.
- The issue logic ahead of edge 0 (``f0_*`` and the activation SRAM address)
  is not in the table, since it comes before the activation read.
- A stage is chosen by endpoint, so a path into a stage register from a
  register outside the pipeline (for example a reset synchronizer into
  ``f0_swap_q``) counts for that stage.
- The routed copy case fails because its moved copy leaves open nets, which
  the extraction refuses. A planted slack fault on routed wires has not been
  seen to fail the copy check. Its slack verdict was seen to fail on the real
  routed top only.
- The fan-out set is a list of name patterns. A new broadcast register under
  another name is not watched until it is added.
- The reset testbenches hold every input idle, so ``res_out_valid`` and
  ``ps_valid`` stay low and the data outputs are never sampled. Only
  ``apb_prdata`` is, on two reads. The netlist run takes the synthesized
  netlists, which have no scan flops yet.
- The flat checks time one mode with one RC model. Crosstalk, the shift and
  self-test modes and the minimum RC are not covered. The top's wires are
  extracted over the tile's abstract, so wires of the two levels do not see
  each other.
- The IR sum adds figures of two sign-off runs and cannot tell whether they
  were made from the databases that the flat checks read.
- The scan chains are traced in the same database that the netlist is written
  from. The stitch log and the simulation of the cell models are the
  independent parts. A top run takes the tile's netlist of ``SCAN_STAGE``,
  which may differ from the tile database that gave the top its views.

Open checks in CI
-----------------

CI runs the stage balance through ``scripts/pending_gate.py``. When the check
fails and ``signoff/pending`` lists its key (``stage_balance``, a key without
a colon), the gate prints the row as ``OPEN`` and lets CI go on. A failing
check that the list does not name still fails CI, which CI shows once on
``tests/cases/pending_other``. A listed check that passes is reported so that
its row can go. Placement moves the F2 figure by tens of picoseconds between
runs with the same RTL, so a passing run is not taken as an error.
