Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The figures are those of the last full sign-off runs, top-27 and tile-14,
and of the hand-off views written from their databases (handoff-3,
``runs/handoff.rst``). Each table names the run behind each figure. The
block is not signed off. The tile passes its whole run, and top-27 meets
setup (+1.2 ps at SS) and hold (+6.5 ps at FF) in every mode, but fails on
the tile scan inputs that the balanced stitch drives and on the port skew of
``clk``, and its static drop at the bumps is open (Integration notes,
section Open items). Figures that rest on the SRAMs' typical-only timing and power view
are marked as estimates. Ports, registers and the job rules are given in the
Interface document, and what the chip must provide in the Integration notes.

Function and performance
------------------------

A job multiplies an ``M x 16B`` activation block by a ``16B x 32`` weight
block, with ``M`` even from 2 to 512 and ``B`` from 1 to 64
(Specification, section Computation). Cycles are ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - peak rate
     - 32 x 16 = 512 MAC a cycle, 512.00 measured in the steady window
     - bench ``+test=workload``, top-27 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-2 on top-27's RTL
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 cycles
     - latency-2 on top-27's RTL
   * - rate of a block of fewer than 38 rows
     - ``M / 38`` of the peak rate, since each block waits for the loader
     - Specification, section Throughput and overhead
   * - drain of a job
     - 4 cycles a row (``4M``)
     - Specification, section Throughput and overhead
   * - per-job overhead, back-to-back jobs of ``M = 512``, ``B = 8``
     - 2,058 cycles a job (12,308 cycles for two jobs against 8,192 of
       compute), 340.78 MAC a cycle
     - bench ``+test=workload``, top-27 sign-off run
   * - self-test (March C- over all 20 SRAMs, eight backgrounds)
     - 20,492 cycles, 13.93 us at 680 ps, from the core's start to its end
     - Interface, section Self-test
   * - self-test seen at the ports, start write to ``done``
     - 20,529 to 20,530 cycles
     - bench ``+test=selftest``, top-27 sign-off run

The first-beat latencies hold for a unit that is idle, with both operand
streams offered back to back from the job's start. Of the 4,366 cycles of the
larger job, 256 are the first block's activation beats and 4,096 the eight
blocks of 512 rows, which leaves 14 cycles for the pipeline and the start of
the drain. Other job sizes were not measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``clk``
     - ``pclk``
     - source
   * - period, function and self-test
     - 680 ps
     - 10 ns
     - Specification, section Clocks, resets and modes
   * - period, scan shift
     - 5 ns
     - 5 ns
     - same
   * - minimum period in the Liberty, SS / FF (estimate)
     - 678.3 / 516.6 ps
     - 1,076.6 / 530.7 ps
     - handoff-3 on top-27
   * - clock tree path in the Liberty, SS, early / late
     - 398.5 / 543.0 ps
     - 57.9 / 62.1 ps
     - handoff-3 on top-27
   * - clock tree path in the Liberty, FF, early / late
     - 247.8 / 343.0 ps
     - 33.4 / 36.8 ps
     - handoff-3 on top-27
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 442.3 / 334.1 / 274.0 ps
     - 61.7 / 45.5 / 36.9 ps
     - top-27 sign-off run
   * - pin capacitance, SS / FF
     - 8.95 / 9.41 fF
     - 4.06 / 4.52 fF
     - handoff-3 on top-27

The ``clk`` minimum period includes the paths out of the SRAMs, so it is an
estimate. The clock tree figures are read at the clock pins' slews of the
sign-off run (44.7 ps for ``clk`` and 24.3 ps for ``pclk`` at SS, 21.4 and
12.4 ps at FF).

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-3 on top-27),
read with ``make report-port-timing`` at the sign-off run's clock pin slews,
20 ps of data slew and a 4 fF load. Times are in ps from the edge at the
clock pin. A negative setup means that data may arrive after that edge,
since the registers inside are clocked later. The Liberty is up to 53.0 ps
more optimistic than the sign-off run's own paths at SS (Integration notes,
section Port budgets).

.. list-table:: Inputs
   :header-rows: 1
   :widths: 24 10 17 17 16 16

   * - ports
     - clock
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - ``act_in_data``
     - ``clk``
     - -199.9
     - -144.9
     - 363.2
     - 235.9
   * - ``act_in_valid``
     - ``clk``
     - -149.3
     - -101.8
     - 316.4
     - 196.6
   * - ``wgt_in_data``
     - ``clk``
     - -174.9
     - -131.7
     - 363.9
     - 234.9
   * - ``wgt_in_valid``
     - ``clk``
     - -134.2
     - -96.2
     - 334.0
     - 210.6
   * - ``res_out_ready``
     - ``clk``
     - -119.1
     - -81.4
     - 353.9
     - 222.6
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -81.7
     - -32.7
     - 339.1
     - 223.9
   * - ``apb_paddr``
     - ``pclk``
     - 1,053.3
     - 498.6
     - -80.7
     - -35.7
   * - ``apb_psel``, ``apb_penable``
     - ``pclk``
     - 943.3
     - 448.0
     - -99.1
     - -43.5
   * - ``apb_pwrite``
     - ``pclk``
     - 931.6
     - 443.5
     - -104.1
     - -46.2
   * - ``apb_pwdata``
     - ``pclk``
     - 891.3
     - 423.6
     - 13.2
     - 11.1
   * - ``scan_in[9]``
     - ``pclk``
     - 32.3
     - 15.0
     - 13.3
     - 12.6
   * - ``rst_n``, worst of both clocks
     - ``clk``, ``pclk``
     - 46.2
     - -1.6
     - none
     - none
   * - ``presetn``
     - ``pclk``
     - -48.8
     - -26.4
     - none
     - none

