Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The figures are those of release 1.4, the sign-off run of both levels,
top-40 on tile-14 (clean-8), and the hand-off views written from their
databases (handoff-10, ``runs/handoff.rst``). Each table names the run
behind each figure. Both levels pass the sign-off command. Top-40 meets
setup (+0.7 ps at SS) and hold (+5.8 ps at FF) in every mode, its port skew
and its static drop at the bumps, and the skew of ``clk`` timed flat over
both levels, with the 20 SRAM clock pins, is 110.7 ps against 120 ps. The
top's placed utilization is within its band (63.7 %). No port figure of the
top's Liberty is more optimistic than sign-off, and its port timing report
fails on six APB hold groups with ports more than 10 ps on the safe side
(Port timing below). Figures that rest on the SRAMs' typical-only timing
and power view are marked as estimates. Ports, registers and the job rules
are given in the Interface document, and what the chip must provide in the
Integration notes.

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
     - 32 x 16 = 512 MAC a cycle, 512.0 measured in the steady window
       (691.9 to 2,084.5 ns of the run)
     - bench ``+test=workload``, top-40 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-2 on top-27's RTL (top-40 differs from it only in the
       SRAM wrappers' self-test logic and the APB side of the crossings)
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 or 4,367 cycles, by the parity of the edge at which the first
       row can be issued
     - latency-2 on top-27's RTL (top-40 differs from it only in the
       SRAM wrappers' self-test logic and the APB side of the crossings)
   * - rate of a block of fewer than 38 rows
     - ``M / 38`` of the peak rate, since each block waits for the loader
     - Specification, section Throughput and overhead
   * - drain of a job
     - 4 cycles a row (``4M``)
     - Specification, section Throughput and overhead
   * - per-job overhead, back-to-back jobs of ``M = 512``, ``B = 8``
     - 2,058 cycles a job (12,308 cycles for two jobs against 8,192 of
       compute), 340.78 MAC a cycle
     - bench ``+test=workload``, top-40 sign-off run
   * - self-test (March C- over all 20 SRAMs, eight backgrounds)
     - 20,492 cycles, 13.93 us at 680 ps, from the core's start to its end
     - Interface, section Self-test
   * - self-test seen at the ports, start write to ``done``
     - 20,544 or 20,545 cycles
     - bench ``+test=selftest``, top-40 sign-off run

The first-beat latencies hold for a unit that is idle, with both operand
streams offered back to back from the job's start. Of the 4,366 cycles of the
larger job, 256 are the first block's activation beats and 4,096 the eight
blocks of 512 rows, which leaves 14 cycles for the pipeline and the start of
the drain. Other job sizes were not measured. The latencies were measured on
top-27's RTL. Top-40 changes only the self-test logic of the SRAM wrappers
and the APB side of the crossings, so the data path is the same. The wrapper
proof that ``make signoff`` ran in clean-8 shows the wrappers equal to their
reference in function mode.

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
     - 679.3 / 511.7 ps
     - 713.6 / 356.0 ps
     - handoff-10 on top-40
   * - clock tree path in the Liberty, SS, early / late
     - 361.3 / 531.5 ps
     - 49.2 / 65.3 ps
     - handoff-10 on top-40
   * - clock tree path in the Liberty, FF, early / late
     - 228.9 / 344.3 ps
     - 27.4 / 39.6 ps
     - handoff-10 on top-40
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 443.7 / 336.3 / 276.9 ps
     - 67.8 / 49.1 / 38.9 ps
     - top-40 sign-off run
   * - pin capacitance, SS / FF
     - 9.03 / 9.48 fF
     - 5.24 / 5.70 fF
     - handoff-10 on top-40

The ``clk`` minimum period includes the paths out of the SRAMs, so it is an
estimate. The clock tree figures are the rising edge. The early path is read
at the slew of the clock's early arrival at its pin in the sign-off run, and
the late path at the slew of its late arrival, as the port timing report of
handoff-10 gives them:

.. list-table:: Rising clock slew at the pins in sign-off, early / late, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - SS
     - FF
   * - ``clk``
     - 42.3 / 45.0
     - 20.2 / 21.4
   * - ``pclk``
     - 27.7 / 29.8
     - 13.6 / 14.5

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-10 on top-40),
read with ``make report-port-timing`` at the clock slews above, the slew of
each edge that the sign-off driving cell gives each input, and the load of
each output. Setup, recovery and the earliest clock to output are read at
the early clock slew, hold, removal and the latest clock to output at the
late one. Times are in ps from the edge at the clock pin. A negative setup
means that data may arrive after that edge, since the registers inside are
clocked later. The Liberty carries the derates of sign-off and a 3 ps guard,
and its setup and hold are the checks that sign-off counts with the driving
cells at the inputs.

