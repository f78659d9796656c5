Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The figures are those of the sign-off run of both levels, top-35 on
tile-14, and of the hand-off views written from their databases (handoff-6,
``runs/handoff.rst``). Each table names the run behind each figure. Both
levels pass the sign-off command. Top-35 meets setup (+4.9 ps at SS) and
hold (+4.3 ps at FF) in every mode, its port skew and its static drop at
the bumps, and the skew of ``clk`` timed flat over both levels is 112.2 ps
against 120 ps. The top's placed utilization is still over its band
(Integration notes, section Open items). Figures that rest on the SRAMs'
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
     - bench ``+test=workload``, top-35 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-2 on top-27's RTL, which top-35 shares
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 cycles
     - latency-2 on top-27's RTL, which top-35 shares
   * - rate of a block of fewer than 38 rows
     - ``M / 38`` of the peak rate, since each block waits for the loader
     - Specification, section Throughput and overhead
   * - drain of a job
     - 4 cycles a row (``4M``)
     - Specification, section Throughput and overhead
   * - per-job overhead, back-to-back jobs of ``M = 512``, ``B = 8``
     - 2,058 cycles a job (12,308 cycles for two jobs against 8,192 of
       compute), 340.78 MAC a cycle
     - bench ``+test=workload``, top-35 sign-off run
   * - self-test (March C- over all 20 SRAMs, eight backgrounds)
     - 20,492 cycles, 13.93 us at 680 ps, from the core's start to its end
     - Interface, section Self-test
   * - self-test seen at the ports, start write to ``done``
     - 20,530 cycles
     - bench ``+test=selftest``, top-35 sign-off run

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
     - 674.9 / 520.9 ps
     - 1,112.3 / 545.8 ps
     - handoff-6 on top-35
   * - clock tree path in the Liberty, SS, early / late
     - 350.2 / 530.4 ps
     - 46.0 / 62.2 ps
     - handoff-6 on top-35
   * - clock tree path in the Liberty, FF, early / late
     - 217.6 / 342.8 ps
     - 26.1 / 39.3 ps
     - handoff-6 on top-35
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 440.1 / 332.8 / 273.2 ps
     - 60.1 / 44.4 / 36.1 ps
     - top-35 sign-off run
   * - pin capacitance, SS / FF
     - 9.09 / 9.55 fF
     - 3.20 / 3.66 fF
     - handoff-6 on top-35

