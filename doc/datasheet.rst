Leola-GEMM datasheet
====================

``gemm_unit`` is an FP8 weight-stationary matrix unit hardened as one ASAP7
macro. It takes activations and weights in E4M3 or E5M2 over two streaming
ports, multiplies them in eight compute tiles and accumulates 24-bit sums in
SRAM, and returns BF16 results on a third port. Jobs are set up and started
over APB. The design target is 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The figures are those of release 1.2, the sign-off run of both levels,
top-37 on tile-14 (clean-6), and the hand-off views written from their
databases (handoff-8, ``runs/handoff.rst``). Each table names the run behind
each figure. Both levels pass the sign-off command. Top-37 meets setup
(+2.1 ps at SS) and hold (+1.9 ps at FF) in every mode, its port skew and
its static drop at the bumps, and the skew of ``clk`` timed flat over both
levels, with the 20 SRAM clock pins, is 116.8 ps against 120 ps. The top's
placed utilization is within its band (64.0 %). The port timing report of
the top's Liberty fails on eight groups (Port timing below). Figures that
rest on the SRAMs' typical-only timing and power view are marked as
estimates. Ports, registers and the job rules are given in the Interface
document, and what the chip must provide in the Integration notes.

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
     - bench ``+test=workload``, top-37 sign-off run
   * - activation read to accumulator write
     - 7 cycles, fixed, no stall
     - Specification, section Pipeline
   * - first operand beat to first result beat, ``M = 2``, ``B = 1``
     - 86 cycles
     - latency-2 on top-27's RTL (top-37 differs from it only in the
       SRAM wrappers' self-test logic and the APB side of the crossings)
   * - first operand beat to first result beat, ``M = 512``, ``B = 8``
     - 4,366 or 4,367 cycles, by the parity of the edge at which the first
       row can be issued
     - latency-2 on top-27's RTL (top-37 differs from it only in the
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
     - bench ``+test=workload``, top-37 sign-off run
   * - self-test (March C- over all 20 SRAMs, eight backgrounds)
     - 20,492 cycles, 13.93 us at 680 ps, from the core's start to its end
     - Interface, section Self-test
   * - self-test seen at the ports, start write to ``done``
     - 20,544 or 20,545 cycles
     - bench ``+test=selftest``, top-37 sign-off run

The first-beat latencies hold for a unit that is idle, with both operand
streams offered back to back from the job's start. Of the 4,366 cycles of the
larger job, 256 are the first block's activation beats and 4,096 the eight
blocks of 512 rows, which leaves 14 cycles for the pipeline and the start of
the drain. Other job sizes were not measured. The latencies were measured on
top-27's RTL. Top-37 changes only the self-test logic of the SRAM wrappers
and the APB side of the crossings, so the data path is the same. The wrapper
proof that ``make signoff`` ran in clean-6 shows the wrappers equal to their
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
     - 678.6 / 515.2 ps
     - 788.2 / 377.9 ps
     - handoff-8 on top-37
   * - clock tree path in the Liberty, SS, early / late
     - 359.3 / 528.4 ps
     - 51.0 / 66.6 ps
     - handoff-8 on top-37
   * - clock tree path in the Liberty, FF, early / late
     - 228.1 / 342.0 ps
     - 28.3 / 40.5 ps
     - handoff-8 on top-37
   * - mean register clock arrival in sign-off, SS / TT / FF
     - 442.5 / 335.2 / 275.5 ps
     - 71.1 / 51.6 / 41.0 ps
     - top-37 sign-off run
   * - pin capacitance, SS / FF
     - 9.01 / 9.47 fF
     - 5.98 / 6.43 fF
     - handoff-8 on top-37

The ``clk`` minimum period includes the paths out of the SRAMs, so it is an
estimate. The clock tree figures are the rising edge at the clock pins'
slews of the sign-off run (44.9 ps for ``clk`` and 32.5 ps for ``pclk`` at
SS, 21.3 and 16.1 ps at FF), as the port timing report of handoff-8 reads
them.

Port timing
-----------

The figures come from the hand-off Liberty of the top (handoff-8 on top-37),
read with ``make report-port-timing`` at the sign-off run's clock pin slews,
the slew that the sign-off driving cell gives each input and the load of
each output. Times are in ps from the edge at the clock pin. A negative
setup means that data may arrive after that edge, since the registers inside
are clocked later. The Liberty carries the derates of sign-off and a 3 ps
guard.