.. list-table:: Outputs, clock to output
   :header-rows: 1
   :widths: 24 10 17 17 16 16

   * - ports
     - clock
     - latest, SS
     - latest, FF
     - earliest, SS
     - earliest, FF
   * - ``act_in_ready``
     - ``clk``
     - 684.8
     - 433.5
     - 586.7
     - 359.7
   * - ``wgt_in_ready``
     - ``clk``
     - 667.3
     - 421.5
     - 621.5
     - 381.8
   * - ``res_out_valid``
     - ``clk``
     - 662.5
     - 412.8
     - 595.7
     - 352.0
   * - ``res_out_data``
     - ``clk``
     - 675.4
     - 399.0
     - 557.8
     - 325.9
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 907.2
     - 560.7
     - 670.8
     - 392.6
   * - ``apb_prdata``
     - ``pclk``
     - 504.9
     - 250.4
     - 223.3
     - 115.3
   * - ``apb_pready``
     - ``pclk``
     - 422.2
     - 210.5
     - 232.2
     - 120.2
   * - ``apb_pslverr``
     - ``pclk``
     - 666.0
     - 327.4
     - 353.4
     - 180.3
   * - ``done``
     - ``pclk``
     - 252.0
     - 123.6
     - 228.2
     - 117.2
   * - ``scan_out[9]``
     - ``pclk``
     - 296.0
     - 148.0
     - 282.2
     - 142.3

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 477.7, 440.5 and 545.9 ps at SS and 230.9, 211.0 and 260.8 ps
at FF. The ``rst_n`` and ``presetn`` arcs are the recovery of their reset
synchronizers, which the constraints bound by a 600 ps maximum delay.
``scan_en`` and ``test_mode`` are static in function and self-test.

The model has no arc on the 24 unread APB inputs (``apb_paddr[1:0]``,
``apb_pwdata[31:10]``) and the 8 ``apb_prdata`` bits that read as zero,
which the sign-off configuration lists.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - value
     - source
   * - die of ``gemm_unit``
     - 369.792 x 240.57 um, 88,961 um2
     - top-27 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-14 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-27 sign-off run
   * - standard-cell area of the top's own logic
     - 9,245 um2 in 68,306 placed cells
     - top-27 sign-off run
   * - standard-cell area of one tile
     - 3,540 um2 in 25,728 placed cells
     - tile-14 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-3 LEF
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 59 straps over the full height of the
       die for each net
     - handoff-3 LEF

Power
-----

Power was measured by the sign-off command at TT, with the activity of the
bench ``+test=workload`` in function mode over 12,956.3 ns (three jobs of
``M = 512``, ``B = 8``). Each tile counts with the 15.11 mW of its own run.
The SRAMs draw what their typical Liberty states plus the 3.0 mW a macro
that the sign-off limits add for them, so the totals that hold them are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, function mode, TT
     - value
     - source
   * - total (estimate)
     - 307.7 mW, 3,987 nJ over the workload
     - top-27 sign-off run
   * - clock network of the top
     - 6.4 mW
     - top-27 sign-off run
   * - registers of the top
     - 11.0 mW
     - top-27 sign-off run
   * - logic of the top
     - 24.6 mW
     - top-27 sign-off run
   * - 8 tiles
     - 120.8 mW
     - tile-14 sign-off run
   * - 20 SRAMs (estimate)
     - 144.9 mW
     - top-27 sign-off run
   * - leakage, top's cells and SRAMs (estimate)
     - 2.9 mW, of which the SRAMs 2.6 mW
     - top-27 sign-off run
   * - leakage of one tile
     - 0.09 mW
     - tile-14 sign-off run

Self-test and scan shift were not measured. The sign-off run's power check
reads the function mode only, and the bench has no workload for the other
modes.

Static IR drop
--------------

Each level is read at feed points that stand for the level above it: the
top at one point a bump on the 50 um bump grid of each rail, the tile at the
top's via landings on its straps (Physical design flow, section Power grid
plan). The package is left out, and the drop rests on the SRAM power above,
so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - ``VDD``
     - ``VSS``
     - source
   * - top, limit 2.5 % (estimate)
     - 18.106 % (126.7 mV)
     - 16.949 % (118.6 mV)
     - top-27 sign-off run
   * - tile, limit 0.5 %
     - 0.260 % (1.82 mV)
     - 0.235 % (1.64 mV)
     - tile-14 sign-off run
   * - both levels summed (``make check-ir-sum``), limit 3 %
     - 18.366 %
     - 17.184 %
     - top-27, tile-14

The top's worst cells stand at the middle of the south edge, by the operand
pins (``input178`` at (182.1, 1.4) um on ``VDD``, ``hold96873`` at
(182.1, 4.9) um on ``VSS``). The drop is open (Integration notes, sections
Power grid and Open items).