The ``clk`` minimum period includes the paths out of the SRAMs, so it is an
estimate. The clock tree figures are the rising edge at the clock pins'
slews of the sign-off run (45.2 ps for ``clk`` and 22.0 ps for ``pclk`` at
SS, 21.5 and 11.2 ps at FF).

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-6 on top-35),
read with ``make report-port-timing`` at the sign-off run's clock pin slews,
the slew that the sign-off driving cell gives each input and the load of
each output. Times are in ps from the edge at the clock pin. A negative
setup means that data may arrive after that edge, since the registers inside
are clocked later. The Liberty carries the derates of sign-off and a 3 ps
guard, and no port of it is more optimistic than the sign-off run's own
paths (Integration notes, section Port budgets).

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
     - -139.6
     - -126.6
     - 363.0
     - 233.4
   * - ``act_in_valid``
     - ``clk``
     - -116.8
     - -80.9
     - 341.1
     - 213.6
   * - ``wgt_in_data``
     - ``clk``
     - -140.5
     - -128.6
     - 357.0
     - 234.4
   * - ``wgt_in_valid``
     - ``clk``
     - -125.2
     - -80.5
     - 312.5
     - 195.2
   * - ``res_out_ready``
     - ``clk``
     - -112.0
     - -69.5
     - 360.2
     - 225.7
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -2.4
     - -6.4
     - 314.0
     - 219.2
   * - ``apb_paddr``
     - ``pclk``
     - 1,097.3
     - 517.9
     - -79.6
     - -28.6
   * - ``apb_psel``, ``apb_penable``
     - ``pclk``
     - 988.7
     - 467.9
     - -109.0
     - -40.4
   * - ``apb_pwrite``
     - ``pclk``
     - 987.2
     - 467.5
     - -102.6
     - -39.3
   * - ``apb_pwdata``
     - ``pclk``
     - 927.9
     - 442.6
     - 11.8
     - 16.5
   * - ``scan_in[9]``
     - ``pclk``
     - 35.5
     - 13.2
     - 16.1
     - 19.8
   * - ``rst_n``, recovery and removal
     - ``clk``
     - -37.4
     - -50.1
     - 160.4
     - 127.0
   * - ``rst_n``, recovery and removal
     - ``pclk``
     - -21.5
     - -11.2
     - 52.0
     - 34.7
   * - ``presetn``, recovery and removal
     - ``pclk``
     - -48.1
     - -25.6
     - 74.8
     - 47.3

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
     - 719.6
     - 460.7
     - 579.0
     - 346.9
   * - ``wgt_in_ready``
     - ``clk``
     - 720.3
     - 466.6
     - 586.8
     - 364.9
   * - ``res_out_valid``
     - ``clk``
     - 721.8
     - 461.6
     - 533.1
     - 319.4
   * - ``res_out_data``
     - ``clk``
     - 711.0
     - 434.8
     - 509.7
     - 302.7
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 818.4
     - 523.1
     - 510.0
     - 308.5
   * - ``apb_prdata``
     - ``pclk``
     - 544.3
     - 269.9
     - 219.1
     - 111.5
   * - ``apb_pready``
     - ``pclk``
     - 494.0
     - 243.9
     - 224.3
     - 114.7
   * - ``apb_pslverr``
     - ``pclk``
     - 706.7
     - 347.1
     - 351.4
     - 177.6
   * - ``done``
     - ``pclk``
     - 252.4
     - 127.8
     - 202.8
     - 103.7
   * - ``scan_out[9]``
     - ``pclk``
     - 300.5
     - 155.4
     - 255.0
     - 129.6

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 520.9, 462.1 and 585.3 ps at SS and 251.3, 221.1 and 278.5 ps
at FF. The reset rows give the recovery in the setup columns and the removal
in the hold columns, against the clock whose synchronizer the reset clears.
The constraints bound the reset wires by a 600 ps maximum delay and time no
removal. ``scan_en`` and ``test_mode`` are static in function and self-test.
Each scan row gives the worst port of its group. The ``clk`` scan inputs
differ by chain, from -200.6 ps (``scan_in[8]``) to -2.4 ps
(``scan_in[6]``) of setup at SS. The shift mode has models of its own
(``gemm_unit_shift_slow.lib``, ``gemm_unit_shift_fast.lib``).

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
     - top-35 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-14 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-35 sign-off run
   * - standard-cell area of the top's own logic
     - 9,156 um2 in 68,183 placed cells
     - top-35 sign-off run
   * - standard-cell area of one tile
     - 3,540 um2 in 25,728 placed cells
     - tile-14 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-6 LEF
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 59 straps of 1.8 um over the full height
       of the die for each net
     - handoff-6 LEF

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
     - 308.8 mW, 4,000 nJ over the workload
     - top-35 sign-off run
   * - clock network of the top
     - 7.2 mW
     - top-35 sign-off run
   * - registers of the top
     - 11.2 mW
     - top-35 sign-off run
   * - logic of the top
     - 24.7 mW
     - top-35 sign-off run
   * - 8 tiles
     - 120.8 mW
     - tile-14 sign-off run
   * - 20 SRAMs (estimate)
     - 144.9 mW
     - top-35 sign-off run
   * - leakage, top's cells and SRAMs (estimate)
     - 2.9 mW, of which the SRAMs 2.6 mW
     - top-35 sign-off run
   * - leakage of one tile
     - 0.09 mW
     - tile-14 sign-off run

Self-test and scan shift were not measured. The sign-off run's power check
reads the function mode only, and the bench has no workload for the other
modes.

Static IR drop
--------------

Each level is read at feed points that stand for the level above it: the
top at a 20 um pad for each bump of the 50 um bump grid of each rail, the
tile at the top's via landings on its straps (Physical design flow, section
Static drop). The package is left out, and the drop rests on the SRAM power
above, so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - ``VDD``
     - ``VSS``
     - source
   * - top, limit 2.5 % (estimate)
     - 2.241 % (15.7 mV)
     - 2.193 % (15.4 mV)
     - top-35 sign-off run
   * - tile, limit 0.5 %
     - 0.260 % (1.82 mV)
     - 0.235 % (1.64 mV)
     - tile-14 sign-off run
   * - both levels summed (``make check-ir-sum``), limit 3 %
     - 2.501 %
     - 2.428 %
     - top-35, tile-14

The top's worst points are the accumulator SRAMs at the two ends of the
spine (``u_acc_sram11`` at (359.6, 119.7) um on ``VDD``, ``u_acc_sram0`` at
(12.7, 119.7) um on ``VSS``). The bump pads that the chip draws must join
the M9 straps as the model assumes (Integration notes, section Power grid).