The comparison of this Liberty with the sign-off run fails on eight groups
of ports. Five lie on the safe side, more than 10 ps more pessimistic than
sign-off, all of them on APB ports. Three are more optimistic than sign-off
by a fraction of a picosecond, the setup of ``apb_pwdata`` at SS (-0.5 ps)
and the setup of ``scan_in[9]`` at SS in function and in shift (-0.9 ps).
The report allows no more than 0.01 ps on that side, and the Liberty must
never be more optimistic than sign-off, so these three groups break the rule
by up to 0.9 ps. The item is open (Integration notes, sections Port budgets
and Open items).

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
     - -167.9
     - -115.3
     - 367.0
     - 243.7
   * - ``act_in_valid``
     - ``clk``
     - -123.5
     - -84.6
     - 323.2
     - 211.6
   * - ``wgt_in_data``
     - ``clk``
     - -146.0
     - -107.0
     - 367.7
     - 238.8
   * - ``wgt_in_valid``
     - ``clk``
     - -121.4
     - -68.2
     - 339.6
     - 210.7
   * - ``res_out_ready``
     - ``clk``
     - -107.6
     - -75.8
     - 353.1
     - 228.2
   * - ``scan_in[0]`` to ``[8]``
     - ``clk``
     - -21.0
     - 0.0
     - 323.8
     - 229.8
   * - ``apb_paddr``
     - ``pclk``
     - 725.8
     - 342.5
     - -74.7
     - -28.8
   * - ``apb_psel``
     - ``pclk``
     - 584.5
     - 279.9
     - -94.5
     - -37.2
   * - ``apb_penable``
     - ``pclk``
     - 585.3
     - 280.1
     - -93.5
     - -36.3
   * - ``apb_pwrite``
     - ``pclk``
     - 559.5
     - 266.5
     - -72.6
     - -27.0
   * - ``apb_pwdata``
     - ``pclk``
     - 541.5
     - 254.5
     - 10.4
     - 14.0
   * - ``scan_in[9]``
     - ``pclk``
     - 137.1
     - 59.8
     - -66.8
     - -25.3
   * - ``rst_n``, recovery and removal
     - ``clk``
     - -28.8
     - -55.9
     - 145.8
     - 125.6
   * - ``rst_n``, recovery and removal
     - ``pclk``
     - -37.8
     - -22.3
     - 65.7
     - 43.1
   * - ``presetn``, recovery and removal
     - ``pclk``
     - -35.1
     - -21.6
     - 68.2
     - 43.5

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
     - 705.9
     - 439.4
     - 590.6
     - 367.2
   * - ``wgt_in_ready``
     - ``clk``
     - 705.6
     - 434.8
     - 558.2
     - 342.2
   * - ``res_out_valid``
     - ``clk``
     - 706.3
     - 444.3
     - 577.0
     - 339.5
   * - ``res_out_data``
     - ``clk``
     - 706.7
     - 416.5
     - 506.2
     - 306.2
   * - ``scan_out[0]`` to ``[8]``
     - ``clk``
     - 845.5
     - 507.8
     - 495.3
     - 291.4
   * - ``apb_prdata``
     - ``pclk``
     - 499.7
     - 247.0
     - 239.9
     - 121.1
   * - ``apb_pready``
     - ``pclk``
     - 394.4
     - 189.3
     - 286.6
     - 139.8
   * - ``apb_pslverr``
     - ``pclk``
     - 660.0
     - 316.5
     - 301.0
     - 144.4
   * - ``done``
     - ``pclk``
     - 261.6
     - 129.6
     - 211.7
     - 105.9
   * - ``scan_out[9]``
     - ``pclk``
     - 306.5
     - 156.5
     - 248.5
     - 129.4

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` also follow
``apb_paddr`` within the cycle, through the address decode. The latest of
these paths is 568.5, 508.1 and 470.0 ps at SS and 267.9, 240.4 and 220.6 ps
at FF. ``apb_pready`` and ``apb_pslverr`` follow the other APB inputs in the
same way. The reset rows give the recovery in the setup columns and the removal
in the hold columns, against the clock whose synchronizer the reset clears.
The constraints bound the reset wires by a 600 ps maximum delay and time no
removal. ``scan_en`` and ``test_mode`` are static in function and self-test.
Each scan row gives the worst port of its group. The ``clk`` scan inputs
differ by chain, from -201.6 ps (``scan_in[0]``) to -21.0 ps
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
     - top-37 sign-off run
   * - die of each ``gemm_tile`` (8 placed)
     - 84.888 x 65.07 um, 5,524 um2
     - tile-14 sign-off run
   * - macro area in the top (8 tiles, 20 SRAMs)
     - 70,172 um2
     - top-37 sign-off run
   * - standard-cell area of the top's own logic
     - 8,710 um2 in 65,083 placed cells
     - top-37 sign-off run
   * - standard-cell area of one tile
     - 3,540 um2 in 25,728 placed cells
     - tile-14 sign-off run
   * - signal pin layers
     - M7 on the north and south edges, M6 on the west edge
     - handoff-8 LEF
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 59 straps of 1.8 um over the full height
       of the die for each net
     - handoff-8 LEF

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
     - 309.2 mW, 4,018 nJ over the workload
     - top-37 sign-off run
   * - clock network of the top
     - 7.5 mW
     - top-37 sign-off run
   * - registers of the top
     - 11.4 mW
     - top-37 sign-off run
   * - logic of the top
     - 25.2 mW
     - top-37 sign-off run
   * - 8 tiles
     - 120.5 mW
     - tile-14 sign-off run
   * - 20 SRAMs (estimate)
     - 144.6 mW
     - top-37 sign-off run
   * - leakage, top's cells and SRAMs (estimate)
     - 2.9 mW, of which the SRAMs 2.6 mW
     - top-37 sign-off run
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
     - 2.242 % (15.7 mV)
     - 2.251 % (15.8 mV)
     - top-37 sign-off run
   * - tile, limit 0.5 %
     - 0.260 % (1.82 mV)
     - 0.235 % (1.64 mV)
     - tile-14 sign-off run
   * - both levels summed (``make check-ir-sum``), limit 3 %
     - 2.502 %
     - 2.486 %
     - top-37, tile-14

The top's worst points are the accumulator SRAMs at the two ends of the
spine (``u_acc_sram11`` at (359.6, 119.7) um on ``VDD``, ``u_acc_sram0`` at
(12.7, 119.7) um on ``VSS``). The bump pads that the chip draws must join
the M9 straps as the model assumes (Integration notes, section Power grid).
