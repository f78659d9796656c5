Design checks
=============

Leola-GEMM is signed off level by level, ``gemm_tile`` first and then
``gemm_unit`` with the tile as a hard macro. Sign-off measures timing, the
netlists and the layout, and five targets of the design are measured by
scripts of the project:

- stage balance of the row pipeline,
- fan-out of the broadcast, enable and weight-swap registers,
- the SLVT share of each level,
- known control outputs after a four-state reset,
- scan shift through all chains.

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
   * - ``check-slvt``, ``check-slvt-LEVEL``
     - SLVT share
     - ``CHECK_STAGE`` database
   * - ``check-reset``, ``check-reset-LEVEL``
     - four-state reset on the RTL
     - ``RESET_RTL`` folder (default ``rtl``)
   * - ``check-reset-netlist``, ``check-reset-netlist-LEVEL``
     - four-state reset on the synthesized netlist
     - ``1_synth`` netlist of the level (and of the tile for the top)
   * - ``check-scan``, ``check-scan-LEVEL``
     - scan shift through all chains
     - ``SCAN_STAGE`` database (default ``7_stitch``)
   * - ``check-cases``
     - each check on its failing case
     - ``tests/cases`` and the placed tile
   * - ``checks``
     - all of the above but the cases
     -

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
   * - F0, F1
     - ``f0_*``, ``f1_*`` registers of the feeder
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
The tile's own F2 row starts at its ports with the 430 ps input budget of the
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
     - ``t0_valid_q``, ``t0_swap_q``, ``t0_row_*``, ``t0_fill*`` input
       registers, ``t1_valid_q`` and ``t2_valid_q`` (clock-gate enables)
   * - top
     - feeder ``f0_valid_q``, ``f0_swap_q``, ``f1_valid_q``, ``f1_format_q``,
       ``f1_word_q``; loader ``w0_valid_q``, ``w1_valid_q`` and the fill bus
       ``w2_*``; accumulator ``t1_valid_q``, ``t2_group_valid_q``,
       ``a1_group_valid_q`` and the lane copies ``t2_new_exp_copy_q``,
       ``t2_sum_shift_q``, ``t2_keep_q``; drain ``d0_valid_q``,
       ``d1_valid_q``; self-test ``run_q``, ``done_q`` and ``m1_*``

Each name pattern must find at least one register, so a renamed register fails
the check instead of dropping out of it. The ten worst nets are printed. Run
``make check-fanout``.

SLVT share
----------

At most 35% of the standard cells of each level may be SLVT.
``scripts/slvt_share.tcl`` counts the instances whose master ends in ``_SL``
over all standard cells of a database. Macros, taps, fill and decaps are left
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
``scripts/scan_bench.py`` compares the lengths with the counts that the stitch
stage logged and writes a testbench with each chain's length, shift latency and
inversion. The simulation holds ``scan_en`` and ``test_mode`` high, drives
all clock ports with one clock and shifts zeros, ``0011`` repeated, zeros
again and a single walking one into all chains at once. Each output must equal
the input one latency earlier (the number of rising-edge flops in the chain),
inverted where the chain inverts, and the walking one must come out after
exactly that latency.

At the top, chains 0 to 7 pass through the tiles, so the tile is traced first
and its netlist from ``SCAN_STAGE`` stands in for the macro. Run
``make check-scan`` after ``7_stitch``, or with ``SCAN_STAGE`` set to a later
stage.

Failing cases
-------------

Each check was seen to fail on a planted fault. ``make check-cases`` rebuilds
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
   * - SLVT share
     - the placed tile with all logic cells swapped to their SLVT twins
     - ``FAIL slvt_share gemm_tile slvt_bad: SLVT 25098 of 25098 cells, share
       1.000, limit 0.35``
   * - four-state reset
     - an RTL copy with ``res_valid_q`` of the drain left unreset
     - ``FAIL reset_gemm_unit rtl: 790 clk and 0 pclk output samples unknown,
       first res_out_valid at 39440 ps``
   * - scan shift
     - the tile's stitched netlist with the first scan input tied low
     - ``FAIL scan_shift gemm_tile netlist: 1 of 2 chains do not shift as
       traced``

