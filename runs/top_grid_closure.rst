Closure on the bump-fed grid (top-28 to top-34)
===============================================

Top-27 met setup and hold at sign-off but failed three checks: the
equivalence and RTL checks on the eight tile ``scan_in[0]`` pins, the port
skew of ``clk`` (45.3 ps against 34 ps at SS) and the static drop at the
bump grid (18.1 % against 2.5 %). The grid that passes the drop
(``power_grid.rst``, pg-final) had cost about 17 ps of setup when it was
tried on top-27 (grid-1). Top-28 to top-34 take all three fixes into the
flow, recover the setup and then close the port skew. Each run is the whole top flow at eight
threads; the figures below are the flow's after the ECO stage and a slow
corner timing of the routed database on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 9 47 11 11 10 12

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - repair at 9_repair (ps)
   * - top-27
     - as signed off
     - +1.7
     - 0
     - +16.4
     - not kept
   * - top-28
     - bump-fed grid, scan segments after the tiles, port registers moved
       to the mean of the top's registers
     - -20.8
     - -1.78
     - +17.3
     - -49.8
   * - top-29
     - top-28 with no port register moved (the mean read as 0)
     - -24.2
     - -2.52
     - +23.0
     - -49.8
   * - top-30
     - port registers more than 25 ps before sign-off's mean moved
     - -22.4
     - -2.02
     - +22.4
     - -49.8
   * - top-31
     - setup repair before routing priced as the routed repair
     - +0.7
     - 0
     - +15.8
     - -17.3
   * - x1
     - top-31 with a 10 ps setup margin before routing
     - -6.9 (flow)
     - not read
     - not read
     - -73.9
   * - top-32
     - top-31, ungated flops at the scan chains' port ends, the scan
       ports' registers among the port registers
     - -15.9
     - -0.16
     - +18.1
     - -17.0
   * - x2
     - top-32 with the scan ports' registers left out of the port
       registers
     - +1.3
     - 0
     - +15.0
     - not read
   * - top-33
     - top-32, registers that only capture from inputs clocked to within
       8 ps of the mean
     - +4.1
     - 0
     - +21.8
     - -17.0

Scan stitch
-----------

The balanced stitch of top-26 put each tile chain's top segment between
``scan_in[i]`` and the tile's ``scan_in[0]``, so the synthesized driver of
that tile pin was replaced and sign-off's ``equiv`` and ``rtl`` checks found
8 of 5,060 macro inputs changed. The ``[[inserted]]`` table cannot name
them, since its ports must be ports of the design::

    error run: [[inserted]] ports: u_tile*/scan_in* matches no port of the final netlist

The segments now follow the tile instead: ``scan_in[i]``, the tile's two
chains, 492 top flops, ``scan_out[i]``. The ``scan_out`` ports are already
listed as rewired. On top-31 both checks pass every item::

    equiv   the pending row is the only failing item (ports, outputs, registers,
            clocks, resets and macros proved equal)
    rtl     the same

Port registers
--------------

Sign-off holds every register on a port path within 34 ps (5 % of the
period) of the mean clock arrival of the ``clk`` registers, midway between
early and late. In top-27 the loader's and feeder's input registers hung on
leaves of the wide gates' tap and came 45 ps early (``u_loader.s1_data_q``
at 397 ps against a mean of 442.3 ps). The tree stage now finds the
registers on port paths (the fan-out of the data inputs and the fan-in of
the outputs), reads the mean as sign-off's own SDC procedure gives it, and puts
one buffer in front of the early registers of each leaf net until they are
within 25 ps of it.

- Top-28 moved them to the mean of all top registers, which is later than
  sign-off's: 689 registers on 60 leaf nets, then 341 more. That cost the
  core reset synchronizer's paths to ``act_in_ready`` and ``wgt_in_ready``
  about 70 ps (+51.7 ps at sign-off in top-27, -20.8 ps here).