No group of ports is more optimistic than sign-off. The lowest pessimism is
+2.7 ps, in function at SS (the hold of ``act_in_data``), and +2.8 ps in
shift. The comparison fails on six groups, each with ports more than 10 ps
on the safe side, and all of them are the hold of APB inputs: ``apb_paddr``,
``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata`` at SS and
``apb_pwdata`` at FF (Integration notes, section Port budgets).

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
     - -110.2
     - -116.9
     - 346.0
     - 237.2
   * - ``act_in_valid``
     - ``clk``
     - -138.8
     - -85.0
     - 326.0
     - 202.4
   * - ``wgt_in_data``
     - ``clk``
     - -125.3
     - -96.2
     - 325.5
     - 224.3
   * - ``wgt_in_valid``
     - ``clk``
     - -134.6
     - -80.9
     - 306.9
     - 190.2
   * - ``res_out_ready``
     - ``clk``
     - -121.2
     - -82.1
     - 336.4
     - 225.7
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -2.2
     - 7.8
     - 274.9
     - 205.6
   * - ``apb_paddr``
     - ``pclk``
     - 683.6
     - 319.0
     - -69.6
     - -26.2
   * - ``apb_psel``
     - ``pclk``
     - 493.1
     - 234.3
     - -97.3
     - -38.8
   * - ``apb_penable``
     - ``pclk``
     - 493.2
     - 234.2
     - -95.7
     - -37.7
   * - ``apb_pwrite``
     - ``pclk``
     - 467.4
     - 221.1
     - -68.7
     - -25.1
   * - ``apb_pwdata``
     - ``pclk``
     - 451.6
     - 213.6
     - 5.9
     - 13.4
   * - ``scan_in[9]``
     - ``pclk``
     - 84.2
     - 37.0
     - -26.1
     - -5.2
   * - ``rst_n``, recovery and removal
     - ``clk``
     - 27.2
     - -29.3
     - 110.0
     - 110.4
   * - ``rst_n``, recovery and removal
     - ``pclk``
     - -45.9
     - -23.4
     - 73.5
     - 45.0
   * - ``presetn``, recovery and removal
     - ``pclk``
     - -44.5
     - -25.8
     - 71.5
     - 44.5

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
     - 711.6
     - 454.7
     - 584.5
     - 371.6
   * - ``wgt_in_ready``
     - ``clk``
     - 690.3
     - 435.3
     - 573.2
     - 351.5
   * - ``res_out_valid``
     - ``clk``
     - 720.1
     - 451.2
     - 602.7
     - 352.4
   * - ``res_out_data``
     - ``clk``
     - 698.2
     - 408.5
     - 491.7
     - 305.3
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 853.7
     - 533.4
     - 503.0
     - 300.4
   * - ``apb_prdata``
     - ``pclk``
     - 492.8
     - 244.4
     - 236.9
     - 118.0
   * - ``apb_pready``
     - ``pclk``
     - 426.4
     - 206.8
     - 238.3
     - 118.9
   * - ``apb_pslverr``
     - ``pclk``
     - 645.9
     - 315.4
     - 308.1
     - 148.4
   * - ``done``
     - ``pclk``
     - 315.4
     - 152.7
     - 260.2
     - 127.2
   * - ``scan_out[9]``
     - ``pclk``
     - 279.6
     - 147.5
     - 235.8
     - 124.2

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 533.9, 546.6 and 543.3 ps at SS and 252.0, 257.6 and 256.0 ps
at FF. ``apb_pready`` and ``apb_pslverr`` follow the other APB inputs in the
same way. The reset rows give the recovery in the setup columns and the removal
in the hold columns, against the clock whose synchronizer the reset clears.
The constraints bound the reset wires by a 600 ps maximum delay and time no
removal. ``scan_en`` and ``test_mode`` are static in function and self-test.
Each scan row gives the worst port of its group. The ``clk`` scan inputs
differ by chain, from -149.3 ps (``scan_in[1]``) to -2.2 ps
(``scan_in[5]``) of setup at SS. The shift mode has models of its own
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
     - top-40 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-14 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-40 sign-off run
   * - standard-cell area of the top's own logic
     - 8,785 um2 in 63,107 placed cells
     - top-40 sign-off run
   * - standard-cell area of one tile
     - 3,540 um2 in 25,728 placed cells
     - tile-14 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-10 LEF
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 59 straps of 1.8 um over the full height
       of the die for each net
     - handoff-10 LEF

Power
-----

Power was measured by the sign-off command at TT, with the activity of the
bench ``+test=workload`` in function mode over 12,996.3 ns (three jobs of
``M = 512``, ``B = 8``). Each tile counts with the 15.07 mW of its own run.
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
     - 309.1 mW, 4,017 nJ over the workload
     - top-40 sign-off run
   * - clock network of the top
     - 6.7 mW
     - top-40 sign-off run
   * - registers of the top
     - 11.5 mW
     - top-40 sign-off run
   * - logic of the top
     - 25.6 mW
     - top-40 sign-off run
   * - 8 tiles
     - 120.5 mW
     - tile-14 sign-off run
   * - 20 SRAMs (estimate)
     - 144.7 mW
     - top-40 sign-off run
   * - leakage, top's cells and SRAMs (estimate)
     - 2.9 mW, of which the SRAMs 2.6 mW
     - top-40 sign-off run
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
     - 2.246 % (15.7 mV)
     - 2.248 % (15.7 mV)
     - top-40 sign-off run
   * - tile, limit 0.5 %
     - 0.260 % (1.82 mV)
     - 0.235 % (1.64 mV)
     - tile-14 sign-off run
   * - both levels summed (``make check-ir-sum``), limit 3 %
     - 2.505 %
     - 2.483 %
     - top-40, tile-14

The top's worst points are the accumulator SRAMs at the two ends of the
spine (``u_acc_sram11`` at (359.6, 119.7) um on ``VDD``, ``u_acc_sram0`` at
(12.7, 119.7) um on ``VSS``). The bump pads that the chip draws must join
the M9 straps as the model assumes (Integration notes, section Power grid).
