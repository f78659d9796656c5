Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The figures are those of release 1.1, the sign-off run of both levels,
top-36 on tile-14 (clean-5), and the hand-off views written from their
databases (handoff-7, ``runs/handoff.rst``). Each table names the run behind
each figure. Both levels pass the sign-off command. Top-36 meets setup
(+1.4 ps at SS) and hold (+6.3 ps at FF) in every mode, its port skew and
its static drop at the bumps, and the skew of ``clk`` timed flat over both
levels is 108.1 ps against 120 ps. The top's placed utilization is within
its band (63.4 %). The port timing report of the top's Liberty fails on ten
groups (Port timing below). Figures that rest on the SRAMs' typical-only
timing and power view are marked as estimates. Ports,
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
     - 32 x 16 = 512 MAC a cycle, 512.0 measured in the steady window
     - bench ``+test=workload``, top-36 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-2 on top-27's RTL (top-36 differs from it only in the
       SRAM wrappers' self-test logic)
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 or 4,367 cycles, by the parity of the edge at which the first
       row can be issued
     - latency-2 on top-27's RTL (top-36 differs from it only in the
       SRAM wrappers' self-test logic)
   * - rate of a block of fewer than 38 rows
     - ``M / 38`` of the peak rate, since each block waits for the loader
     - Specification, section Throughput and overhead
   * - drain of a job
     - 4 cycles a row (``4M``)
     - Specification, section Throughput and overhead
   * - per-job overhead, back-to-back jobs of ``M = 512``, ``B = 8``
     - 2,058 cycles a job (12,308 cycles for two jobs against 8,192 of
       compute), 340.78 MAC a cycle
     - bench ``+test=workload``, top-36 sign-off run
   * - self-test (March C- over all 20 SRAMs, eight backgrounds)
     - 20,492 cycles, 13.93 us at 680 ps, from the core's start to its end
     - Interface, section Self-test
   * - self-test seen at the ports, start write to ``done``
     - 20,530 cycles
     - bench ``+test=selftest``, top-36 sign-off run

The first-beat latencies hold for a unit that is idle, with both operand
streams offered back to back from the job's start. Of the 4,366 cycles of the
larger job, 256 are the first block's activation beats and 4,096 the eight
blocks of 512 rows, which leaves 14 cycles for the pipeline and the start of
the drain. Other job sizes were not measured. The latencies were measured on
top-27's RTL. Top-36 changes only the self-test logic of the SRAM wrappers,
so the data path is the same. The wrapper proof that ``make signoff`` ran
in clean-5 shows the wrappers equal to their reference in function mode.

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
     - 679.0 / 510.2 ps
     - 789.2 / 391.0 ps
     - handoff-7 on top-36
   * - clock tree path in the Liberty, SS, early / late
     - 368.3 / 533.6 ps
     - 58.2 / 76.1 ps
     - handoff-7 on top-36
   * - clock tree path in the Liberty, FF, early / late
     - 226.0 / 345.1 ps
     - 31.9 / 47.0 ps
     - handoff-7 on top-36
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 448.8 / 340.0 / 279.6 ps
     - 78.9 / 57.1 / 45.2 ps
     - top-36 sign-off run
   * - pin capacitance, SS / FF
     - 9.10 / 9.56 fF
     - 6.00 / 6.46 fF
     - handoff-7 on top-36

The ``clk`` minimum period includes the paths out of the SRAMs, so it is an
estimate. The clock tree figures are the rising edge at the clock pins'
slews of the sign-off run (45.3 ps for ``clk`` and 32.4 ps for ``pclk`` at
SS, 21.5 and 15.9 ps at FF), as the port timing report of handoff-7 reads
them.

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-7 on top-36),
read with ``make report-port-timing`` at the sign-off run's clock pin slews,
the slew that the sign-off driving cell gives each input and the load of
each output. Times are in ps from the edge at the clock pin. A negative
setup means that data may arrive after that edge, since the registers inside
are clocked later. The Liberty carries the derates of sign-off and a 3 ps
guard.