- In top-29 the procedure read 0, since it measures only once the tree is
  marked built, so no register moved. The stage now stops if the mean is 0.
- Top-30 and top-31 move 150 to 350 registers; the port registers of top-31
  lie from 427 to 471 ps (nominal) at SS on the routed database.

Setup on the new grid
---------------------

Top-29 gives the grid's cost alone. Every class of top-27 lost 20 to 35 ps,
and on both sides of its registers, so no clock offset could pay for it:

.. list-table::
   :header-rows: 1

   * - class
     - top-27 (ps)
     - top-29 (ps)
   * - accumulator A3 overflow into the SRAM write data
     - +39.5
     - -24.2
   * - ``f1_present_north_q`` into ``u_tile5``
     - +8.2
     - -19.0
   * - activation SRAM reads into F1
     - +3.0
     - -16.7
   * - tiles into the accumulator
     - +1.7
     - -15.9
   * - ``res_out_ready`` into the drain
     - over +15
     - -15.7

The grid changes the placement (the drain's ``res_data_q[113]`` moved from
the second to the third tap column, and the reference register of the port
budgets arrived 9 ps later), and the data paths were 15 to 65 ps longer on
the same ends. The flow's logs showed the cause of the loss in the repair,
not in the routing: at placement, after the tree and on global routes the
repair stopped with 27 % of its room free and reported that a point of the
period was worth less than two points of area. Only the routed repair was
allowed to spend twenty points of area a point of the period. With the same
price in every setup repair (top-31), placement repair ended at -17.3 ps
instead of -49.8 ps, and the routed top at +0.4 ps in the flow and +0.7 ps
on extracted wires. A setup margin of 10 ps on top of that (x1) made the
repair stop earlier, at -73.9 ps after placement, and was not kept.

Top-31 at sign-off
------------------

Sign-off's checks run alone on the routed top-31::

    PASS  slack        63 of 63 items passed, 409 s
    PASS  grid         7 of 7 items passed, 41 s
    ir    drop/VDD 2.2469 % (at most 2.5), drop/VSS 2.2049 % (at most 2.5)
    OPEN  clocks       22 of 24 items passed, 1338 s
          fail port_skew/func/SS/clk: 0.034567 ns (at most 0.034),
          u_accumulator.g_group[3].g_lane[3].t2_sum_shift_q[0]$_DFF_P_/CLK at 0.4856,
          mean 0.451; 1 of 699 port registers over

The project's own checks on the same databases::

    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 540.3 ps (limit 640), skew 115.3 ps (limit 120) at slow
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.247 % (gemm_unit) = 2.507 %, limit 3 %

Scan chain ends (top-32, top-33)
--------------------------------

The one register over in top-31 is the last flop of chain 1, which drives
``scan_out[1]`` and so counts as a port register, although only shift uses
the path. Since the segments follow the tiles, the last flop of each chain
is whichever flop of the segment the snake reaches last, and in top-31 that
was a flop behind the accumulator's T1 gate, 46 ps after the mean on our
own slow-corner reading. The stitch now moves an ungated flop of each chain
to each port end, and the tree stage counts the scan ports' registers among
the port registers. In top-32 every port register lies within 25.9 ps of
the mean, but the reference register of the port budgets moved with the
new tree and ``wgt_in_valid`` missed by 15.9 ps into the sequencer. A run
without the scan ports' registers (x2) left three of them over 34 ps. The
registers that only capture from inputs now go to within 8 ps of the mean,
since their whole budget counts from it (top-33: 778 registers moved, the
worst port register 27.0 ps from the mean, +4.1 ps setup on extracted
wires).

Structure (top-34)
------------------

The whole sign-off of top-33 (``make signoff``) passed 28 checks and failed
``structure`` alone::

    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

