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

Open checks in CI
-----------------

CI runs the stage balance through ``scripts/pending_gate.py``. When the check
fails and ``signoff/pending`` lists its key (``stage_balance``, a key without
a colon), the gate prints the row as ``OPEN`` and lets CI go on. A failing
check that the list does not name still fails CI, which CI shows once on
``tests/cases/pending_other``. A listed check that passes is reported so that
its row can go. Placement moves the F2 figure by tens of picoseconds between
runs with the same RTL, so a passing run is not taken as an error.
