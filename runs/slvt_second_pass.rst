Second repair pass (top-5 and top-6)
====================================

Top-5 ran on the RTL with the FP8 converter split at the F1 register. It
placed at -79.1 ps, far worse than top-4, although the share of SLVT cells
was under the cap after the first repair pass::

    SLVT cells 16977 of 56380, 0 to swap
    wns -79.1251220703125 tns -20778.047119140625

The DEF held only 7,137 SLVT cells (13 %). The second pass ran with SLVT
barred, and the resizer took the bar as an order to replace the SLVT cells
that the first pass had placed, on the critical paths too. The worst paths
were the SRAM reads into the feeder and the loader::

    u_wgt_sram1.g_wide.u_macro -> u_loader.w1_present_q[23]   -79.1
    u_act_sram0.g_wide.u_macro -> u_feeder.f1_present_q[9]    -68.1

The second pass now holds every cell's threshold (``set_opt_config
-keep_sizing_vt 1``, ``repair_timing -skip_vt_swap``) and only sizes and
buffers, and the cap is applied once more after it. Top-6, on the same RTL
with this change, kept 31 % SLVT and placed at -39.2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - second pass
     - SLVT share
     - WNS (ps)
     - TNS (ns)
   * - top-5
     - SLVT barred
     - 13 %
     - -79.1
     - -20.8
   * - top-6
     - thresholds held
     - 31 %
     - -39.2
     - -3.05

Top-6 missed the -34 ps target by 5 ps. Its worst paths were an
accumulator read into the drain's BF16 conversion (-39.2 ps), a south input
into the feeder's write register (-34.7 ps) and the chain of tile 7 to
``scan_out[7]`` at the west edge (-33.2 ps). The scan ports carry data only
in shift, so in function and self-test their budget was cut to 0 (1 ns each
way stays in shift). Top-7, with that change and the tile
rerun with the second pass (tile-8, +24.7 ps), placed at -28.5 ps WNS and
-2.67 ns TNS. Its worst paths are all in the RTL:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_acc_sram6.g_wide.u_macro`` (read)
     - ``u_drain.g_lane[3].u_bf16.d1_zero_q``
     - -28.5
   * - ``u_feeder.f1_present_q[28]``
     - ``u_tile6`` (broadcast input)
     - -25.4
   * - ``u_accumulator.g_group[1].g_lane[0].a1_part_q[0]``
     - ``u_accumulator.g_group[1].g_lane[0].a2_lane_overflow_q``
     - -25.2
   * - ``u_wgt_sram0.g_wide.u_macro`` (read)
     - ``u_loader.w1_present_q[20]``
     - -21.6

The SRAM read paths rest on the macros' typical view with 10 % derate, so
their figures are estimates.

Top-8 ran the same flow on the next RTL, where the loader registers the
weight column before decoding it. The loader paths left the list, and the
worst path is now the drain, at -58.9 ps WNS and -4.65 ns TNS::

    239.8  u_acc_sram9.g_wide.u_macro/rd_out[121]   (read, typical view)
           ten repeaters and four logic levels
    676.8  u_drain.g_lane[5].u_bf16.d1_mag_q[12]/D   required 618, slack -58.9

The east accumulator group reads into the drain's BF16 conversion, which
stands near the middle of the spine, in the cycle of the read. The path is
for the RTL: register the read word next to the macros before the
conversion, as the feeder does with its F1 register.

The early sign-off of top-8 refused the zero budget of the scan ports::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: [0, 0] ns as written at SS (max above 0)

They now keep a token 100 ps in function and self-test, 100 ps less than
top-6 gave them.
