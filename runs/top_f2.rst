Row copies of the broadcast, the reset synchronizer, clock gates and the ECO stage (top-18 to top-21)
=====================================================================================================

Top-17 missed setup by 45.4 ps in the flow (46.7 ps in sign-off). Read with
the slow corner alone on its routed database (``report_failing_paths``) and
grouped by start and end register, its misses were as below. These reads,
here and further down, and those with the clock derates set to 1.0, were
made in sessions on the routed databases with extracted wires, outside the
project's scripts; the sign-off and own-check figures come from the runs
named.

::

    endpoints  TNS (ns)  worst (ps)  class
          274    -4.77     -45.4     u_tile*/bc_mag <- u_feeder.f1_present_q (F2 broadcast)
          105    -1.77     -35.6     u_feeder.s1_data_q <- act_in_valid
           39    -0.85     -36.7     a1_old_q <- accumulator SRAM read
           30    -0.83     -37.9     u_feeder.f1_present_q <- activation SRAM read (F1)
           77    -0.73     -29.9     a1_old_q <- u_accumulator.t2_row_q
           54    -0.50     -35.4     a1_part_q <- u_tile*/ps_exp
           53    -0.36     -19.9     u_loader.s1_data_q <- wgt_in_valid
            1    -0.04     -44.5     act_in_ready <- u_control.u_core_rst_sync

Three causes were read from the paths and the placement:

- F2 broadcast. The align logic of F2 sat in the south strip, by the south
  tile row. Each output bit then crossed the SRAM spine in a channel at the
  west end and ran east along the north row: in the worst path, 180 ps from
  the last gate to ``u_tile7/bc_mag[107]``, after 350 ps from the F1 register
  through the logic.
- Input registers. ``act_fire`` enabled the capture of bank, address and
  data of a beat, 262 registers spread from the south edge to the spine, so
  the handshake drove a tree of buffers (up to 279 ps) after its 300 ps
  input delay. The weight side had the same form.
- The core reset synchronizer, whose output gates ``act_in_ready``, sat by
  the APB block in the northwest, 304 um from the south ports.

Changes
-------

- RTL (commit 3dc8f8b): the north tile row (tiles 1, 3, 5 and 7) gets its
  own copy of the F1 registers that feed the align half and its own align
  logic (``u_feeder.u_convert_north``); the south row keeps the first. The
  activation and weight input registers capture in every cycle; the store is
  still written only in the cycle after a transfer, by ``s1_valid_q``.
  The sign-off bench, coverage and mutant steps passed on the changed RTL
  with the same five survivors as before.
- Flow (commit 6951ae1): placement hints, and the synchronizer starts at
  (185, 71) um, at the mouth of the middle tile channel in the south strip.

The tile is unchanged: its routed DEF is the same file as in tile-13 and
top-17.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
   * - flow, 13_eco: setup WNS (ps), TNS (ns)
     - -45.4, -12.3
     - -32.4, -6.7
   * - flow, 13_eco: hold WNS (ps)
     - +10.1
     - +10.3
   * - slow corner alone, 13_eco: setup WNS with the clock derates at 1.0
       (ps), TNS (ns)
     - -22.8, -0.96
     - -11.6, -0.06
   * - placed, routed utilization
     - 59.6 %, 67.2 %
     - 61.1 %, 68.9 %
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - hold cells behind SRAM inputs, worst FF hold there
     - 148, +10.8 ps
     - 160, +11.8 ps

The misses of top-18, read the same way:

::

    endpoints  TNS (ns)  worst (ps)  class
           30    -0.66     -32.4     u_feeder.f1_present_q <- activation SRAM read (F1)
           30    -0.70     -32.3     u_feeder.f1_present_north_q <- activation SRAM read (F1)
          147    -1.67     -31.8     u_tile*/bc_mag <- u_feeder.f1_present_north_q (F2, north)
            5    -0.07     -24.9     m4_fail_q <- accumulator SRAM read (self-test compare)
           10    -0.16     -24.8     a2_lane_overflow_q <- a1_part_q (A2)
           68    -0.79     -24.7     a1_old_q <- accumulator SRAM read (A1)
            2    -0.05     -24.3     clock gate enables <- u_control.u_core_rst_sync
           83    -0.94     -24.3     u_tile*/bc_mag <- u_feeder.f1_present_q (F2, south)
           43    -0.44     -24.0     a1_part_q <- u_tile*/ps_exp

The two input register classes and ``act_in_ready`` are gone
(``wgt_in_ready`` -9.2 ps, ``res_out_valid`` -2.7 ps). The north copy's F1
registers were placed in the south, by the decode logic that feeds both
copies, so the north broadcast still crosses the spine, now two gates after
its register: F2 north is 7.5 ps worse than F2 south. F1 itself, the
activation SRAM read through the 4:1 store multiplexer and the decode into
the F1 registers, is now the worst class (-32.4 ps, from -37.9 ps in
top-17).
The synchronizer's new place costs the clock gate enables in the west and
east accumulator groups, which are clocked about 200 ps before the
registers.

