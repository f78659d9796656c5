First placement of the top (top-1 to top-3)
===========================================

Top-1 put APB, control and the self-test engine in a region of their own at
the west end of the spine, with 13 um gaps around the middle macros. The die
came to 456 x 244 um, far more than the cells need, and the power grid
failed: the M1 and M2 rails in the narrow SRAM channels met no M9 strap of
both nets::

    [WARNING PDN-0178] Remaining channel (443.3400, 101.2410) - (455.7060, 109.0890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M5 straps (0.12 um at a 10.8 um pitch) now join the rails to the M8 and M9
mesh, and the same straps reach the SRAMs' M4 pins. With them every shape of
both nets is connected.

Top-2 packed the spine (pairs back to back, no west region, 4.32 um strips
and channels, die 356.8 x 227.3 um). The rows left 4,099 um2 for 4,545 um2
of cells after the scan swap::

    [ERROR GPL-0301] Utilization 110.883 % exceeds 100% in region top-level.

Top-3 widened the strips to 7.56 um and the tile channels to 6.48 um (die
363.3 x 233.8 um). It placed, but placement and repair added about 23,000
buffers on the long wires between the spine ends and the middle, and the
cells filled 80 % of the rows against 62 %::

    FAIL  utilization 0.804 (cells 6663 um2 over rows 8288 um2) within 0.5 to 0.66

Cells at the top after placement (top-3):

.. list-table::
   :header-rows: 1

   * - type
     - count
     - area (um2)
   * - macros (8 tiles, 20 SRAMs)
     - 28
     - 70,172
   * - tap and end cells
     - 13,088
     - 382
   * - repair buffers and inverters
     - 23,067
     - 2,063
   * - other inverters and buffers
     - 3,757
     - 172
   * - clock gates
     - 34
     - 9
   * - flops
     - 5,086
     - 1,854
   * - logic
     - 22,868
     - 2,564
   * - total
     - 67,937
     - 77,217

Placed timing of top-3 is -44.7 ps WNS and -4.87 ns TNS, over the -34 ps
target. The worst paths are in the RTL:

- feeder F2 stage to the tiles: ``u_feeder.f1_present_q[24]`` through 13
  logic levels and five repeaters to ``u_tile7/bc_mag[125]``, 632 ps against
  587 ps required. The stage forms the row's exponent and shifts the
  magnitudes and then crosses half the die to the far tile in the same cycle;
- loader read stage: ``u_wgt_sram1.g_wide.u_macro/rd_out[66]`` (240 ps read,
  typical view with 10 % derate) through ten logic levels to
  ``u_loader.w1_present_q[1]``, 666 ps against 622 ps. The SRAM word is
  converted in the cycle it is read, where the feeder registers it first.

Both are for the RTL to split. Top-4 widened the strips to 9.18 um and the
tile channels to 8.64 um (die 369.8 x 236.8 um). The rows grew to about
10,990 um2, the cells came to 60 % of them, and the shorter detours brought
placed timing to -32.2 ps WNS and -1.39 ns TNS, inside the -34 ps target:

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - tile channel (um)
     - rows (um2)
     - util.
     - WNS (ps)
     - TNS (ns)
   * - top-2
     - 4.32
     - 4.32
     - 4,099
     - (111 %)
     - -
     - -
   * - top-3
     - 7.56
     - 6.48
     - 8,288
     - 80.4 %
     - -44.7
     - -4.87
   * - top-4
     - 9.18
     - 8.64
     - 10,991
     - 60.0 %
     - -32.2
     - -1.39

The worst paths of top-4 are an accumulator read into the wrapper's
self-test comparator (``u_acc_sram2.g_wide.u_macro`` to
``u_acc_sram2.m4_fail_q``, -32.2 ps), the feeder's F2 stage to
``u_tile7`` (-31.1 ps) and the accumulator's A2 add (-30.6 ps). The clock
tree, the SRAM clock branch and routing of the top have not been run.