The comparison of this Liberty with the sign-off run fails on ten groups of
ports. Eight lie on the safe side, more than 10 ps more pessimistic than
sign-off, all of them on APB ports. Two are more optimistic than sign-off by
a fraction of a picosecond, the setup of ``apb_pwdata`` at SS (-0.1 ps) and
the setup of ``act_in_data`` at FF (-0.2 ps). The report allows no more
than 0.01 ps on that side, and the Liberty must never be more optimistic
than sign-off, so these two groups break the rule by up to 0.2 ps. The item
is open (Integration notes, sections Port budgets and Open items).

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
     - -154.0
     - -134.1
     - 364.4
     - 240.5
   * - ``act_in_valid``
     - ``clk``
     - -124.8
     - -84.6
     - 325.4
     - 207.9
   * - ``wgt_in_data``
     - ``clk``
     - -147.3
     - -104.1
     - 366.4
     - 242.4
   * - ``wgt_in_valid``
     - ``clk``
     - -134.5
     - -86.7
     - 336.8
     - 207.7
   * - ``res_out_ready``
     - ``clk``
     - -108.4
     - -84.6
     - 358.3
     - 234.1
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -29.1
     - -9.5
     - 326.4
     - 228.4
   * - ``apb_paddr``
     - ``pclk``
     - 732.1
     - 344.9
     - -63.0
     - -23.1
   * - ``apb_psel``
     - ``pclk``
     - 670.0
     - 319.9
     - -85.0
     - -30.8
   * - ``apb_penable``
     - ``pclk``
     - 670.8
     - 320.1
     - -84.1
     - -30.0
   * - ``apb_pwrite``
     - ``pclk``
     - 645.7
     - 307.7
     - -61.6
     - -20.1
   * - ``apb_pwdata``
     - ``pclk``
     - 570.9
     - 274.4
     - 21.2
     - 20.3
   * - ``scan_in[9]``
     - ``pclk``
     - 48.4
     - 17.9
     - 6.3
     - 16.0
   * - ``rst_n``, recovery and removal
     - ``clk``
     - -69.4
     - -80.7
     - 199.8
     - 160.1
   * - ``rst_n``, recovery and removal
     - ``pclk``
     - -45.6
     - -26.6
     - 75.9
     - 49.1
   * - ``presetn``, recovery and removal
     - ``pclk``
     - -53.3
     - -31.0
     - 87.1
     - 52.8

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
     - 729.0
     - 464.5
     - 568.6
     - 362.9
   * - ``wgt_in_ready``
     - ``clk``
     - 694.8
     - 447.3
     - 598.8
     - 372.5
   * - ``res_out_valid``
     - ``clk``
     - 731.1
     - 458.0
     - 582.3
     - 342.3
   * - ``res_out_data``
     - ``clk``
     - 685.8
     - 423.1
     - 516.3
     - 309.2
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 913.7
     - 543.3
     - 515.2
     - 304.2
   * - ``apb_prdata``
     - ``pclk``
     - 486.4
     - 240.4
     - 250.2
     - 125.3
   * - ``apb_pready``
     - ``pclk``
     - 454.3
     - 225.9
     - 262.5
     - 128.5
   * - ``apb_pslverr``
     - ``pclk``
     - 625.9
     - 310.3
     - 309.0
     - 148.0
   * - ``done``
     - ``pclk``
     - 318.8
     - 155.0
     - 252.7
     - 126.9
   * - ``scan_out[9]``
     - ``pclk``
     - 260.5
     - 135.6
     - 219.8
     - 114.3

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 559.2, 470.7 and 483.2 ps at SS and 264.5, 217.2 and 223.5 ps
at FF. ``apb_pready`` and ``apb_pslverr`` follow the other APB inputs in the
same way. The reset rows give the recovery in the setup columns and the removal
in the hold columns, against the clock whose synchronizer the reset clears.
The constraints bound the reset wires by a 600 ps maximum delay and time no
removal. ``scan_en`` and ``test_mode`` are static in function and self-test.
Each scan row gives the worst port of its group. The ``clk`` scan inputs
differ by chain, from -202.1 ps (``scan_in[1]``) to -29.1 ps
(``scan_in[4]``) of setup at SS. The shift mode has models of its own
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
     - top-36 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-14 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-36 sign-off run
   * - standard-cell area of the top's own logic
     - 8,671 um2 in 63,431 placed cells
     - top-36 sign-off run
   * - standard-cell area of one tile
     - 3,540 um2 in 25,728 placed cells
     - tile-14 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-7 LEF
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 59 straps of 1.8 um over the full height
       of the die for each net
     - handoff-7 LEF

Power
-----

Power was measured by the sign-off command at TT, with the activity of the
bench ``+test=workload`` in function mode over 12,956.3 ns (three jobs of
``M = 512``, ``B = 8``). Each tile counts with the 15.10 mW of its own run.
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
     - 309.6 mW, 4,011 nJ over the workload
     - top-36 sign-off run
   * - clock network of the top
     - 7.1 mW
     - top-36 sign-off run
   * - registers of the top
     - 11.7 mW
     - top-36 sign-off run
   * - logic of the top
     - 25.3 mW
     - top-36 sign-off run
   * - 8 tiles
     - 120.8 mW
     - tile-14 sign-off run
   * - 20 SRAMs (estimate)
     - 144.6 mW
     - top-36 sign-off run
   * - leakage, top's cells and SRAMs (estimate)
     - 2.9 mW, of which the SRAMs 2.6 mW
     - top-36 sign-off run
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
     - 2.244 % (15.7 mV)
     - 2.251 % (15.8 mV)
     - top-36 sign-off run
   * - tile, limit 0.5 %
     - 0.260 % (1.82 mV)
     - 0.235 % (1.64 mV)
     - tile-14 sign-off run
   * - both levels summed (``make check-ir-sum``), limit 3 %
     - 2.504 %
     - 2.486 %
     - top-36, tile-14

The top's worst points are the accumulator SRAMs at the two ends of the
spine (``u_acc_sram11`` at (359.6, 119.7) um on ``VDD``, ``u_acc_sram0`` at
(12.7, 119.7) um on ``VSS``). The bump pads that the chip draws must join
the M9 straps as the model assumes (Integration notes, section Power grid).
