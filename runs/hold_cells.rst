Hold cells of the top (hold-1 to hold-4)
========================================

The top carried 3,039 hold cells in top-18 and 6,221 in top-19, the first
run with its clock gates moved to the middle of their registers before the
tree (``gates_centred 1``). Top-21 has 6,151. We reran the clock stage by
hand from top-21's ``9_repair.odb`` with the setting flipped, in a scratch
folder outside the repository with copies of the stage scripts, and carried
each trial through the later stages of the flow as they stand. Every trial
ran with 3 or 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - hold-1
     - hold-2
     - hold-3
     - hold-4
   * - clock gates
     - left
     - moved
     - moved
     - left
   * - hold repair on global routes
     - as the flow
     - as the flow
     - no padding
     - no padding
   * - hold cells after ``10_cts``
     - 2,312
     - 2,172
     - 2,172
     - 2,312
   * - hold cells after ``11_groute``
     - 3,001
     - 6,239
     - 3,191
     - 2,920
   * - hold cells after ``13_eco``
     - not run
     - 6,151 (top-21)
     - 3,180
     - 2,970
   * - ``13_eco`` setup WNS (ps), TNS (ns)
     - not run
     - -26.0, -5.32
     - -23.2, -4.35
     - -35.9, -6.34
   * - ``13_eco`` hold WNS (ps)
     - not run
     - +10.5
     - +10.0
     - +10.1
   * - ``13_eco`` utilization, router violations
     - not run
     - 69.0 %, 0
     - 67.6 %, 0
     - 68.9 %, 0

Hold-2 is top-21 again: its clock stage log matches the flow's line for line
but for run times, and its count after ``11_groute`` is the flow's. The figures of ``13_eco``
are the flow's own summary (``reports/13_eco.summary``) and the router's
check of the finished design. Timed flat over both levels, hold-3 reads
-23.5 ps setup at SS and +8.7 and +8.6 ps hold at SS and FF; its latest
register is clocked at 634.3 ps and the registers spread over 63.9 ps (top-21:
-26.2 ps, +11.2 and +8.6 ps, 633.7 and 62.1 ps).

Where the cells are
-------------------

``make report-hold-cells REPORT_STAGE=13_eco`` on top-21, at FF on extracted
wires. A cell counts for the endpoint with the least slack among those it
delays. The gate names are folded over their index.

::

    endpoint      cells endpoints  capture - launch (ps) median
    scan in        3698      2196                          63.0
    SRAM pin       1010       564                          60.6
    input port      827       362                          46.2
    register D      615       422                          57.9

     cells median ps  endpoint, launch gate > capture gate
       827      46.2  input port, port > clk
       653      61.5  SRAM pin, clk > clk
       355      60.3  SRAM pin, u_accumulator.g_group[*].u_icg_a2 > clk
       234      58.0  register D, u_accumulator.g_group[*].u_icg_a1 > u_accumulator.g_group[*].u_icg_a2
       226      62.7  scan in, u_accumulator.g_group[*].u_icg_a1 > u_accumulator.g_group[*].u_icg_a2
       216      57.4  scan in, u_accumulator.g_group[*].u_icg_a1 > u_drain.g_pair[*].u_icg_word

Three cells in five delay a scan link, the QN of one flop into the SI of the
next. A link has no logic, so it takes a hold cell wherever the capture
clock comes later than the launch clock by more than a clock to output.
With the derates of the constraints the late capture clock stands about
60 ps after the early launch clock on such links. The largest groups join
registers under different gates, and many links join registers far apart on
the die (Runs, repair buffers of the top). The input ports
(``act_in_data``, ``wgt_in_data``, ``res_out_ready``) are held to 0 ps after
the mean clock arrival, which the input registers reach about 46 ps later.

By class after ``11_groute`` (``scripts/hold_cells.tcl`` with the global
routes made again, at FF):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold-1
     - hold-2
     - hold-3
     - hold-4
   * - scan in
     - 1,905
     - 3,704
     - 1,884
     - 1,824
   * - input port
     - 332
     - 916
     - 721
     - 333
   * - SRAM pin
     - 533
     - 1,004
     - 472
     - 538
   * - register D
     - 231
     - 614
     - 113
     - 225

Hold-2 has about twice the cells of hold-1 in every class. Without the
padding below (hold-3 against hold-4) the scan links and the SRAM pins come
out close, while the input ports double and the register inputs halve. The
input budgets count from the register
nearest the mean clock arrival, and with the gates moved that register is
clocked 14 ps earlier at FF (330 against 344 ps, median over the cells'
paths), while the input registers ``u_feeder.s1_data_q`` and
``u_loader.s1_data_q`` stay at 389 and 385 ps. That difference is the one
part that the clock contributes: 388 more cells on the input ports, less 118
elsewhere.

Cause
-----

The tree builder places the clock gates itself. It took each gate on
average 53 um from where the placer had put it, and the move before the tree
(49 um on average) made no difference to that: after the clock stage the
gates of hold-1 and hold-2 stand on average 0.9 um apart, and 3 of the 39
more than 2 um. The move does shift the cells that its legalization pushes
aside (520 um in all), so the two runs start the tree from slightly
different placements.

The doubling comes from the last hold pass of the global-route stage. Hold
repair keeps slack in hand by default: it pads ends that already meet the
10 ps margin wherever the rows have room. In hold-2 that pass began with
293 ends under the margin, the worst at -0.2 ps, and inserted 3,345 cells
at 2,507 endpoints. In hold-1 it began with 362 ends, the worst at
-76.9 ps, found the rows packed around 106 of the fixes it wanted and
stopped padding after 407 cells. The repair's own lines are in
``tools/logs/hold_repair_11_groute.log``. Which way that pass goes depends on
the placement around the worst fixes, and top-18 and top-19 fell on either
side of it. The same pass told to pad nothing inserted 297 cells in hold-3
and left hold met.

Fix
---

The hold pass on global routes should pad no end that meets the margin. The
setting belongs to the layout tool and would go into the hooks of
``tools/``, with ``flow/lib/groute.tcl`` calling the hook where it exists. In
hold-3 this took the routed top from 6,151 to 3,180 hold cells, setup from
-26.0 to -23.2 ps (TNS -5.32 to -4.35 ns) and utilization from 69.0 to
67.6 %, with hold met at +10.0 ps in the flow and +8.6 ps flat at FF.
The hold repair of the ECO stage pads in the same way: in scan-1 of the
repair buffer record it met 17 ends under the margin and inserted 3,551
cells, so its hook should take the same setting (done in scan-2, which ends
with 1,881 hold cells). Hold-4 shows that with the padding gone the gate
move costs 210 cells (2,970 against 3,180) and gains 12.7 ps of routed
setup. We would
keep ``gates_centred``, although its note in the setup of the top describes
a move that the tree builder overrides.

Not checked
-----------

- The hold pass of the clock stage was left as it is. It began from 1,592
  ends at -60.1 ps (gates moved) and 1,428 at -52.4 ps (left), and may pad
  as well.
- No sign-off run was made on hold-3. Its flat checks and the flow's
  summaries are the only timing read.
- The early launch and late capture of the table come from the flow's
  derates and include no crosstalk.
