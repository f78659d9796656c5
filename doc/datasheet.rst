Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

This draft gives the figures of top-21 and tile-13, the runs named in the
project's README. The block is not signed off, since setup misses by 26.0 ps
at SS on 485 of 17,957 endpoints in top-21. Figures that rest on the SRAMs'
typical-only timing and power view are marked as estimates. Ports,
registers and the job rules are given in the Interface document, and what
the chip must provide in the Integration notes.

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
     - bench ``+test=workload``, top-21 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-1 (``runs/handoff.rst``)
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 cycles
     - latency-1
   * - rate of a block of fewer than 38 rows
     - ``M / 38`` of the peak rate, since each block waits for the loader
     - Specification, section Throughput and overhead
   * - drain of a job
     - 4 cycles a row (``4M``)
     - Specification, section Throughput and overhead
   * - per-job overhead, back-to-back jobs of ``M = 512``, ``B = 8``
     - 2,058 cycles a job (12,308 cycles for two jobs against 8,192 of
       compute), 340.78 MAC a cycle
     - bench ``+test=workload``, top-21 sign-off run
   * - self-test (March C- over all 20 SRAMs)
     - 2,618 cycles, 1.78 us at 680 ps
     - bench ``+test=selftest`` (Testbench, section Choices)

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
     - 706.0 / 524.1 ps
     - 715.0 / 359.9 ps
     - handoff-1 on top-21
   * - clock tree path in the Liberty, SS, early / late
     - 545.3 / 621.9 ps
     - 87.7 / 93.0 ps
     - handoff-1 on top-21
   * - clock tree path in the Liberty, FF, early / late
     - 293.3 / 342.7 ps
     - 42.3 / 45.8 ps
     - handoff-1 on top-21
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 565.0 / 401.8 / 309.5 ps
     - 84.1 / 58.8 / 44.4 ps
     - top-21 sign-off run
   * - pin capacitance, SS
     - 6.93 fF
     - 2.93 fF
     - handoff-1 on top-21

The ``clk`` minimum period of 706.0 ps at SS is the setup miss of top-21
seen from the model, and includes paths out of the SRAMs. The clock tree
figures are read at the clock pins' slews of the sign-off run (36.3 ps for
``clk`` and 21.1 ps for ``pclk`` at SS, 17.0 and 10.3 ps at FF).

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-1 on top-21),
read with ``make report-port-timing`` at the sign-off run's clock pin slews,
20 ps of data slew and a 4 fF load. Times are in ps from the edge at the
clock pin. A negative setup means that data may arrive after that edge,
since the registers inside are clocked later. The integration notes give the
difference to the sign-off run's own paths (Integration notes, section Port
budgets), which is up to 63 ps more optimistic in the Liberty.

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
     - -232.7
     - -126.4
     - 450.8
     - 249.5
   * - ``act_in_valid``
     - ``clk``
     - -242.1
     - -109.3
     - 454.9
     - 228.2
   * - ``wgt_in_data``
     - ``clk``
     - -235.8
     - -122.3
     - 468.7
     - 242.6
   * - ``wgt_in_valid``
     - ``clk``
     - -240.2
     - -110.4
     - 447.1
     - 229.3
   * - ``res_out_ready``
     - ``clk``
     - -218.9
     - -102.3
     - 494.8
     - 262.3
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -131.9
     - -30.9
     - 422.4
     - 233.5
   * - ``apb_paddr``
     - ``pclk``
     - 634.6
     - 296.8
     - -41.8
     - -17.5
   * - ``apb_psel``, ``apb_penable``
     - ``pclk``
     - 569.4
     - 270.8
     - -82.5
     - -36.1
   * - ``apb_pwrite``
     - ``pclk``
     - 538.5
     - 255.7
     - -43.1
     - -17.4
   * - ``apb_pwdata``
     - ``pclk``
     - 475.5
     - 230.1
     - 13.3
     - 11.2
   * - ``scan_in[9]``
     - ``pclk``
     - 21.7
     - 14.0
     - 30.1
     - 14.0
   * - ``rst_n``, worst of both clocks
     - ``clk``, ``pclk``
     - -74.2
     - -34.4
     - none
     - none
   * - ``presetn``
     - ``pclk``
     - -71.0
     - -33.0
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
     - 818.4
     - 446.4
     - 698.7
     - 391.5
   * - ``wgt_in_ready``
     - ``clk``
     - 781.7
     - 431.3
     - 714.9
     - 393.9
   * - ``res_out_valid``
     - ``clk``
     - 791.0
     - 446.3
     - 737.4
     - 395.1
   * - ``res_out_data``
     - ``clk``
     - 767.6
     - 420.6
     - 656.9
     - 354.3
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 1,035.4
     - 575.6
     - 746.3
     - 396.1
   * - ``apb_prdata``
     - ``pclk``
     - 570.1
     - 274.8
     - 266.2
     - 131.2
   * - ``apb_pready``
     - ``pclk``
     - 522.1
     - 244.7
     - 320.3
     - 154.2
   * - ``apb_pslverr``
     - ``pclk``
     - 547.2
     - 265.0
     - 339.8
     - 164.6
   * - ``done``
     - ``pclk``
     - 259.0
     - 123.9
     - 237.4
     - 118.0
   * - ``scan_out[9]``
     - ``pclk``
     - 300.2
     - 144.8
     - 277.4
     - 138.2

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 464.2, 449.6 and 529.7 ps at SS and 220.7, 208.6 and 254.1 ps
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
     - top-21 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-13 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-21 sign-off run
   * - standard-cell area of the top's own logic
     - 8,406 um2
     - top-21 sign-off run
   * - standard-cell area of one tile
     - 3,600 um2
     - tile-13 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-1 LEF
   * - supply pins
     - ``VDD`` and ``VSS``, 63 M9 straps each
     - handoff-1 LEF

Power
-----

Power was measured by the sign-off command at TT, with the activity of the
bench ``+test=workload`` in function mode over 12,956.3 ns (three jobs of
``M = 512``, ``B = 8``). Each tile counts with the 15.02 mW of its own run.
The SRAMs draw what their typical Liberty states, so the totals that hold
them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, function mode, TT
     - value
     - source
   * - total (estimate)
     - 310.6 mW, 4,024 nJ over the workload
     - top-21 sign-off run
   * - clock network of the top
     - 5.8 mW
     - top-21 sign-off run
   * - registers of the top
     - 11.5 mW
     - top-21 sign-off run
   * - logic of the top
     - 28.5 mW
     - top-21 sign-off run
   * - macros, of which 8 tiles 120.2 mW and 20 SRAMs 144.6 mW (estimate)
     - 264.8 mW
     - top-21 and tile-13 sign-off runs
   * - leakage of the top's cells
     - 2.9 mW
     - top-21 sign-off run

Self-test and scan shift were not measured. The sign-off run's power check
reads the function mode only, and the bench has no workload for the other
modes.

Static IR drop
--------------

The drop is read with the top's M9 straps as ideal supplies. It leaves out
the package and the way from a bump to the straps, and it rests on the SRAM
power above, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - ``VDD``
     - ``VSS``
     - source
   * - top, worst at ``clkbuf_0_clk`` by the clock pin
     - 1.946 % (13.6 mV)
     - 2.196 % (15.4 mV)
     - top-21 sign-off run
   * - tile
     - 0.140 % (0.98 mV)
     - 0.135 % (0.95 mV)
     - tile-13 sign-off run
   * - worst nets of both levels summed (``make check-ir-sum``), limit 3 %
     - 2.336 %
     -
     - top-21, tile-13
