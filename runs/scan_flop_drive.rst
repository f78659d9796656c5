Scan flop drive (tile-11, top-14)
=================================

Top-14 is the flow of continuous integration on the broadcast fix (tile
operand pins on the west part of the tile edge, west tile columns mirrored),
with two changes to what placement repair may use:

- the scan flops are no longer barred from layout. Synthesis still bars them,
  and the scan stage swaps every plain flop for ``SDFHx1`` to ``SDFHx4`` of
  the same drive, but repair could not size a swapped flop up. The worst path
  of the build before (-56.0 ps) started at an ``SDFHx1`` whose QN drove
  17.4 fF through load-slew buffers, 170 ps of clock to output::

      u_accumulator.g_group[2].g_lane[2].a1_part_q[13] (SDFHx1)  QN 17.4 fF  170 ps
      ... a2_lane_overflow_q                                      -56.0 ps

- the hold cells (``HB*``) are barred from setup repair and from the
  placement's design repair, and given back to hold repair. Setup repair had
  taken ``HB1xp67`` as a buffer (66 ps) on the tile's inputs.

Results at placement, slow corner, ideal clocks (``make ci-flow``, then
``make check-stages``):

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - util.
     - SLVT
   * - tile-11, 9_repair
     - +24.1
     - 0
     - +0.7
     - 25,913
     - 67.3 %
     - 33.0 %
   * - top-14, 9_repair
     - -33.6
     - -1.50
     - +2.9
     - 67,811
     - 63.0 %
     - 18.3 %

The top's worst path is now an activation SRAM's read into the feeder's F1
stage (``u_act_sram1`` ``rd_out[86]`` to ``u_feeder.f1_present_q[23]``,
240 ps of SRAM clock to output). The accumulator's A2 stage, the worst
before, comes to -22.0 ps. The stage balance script reports, per stage, the
worst slack at either level::

    F1   * gemm_unit    -25.1  u_feeder.f1_present_q[20]  <-  u_feeder.f0_row_q[0]
    F2   * gemm_unit    -25.9  u_tile7/bc_mag[34]  <-  u_feeder.f1_present_q[27]
    T1   * gemm_tile     24.5  col[3]...t1_data_q[4]  <-  col[3]...t0_active_q[120]
    T2   * gemm_unit     21.9  u_accumulator...t2_sum_shift_q[3]  <-  ...t1_block_exp_q[4]
    A1   * gemm_unit      6.5  u_accumulator...a1_old_q[6]  <-  u_accumulator.t2_row_q[0]
    A2   * gemm_unit    -22.0  u_accumulator...a2_lane_overflow_q  <-  ...a1_part_q[1]
    A3   * gemm_unit     13.3  u_acc_sram0 wd_in[1]  <-  ...a2_lane_overflow_q
    PASS stage_balance: spread 50.4 ps between F2 (slack -25.9) and T1 (slack 24.5), limit 100 ps

Both placed levels pass the floorplan and scan check and the sign-off
command's early checks (lock, placement, constrained, exceptions, sdc).

Tile-11 was also taken through the clock tree and routing on the same
commit. It routed with no router violation, but its input ports miss at
-26.2 ps setup and -24.5 ps hold (``bc_exp[4]`` to ``t0_row_exp_q[4]``).
The ``bc_*`` budget of 560 ps leaves no window once the tree is built: the
port budget counts from the mean register arrival, the input register is
clocked 52 ps before it at the late derate and 21 ps after it at the early
one, so setup wants the data within 23 ps of the pin and hold wants at least
43 ps. The budget is revisited in the next run (``tile_views.rst``).