Top-18 went through a whole sign-off run (``make signoff`` on 6951ae1,
the tile first; the tile passed again on the same DEF). The top's run:

::

    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.032074 ns (at least 0), u_feeder.f1_present_north_q[1]$_DFF_P_/QN to u_tile7/bc_mag[73]; 489 of 17957 endpoints miss, by 5.509 ns in all
    FAIL  record       19 of 22 items passed
            fail cell_area_um2: 8391.4, recorded as 8184 (within 164)
            fail setup_slack_ns: -0.032074, recorded as -0.046706 (within 0.0136)
            fail wire_length_um: 1.351e+06, recorded as 1.2934e+06 (within 2.59e+04)
    SIGNOFF FAIL gemm_unit (not signed off): 28 passed; failed: record; open: slack

The record item failed because ``runs/signoff.csv`` still held top-17's
figures; hold was met (+2.8 ps). The project's flat clock check failed:

::

    FAIL flat_clock: insertion 649.7 ps (limit 640), skew 94.2 ps (limit 120) at slow

All 37 registers over 640 ps were ``u_drain.g_pair[1].d1_word_q``, behind
one of the drain's word clock gates. Each of these gates serves registers
along the whole spine (about 400 um of half perimeter, in top-17 as in
top-18), and this one stood at the west end, so its tree ran 150 um to
its far registers over a long leaf wire (103 ps in one stage).

Clock gates (top-19)
--------------------

Two ways were tried, each from top-18's placement:

- gate-1: a copy of each clock gate for each part of its registers (parts
  halved along the longer side until each spans at most 150 um, 78 copies).
  The tree builder did not balance the copies' branches: the latest
  register came at 662.5 ps and the routed top at -59.2 ps (TNS -20.6 ns).
  Not kept.
- gate-2, kept as top-19 (commit cccdc64): each clock gate moves to the
  middle of its registers' box before the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - top-19
   * - flow, 13_eco: setup WNS (ps), TNS (ns)
     - -32.4, -6.7
     - -25.0, -5.2
   * - flow, 13_eco: hold WNS (ps)
     - +10.3
     - +10.1
   * - slow corner alone, 13_eco: setup WNS with the clock derates at 1.0
       (ps), TNS (ns)
     - -11.6, -0.06
     - +0.1, 0
   * - latest register, spread, flat (``make check-flat-clock``)
     - 649.7 ps, 94.2 ps
     - 633.1 ps, 61.5 ps
   * - flat setup at SS, hold at SS and FF (``make check-flat-timing``)
     - not run
     - -25.2 ps, +16.9 ps, +8.6 ps
   * - routed utilization, router violations, unrouted nets
     - 68.9 %, 0, 0
     - 69.0 %, 0, 0
   * - hold cells in the top, behind SRAM inputs (``make report-sram-hold``)
     - 3,039, 160
     - 6,221, 411

With the clock derates at 1.0, every endpoint of top-19 meets setup: what
is left is the 5 % derate on a tree of about 600 ps that parts after the
first 220 ps. The misses of top-19, read with the slow corner alone:

::

    endpoints  TNS (ns)  worst (ps)  class
          133    -1.39     -25.0     u_tile*/bc_mag <- u_feeder.f1_present_north_q (F2, north)
            1    -0.02     -24.7     a clock gate enable <- u_control.u_core_rst_sync
           30    -0.46     -22.6     u_feeder.f1_present_north_q <- activation SRAM read (F1)
           30    -0.43     -21.3     u_feeder.f1_present_q <- activation SRAM read (F1)
           46    -0.41     -21.1     u_tile*/bc_mag <- u_feeder.f1_present_q (F2, south)
           56    -0.42     -20.9     u_drain.skid_data_q <- u_drain.g_lane[*].u_bf16.d4_norm_q
           56    -0.49     -19.0     a1_old_q <- accumulator SRAM read (A1)
           55    -0.48     -17.8     u_drain.res_data_q <- res_out_ready

Port budgets on extracted wires (top-20)
----------------------------------------

Top-19's whole sign-off run was stopped after its slack item, since its
worst path was one that the flow had not seen:

::

    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.032756 ns (at least 0), wgt_in_valid to u_sequencer.wgt_beat_q[3]$_SDFFE_PP0P_/D; 588 of 17957 endpoints miss, by 5.566 ns in all

The flow read the same path at -14.5 ps. Port budgets count from the mean
clock arrival of the registers, by way of one reference register. The ECO
stage read the constraints before it extracted the wires, so its reference
register was chosen on the wires of the clock stage and stood at 594.5 ps
once extracted, where the one that sign-off takes stands at 602.9 ps. Read
again after extraction, the same path read -22.9 ps. Top-20 (commit ee473a8)
reads the constraints again after each extraction in the ECO stage, so that
the repair sees the port paths as sign-off does: the flow ended at -27.8 ps
(TNS -5.5 ns), and its sign-off run, stopped after the slack item, read
-25.4 ps on 470 endpoints (3.834 ns in all).