The stitch starts a tile chain's segment on the port's former net, the
output of the port buffer, and connects the port to the segment's last flop.
For chains 0 and 1 that former net still had the port's name, so the
netlist wrote it as a second driver of the port (``output580`` and
``output581`` beside the ``assign`` of the port). The stitch now renames
that net. Top-34 differs from top-33 in those two net names and in the
numbers of a few generated nets; the flow's figures and every project check
are the same.

Results of top-34
-----------------

``make signoff SIGNOFF_LEVELS=gemm_unit`` at 81ff2f5, after the tile's
``SIGNOFF PASS gemm_tile`` of the same round at 2287985::

    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.006953 hold_slack_ns=0.002184 port_skew_ns=0.027362
             ir_drop_pct=2.237 power_mw=308.23

The project's own checks on the same databases::

    PASS flat_timing: setup and hold slack not negative at slow, fast
    FAIL flat_clock: insertion 542.3 ps (limit 640), skew 127.8 ps (limit 120) at slow
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.237 % (gemm_unit) = 2.497 %, limit 3 %
    PASS stage_balance: spread 16.4 ps between T1 (slack 10.5) and A3 (slack 26.9), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: every copy meets setup and is faster than the single register

Still open:

- The flat skew reads 127.8 ps against 120 ps (115.3 ps on top-31). The
  earliest register is ``u_control.u_core.selftest_q[1]`` at 414.5 ps and the
  latest a register of ``u_tile7`` at 542.3 ps, whose clock pin keeps the
  50 ps lag of top-24. Moving the port registers toward the mean changed
  the tree below the taps, and no run since top-31 was tried against this
  figure.
- The top's placed utilization is 68.4 % against 62 % and a band to 66 %.
- ``signoff run --release`` was not run in this round.

Flat clock window (top-35)
--------------------------

The rebuild of top-34 from a clean checkout at 51075f7 gave the same flow
figures as top-34 (+4.16 ps setup and +5.6 ps hold at ``13_eco`` in the
flow). Its tree stage shows the cause of the flat skew: the latest tile
register comes at the ``u_tile7`` clock pin (419.0 ps) plus the tile's own
tree (121.05 ps in its slow view, 546.1 ps derated), while the tree below
the taps leaves top registers as early as 423.1 ps on the same estimate.
The tile lags are skew on purpose, so the early side is what moves: the
tree stage now buffers the leaf nets of top registers that arrive more than
108 ps before the latest tile register, keeping 12 ps for the routed wires.
In top-35 that moved 164 registers on 13 leaf nets, one round; no port
register was among them, since those stay within 25 ps of the mean.

Top-35 ran from the clean rebuild's ``9_repair`` database at eight threads.
Its own checks on the routed levels (``make check-flat-timing
check-flat-clock``)::

    slow  setup WNS       2.0 ps  TNS          0.0 ps  u_acc_sram5.g_wide.u_macro/wd_in[31]
    fast  hold  WNS       9.5 ps  TNS          0.0 ps  u_tile7/t0_fill_mag_q[44]$_DFF_P_/SI
    PASS flat_timing: setup and hold slack not negative at slow, fast
    earliest reg    435.1 ps  u_acc_sram1.m4_fail_q$_SDFFE_PP0P_/CLK
    PASS flat_clock: insertion 547.3 ps (limit 640), skew 112.2 ps (limit 120) at slow

Sign-off's ``slack``, ``clocks`` and ``ir`` checks alone on top-35
(``--only``) passed, with +4.9 ps setup (SS) and +4.3 ps hold (FF) in every
mode, the port registers within 28.6 ps of the mean (limit 34) and a static
drop of 2.116 %::

    PASS  slack        63 of 63 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  clocks       24 of 24 items passed, 3082 s
    figures: period_ns=0.68 setup_slack_ns=0.004901 hold_slack_ns=0.004257 The tree change reaches setup through the whole tree below the
taps: the flow's worst slack on global routes was -54.8 ps against -10.9 ps
for the rebuild of top-34, on the A3 row overflow into the accumulator
macros, and the routed repair closed it (+1.8 ps at ``13_eco`` in the flow).