First figures
-------------

These were measured on the tile that the flow placed from the design sources
of commit ``01a364a``, with flow settings that were not yet committed, and with
the checks of commit ``e35cba3``. The databases
are identified by their SHA-256 prefix: ``9_repair.odb`` 582c9459,
``7_stitch.odb`` b89a2894, tile netlist 7488d127, top netlist ebf44347. The
top had been synthesized but not placed, so the top checks that read a
database failed for want of one, and the figures of the top are still open.

The stage table of the tile at ``9_repair`` (ideal clocks, placement estimate)
is below.

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ps)
     - arrival (ps)
     - endpoint
     - startpoint
   * - F2
     - 142.4
     - 491.5
     - ``t0_row_mag_q[121]``
     - port ``bc_mag[121]`` (430 ps budget)
   * - T1
     - 24.0
     - 593.3
     - ``col[2].u_column.t1_group[0].t1_data_q[8]``
     - ``col[2].u_column.weight_group[3].t0_active_q[104]``
   * - T2
     - 27.7
     - 608.3
     - ``col[0].u_column.t2_sum_q[20]``
     - ``col[0].u_column.t1_group[3].t1_data_q[114]``

The verdict was ``FAIL``, because F0, F1, A1, A2 and A3 have no timed path
without the top. T1 and T2 lie within 4 ps of each other.

The fan-out check watched 306 register outputs of the tile at ``9_repair``,
none over 32 (``PASS``). The worst ten are these.

.. list-table::
   :header-rows: 1

   * - sinks
     - register
   * - 16
     - ``t0_row_mag_q[26]``
   * - 13
     - ``t0_row_mag_q[116]``
   * - 11
     - ``t0_row_mag_q[79]``
   * - 10
     - ``t0_row_mag_q[119]``
   * - 10
     - ``t0_row_mag_q[32]``
   * - 9
     - ``t0_row_exp_q[0]``
   * - 9
     - ``t0_row_exp_q[1]``
   * - 9
     - ``t0_row_exp_q[2]``
   * - 9
     - ``t0_row_exp_q[3]``
   * - 9
     - ``t0_row_mag_q[73]``

The tile at ``9_repair`` holds 7,518 SLVT cells of 25,098, a share of 0.300
(``PASS``), with 3,430 RVT and 14,150 LVT cells.

The tile at ``7_stitch`` has two chains of 1,049 flops each. Both invert,
both shift with a latency of 1,049 cycles, the walking one came out after 1,049
cycles and no bit differed (``PASS``). The same held at ``9_repair``, where the links carry 163
buffers and 164 inverters.

The four-state reset check passed on the RTL and on the synthesized netlists
of both levels, with 824 ``clk`` and 56 ``pclk`` samples at the top and 204
``clk`` samples at the tile.

A trial of the fan-out check on the synthesized top, read into a database
without placement, found 12 copies of ``t2_sum_shift_q`` with 33 or 34 sinks.
That netlist has no layout buffers yet, so it is no verdict, but the top's
placed database will show whether repair splits these nets.

Limits
------

- The timing of the stage check rests on the placement estimate and, before
  ``10_cts``, on ideal clocks. The SRAM models are typical only, so F1, A1 and
  A3 figures near the macros are estimates.
- F0 covers the ``f0_*`` registers only. The paths into the activation macros'
  address pins, which launch the read at edge 0, are not in the table.
- A stage is chosen by endpoint, so a path into a stage register from a
  register outside the pipeline (for example a reset synchronizer into
  ``f0_swap_q``) counts for that stage.
- The fan-out set is a list of name patterns. A new broadcast register under
  another name is not watched until it is added.
- The reset testbenches hold every input idle, so ``res_out_valid`` and
  ``ps_valid`` stay low and the data outputs are never sampled. Only
  ``apb_prdata`` is, on two reads. The netlist run takes the synthesized
  netlists, which have no scan flops yet.
- The scan chains are traced in the same database that the netlist is written
  from. The stitch log and the simulation of the cell models are the
  independent parts. A top run takes the tile's netlist of ``SCAN_STAGE``,
  which may differ from the tile database that gave the top its views.