But the latest register came at 647.2 ps flat, over the 640 ps cap: the
routed repair, asked for any gain, had given 20 late registers clock buffers
of their own (``clkbuf_own*``, 40 to 50 ps each), 11 of which took their
register past the cap.

Clock tree kept as built (top-21)
---------------------------------

Top-21 (commit 6c90616) marks the clock nets as not to be touched before the
routed repair, so that the tree stays as the clock stage built it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-19
     - top-20
     - top-21
   * - flow, 13_eco: setup WNS (ps), TNS (ns)
     - -25.0, -5.2
     - -27.8, -5.5
     - -26.0, -5.3
   * - flow, 13_eco: hold WNS (ps)
     - +10.1
     - +10.5
     - +10.5
   * - slow corner alone, constraints read after extraction: WNS (ps), TNS
       (ns); the same with the clock derates at 1.0
     - -26.3, -7.2; not read
     - -27.8, -5.6; -2.7, -0.004
     - -26.0, -5.6; -2.7, -0.003
   * - latest register, spread, flat (``make check-flat-clock``)
     - 633.1 ps, 61.5 ps
     - 647.2 ps, 75.6 ps
     - 633.7 ps, 62.1 ps
   * - flat setup at SS, hold at SS and FF (``make check-flat-timing``)
     - -25.2, +16.9, +8.6 ps
     - -28.0, +13.5, +8.6 ps
     - -26.2, +11.2, +8.6 ps
   * - routed utilization, router violations, unrouted nets
     - 69.0 %, 0, 0
     - 69.0 %, 0, 0
     - 69.0 %, 0, 0
   * - hold cells in the top, behind SRAM inputs
     - 6,221, 411
     - 6,151, 411
     - 6,151, 411

The misses of top-21, read with the slow corner alone and the constraints
read after extraction:

::

    endpoints  TNS (ns)  worst (ps)  class
          131    -1.41     -26.0     u_tile*/bc_mag <- u_feeder.f1_present_north_q (F2, north)
           30    -0.47     -20.8     u_feeder.f1_present_north_q <- activation SRAM read (F1)
           30    -0.45     -19.9     u_feeder.f1_present_q <- activation SRAM read (F1)
           56    -0.46     -18.9     u_tile*/bc_mag <- u_feeder.f1_present_q (F2, south)
            9    -0.11     -18.6     a2_lane_overflow_q <- a1_part_q (A2)
           63    -0.54     -18.6     a1_old_q <- accumulator SRAM read (A1)
            9    -0.11     -18.3     m4_fail_q <- accumulator SRAM read (self-test compare)
           56    -0.42     -18.3     u_drain.skid_data_q <- u_drain.g_lane[*].u_bf16.d4_norm_q

With the clock derates at 1.0 only one endpoint misses, by 2.7 ps.

Sign-off of top-21
------------------

Top-21 went through a whole sign-off run on the top (``--record``, which
wrote ``runs/signoff.csv``), on the tile's run of this pass (the tile's GDS
is the same file). It passed every check but slack:

::

    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.026032 ns (at least 0), wgt_in_valid to u_sequencer.wgt_beat_q[3]$_SDFFE_PP0P_/D; 485 of 17957 endpoints miss, by 4.032 ns in all
    SIGNOFF OPEN gemm_unit (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met at +10.4 ps; the mutant step left the same five survivors
(5, 8, 26, 90 and 96). The project's own checks on top-21:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels (``make check-flat-timing``)
     - setup -26.2 ps at SS (pending), hold +11.2 ps at SS and +8.6 ps at FF
   * - flat clock (``make check-flat-clock``)
     - latest register 633.7 ps (cap 640), spread 62.1 ps (cap 120), pass
   * - summed IR drop (``make check-ir-sum``)
     - 0.140 % + 2.196 % = 2.336 % (limit 3 %), pass
   * - routed netlists against the RTL (``make equiv EQUIV_STAGE=routed``)
     - equivalent at both levels
   * - route gate (``make check-route``)
     - 0 router violations, 0 unrouted nets, setup -26.0 ps (pending), hold
       +10.5 ps
   * - stage balance, fan-out, register copies, SLVT share
     - pass (spread 48.8 ps; worst 12 sinks at the top; 280 copies; SLVT
       26.2 % at the top)

Not kept:

- a second decode for the north copy (the north copy fed from the SRAM
  data): synthesis merged it with the first, so that both F1 copies had the
  same drivers, and it was not laid out;
- gate-1 above;
- top-20's repair with clock buffers of its own for late registers, which
  broke the insertion cap;
- clk-4: SLVT clock buffers at the top on top-21's placement (as clk-2 on
  top-17's). The latest register came at 506.7 ps and TNS went from -5.6 to
  -3.9 ns, but the worst slack from -26.0 to -43.2 ps, on the north F2
  broadcast, with the SRAM reads into F1 and the self-test compare at -34
  to -36 ps (read with the slow corner alone, constraints read after
  extraction).
