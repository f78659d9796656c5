Short clock tree in the tile (tile-clk-1 to tile-clk-13)
========================================================

The tile's clock enters on M5 at the middle of its north edge (42.4, 65.07 um).
Its 2,098 registers fill the core, with their middle at (40.1, 35.3 um), and
1,792 of them (85 %) sit behind the 60 instantiated clock gates, 21 to 32 to
a gate. The weight groups' gates serve registers along the whole width of
the tile (72 to 86 um of half perimeter). None of this tree is shared with
the top's registers, so every path into or out of a tile pays the 5 %
derates on all of it.

Unless a line says otherwise, insertion is the rising clock arrival at the
2,098 register clock pins at SS, with the derates set to 1.0, read from the
tree in the flow's own session (placed trials on estimated wires, routed
runs on extracted wires). Slack figures are the flow's, with derates, over
both corners. Every run used 4 threads (``PNR_THREADS=4``).

Tree before
-----------

The routed tile of 65fdc16 has 181 RVT buffers (BUFx4 to BUFx12) and 60
ICGx1 gates, and its registers are clocked at 208.1 to 246.0 ps (mean
227.2). Every level costs 45 to 55 ps:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - input arrival (ps)
   * - root
     - BUFx12 (R), 10 loads
     - 7.1
   * - 1
     - 10 buffers
     - 55.1 to 59.0
   * - 2
     - 15 buffers, 23 gates
     - 101.6 to 115.0
   * - 3
     - 47 buffers, 37 gates
     - 136.8 to 163.9
   * - 4
     - 108 buffers
     - 170.4 to 195.6
   * - registers
     - 2,098
     - 208.1 to 246.0

An ICGx1 cannot drive its registers, so the tree builder puts a buffer
below every gate, and the gated registers come out five cells below the
pin. A typical gated path on the routed tile::

      6.7 ^ clk (in)
     54.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)
    109.7 ^ clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_R)
    156.3 ^ clkbuf_leaf_18_clk/Y (BUFx4_ASAP7_75t_R)
    184.2 ^ col[3].u_column.u_t2_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    231.4 ^ clkbuf_0__02102_/Y (BUFx12_ASAP7_75t_R)
    234.1 ^ col[3].u_column.t2_sum_q[10]$_DFF_P_/CLK

Fix
---

- Every gate is swapped to ICGx8DC_ASAP7_75t_SL before the tree is built.
  The flow bars ICG cells from repair, so the clock script swaps them. The
  DC gate has a 5.9 fF clock pin, but drives 20 to 40 fF in 25 to 36 ps at
  SS, and 47 of the 60 gates then drive their registers directly.
- The tree is built of SLVT buffers (BUFx4 to BUFx16f) with a BUFx16f root.
  At SS an SLVT buffer is about 17 % faster than its LVT twin.
- The SLVT limit (``limit_slvt``) no longer swaps clock cells. Their slack
  is that of the registers they clock, so the swap took them first: 28 to
  33 clock cells went to LVT in three of the four SLVT trials run before
  the change, and the spread of the registers' clock rose from 14 to 21-23
  ps. Clock cells still count in the share. The top's tree is RVT and is not
  affected.

The same gated path on the routed tile of 544b42d::

      9.9 ^ clk (in)
     40.2 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     82.9 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_SL)
    101.5 ^ col[1].u_column.u_t2_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
    124.4 ^ clkbuf_0__02100_/Y (BUFx16f_ASAP7_75t_SL)
    131.8 ^ col[1].u_column.t2_exp_q[0]$_DFF_P_/CLK

Every register is now four cells below the pin: the root (11 loads), 11
buffers, 10 buffers and 13 gates, then 47 gates and 49 leaf buffers.

.. list-table::
   :header-rows: 1

   * - routed tile
     - 65fdc16
     - 544b42d
   * - clock buffers
     - 181 (RVT)
     - 71 (SLVT)
   * - clock gates
     - 60 ICGx1 (RVT)
     - 60 ICGx8DC (SLVT)
   * - register clock, min / mean / max (ps)
     - 208.1 / 227.2 / 246.0
     - 122.1 / 129.7 / 136.5
   * - spread (ps)
     - 38.0
     - 14.4
   * - setup / hold, flow (ps)
     - +7.2 / +8.6
     - +10.8 / +8.6
   * - setup / hold, sign-off (ps)
     - +17.3 / +6.4
     - +15.1 / +8.2
   * - sign-off mean clock arrival at SS (ps)
     - not read
     - 123.2
   * - sign-off clock slew figure (ps)
     - not read
     - 32.9
   * - hold cells (HB)
     - 1,005
     - 775
   * - repair buffers
     - 1,762
     - 1,319
   * - cells without fill
     - 27,504
     - 26,731
   * - SLVT share after global route
     - 33.0 %
     - 32.3 %
   * - router violations
     - 0
     - 0

The sign-off figures of 544b42d are from ``signoff run signoff/gemm_tile.toml
--only slack,electrical,clocks --out build/signoff/tile-clk -j 4``, where
all three checks pass (30, 13 and 10 items). Those of 65fdc16 are the
project's record (``runs/signoff.csv``). The figures of 65fdc16 in the flow
were read on a rebuild of that commit, which reproduced its stage summaries
exactly.

Trials
------

Each trial was judged after the tree stage (``make
build/flow/gemm_tile/10_cts.odb``), on the levels and the arrival at every
register. Insertion is on estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock cells swapped to LVT
     - insertion min / mean / max (ps)
     - spread (ps)
     - setup / hold after the tree (ps)
   * - tile-clk-1
     - SLVT buffers, BUFx24 root, ICGx1 (RVT)
     - 32
     - 158.4 / 166.8 / 180.6
     - 22.2
     - +8.2 / +9.9
   * - tile-clk-2
     - LVT buffers, BUFx24 root, ICGx8DC (LVT)
     - -
     - 150.0 / 161.1 / 169.6
     - 19.6
     - +9.2 / +10.0
   * - tile-clk-3
     - tile-clk-2 in SLVT
     - 28
     - 127.0 / 135.7 / 148.2
     - 21.2
     - +18.5 / +9.7
   * - tile-clk-4
     - tile-clk-3, leaf clusters of 64 and 100 um
     - 0
     - 126.5 / 133.8 / 140.5
     - 14.0
     - +18.7 / +10.0
   * - tile-clk-5
     - tile-clk-4, slew aim 55 ps
     - 33
     - 130.5 / 139.2 / 153.6
     - 23.1
     - +19.2 / +10.0
   * - tile-clk-6
     - tile-clk-4 with the SLVT limit change
     - 0
     - same tree as tile-clk-4
     -
     -
   * - tile-clk-7
     - tile-clk-6, BUFx16f root (kept)
     - 0
     - 125.7 / 132.7 / 139.3
     - 13.6
     - +11.7 / +10.0
   * - tile-clk-8
     - tile-clk-7, gates moved to their registers' middle
     - 0
     - 122.5 / 135.2 / 141.7
     - 19.2
     - +10.0 / +9.9
   * - tile-clk-9
     - tile-clk-7, first level removed, BUFx24 root
     - 0
     - 123.1 / 146.1 / 163.0
     - 39.9
     - +0.5 / +9.3
   * - tile-clk-10
     - tile-clk-7, 100 um between buffers
     - 0
     - same tree as tile-clk-7
     -
     -
   * - tile-clk-11
     - tile-clk-7, BUFx12f and BUFx24 allowed
     - 0
     - 124.0 / 131.1 / 137.1
     - 13.2
     - +19.3 / +10.0
   * - tile-clk-12
     - tile-clk-7, root moved to the pin
     - 0
     - 124.3 / 137.3 / 150.9
     - 26.5
     - +6.7 / +10.0
   * - tile-clk-13
     - tile-clk-7, slew aim 50 ps
     - 0
     - 122.7 / 130.2 / 138.1
     - 15.4
     - +14.1 / +10.0

Tile-clk-10 and tile-clk-11 were routed and run through the same sign-off
checks. Tile-clk-10 is the tree of 544b42d and gave its figures.
Tile-clk-11 routed at +18.5 ps setup and +5.7 ps hold and passed slack
(+32.5 ps setup, +3.5 ps hold at FF) and clocks, but failed electrical::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Setup repair after the tree had removed the input buffer of ``scan_in[0]``.
The tile's repair has no hold on port buffers, so this can recur with any
change that moves the repair. Its 0.7 ps less routed mean insertion did not
pay for 4.7 ps less hold at sign-off, and it was not kept.

What limits the tree
--------------------

The pin stage costs about 10 ps (the BUFx4 driver of the constraints into
the root's input wire), and each of the four cells below it 18 to 43 ps at
SS with derates (path above). Fewer levels only moved the load up. With the first level removed
(tile-clk-9) the root drove 23 loads across the die and its net alone took
52 to 78 ps. With a slew aim of 50 ps (tile-clk-13) all 60 gates hung one
level higher, but the root then drove 18 loads and the mean gained 2.5 ps.
The root placed at the pin (tile-clk-12) saved 6 ps at the pin and
unbalanced the tree, since it was moved after the tree was built. Gates
moved to their registers' middle (tile-clk-8) did not shorten the tree, and
a longer distance between buffers (tile-clk-10) left it unchanged.

Timing views
------------

The slow view of 544b42d against that of 65fdc16, at 20 ps slews and an
8 fF load (``make views-tile``):

.. list-table::
   :header-rows: 1

   * - pins
     - arc
     - 65fdc16 (ps)
     - 544b42d (ps)
   * - ``clk``
     - clock tree path, max
     - 239.3 to 253.9
     - 125.6 to 130.2
   * - ``clk``
     - clock tree path, min
     - 186.5 to 202.5
     - 102.5 to 107.4
   * - ``ps_*``
     - clock to output
     - 278.3 to 334.1
     - 178.6 to 233.0
   * - ``scan_out``
     - clock to output
     - 325.4 to 374.4
     - 241.6 to 290.9
   * - ``bc_*``
     - setup
     - -141.8 to -88.1
     - -57.5 to 18.6
   * - ``bc_*``
     - hold
     - 146.0 to 198.0
     - 32.9 to 101.2
   * - ``wf_*``
     - setup
     - -133.6 to -52.5
     - -49.1 to 61.3
   * - ``wf_*``
     - hold
     - 134.2 to 198.5
     - 22.5 to 103.3
   * - ``rst_n``
     - setup
     - 34.4 to 55.2
     - 128.2 to 151.5
   * - ``scan_in``
     - setup
     - -122.1 to -101.3
     - -18.8 to -10.6

The clock tree path is 114 to 124 ps shorter, and the inputs' setup rose
and the clocks to output fell by 84 to 107 ps. The top balances the tile
pins by the clock tree path of the view, so it will clock them about 120 ps
later and the registers of both levels stay level. Against that path, the
outputs come 13 to 24 ps later than before (``ps_*`` fell by about 100 ps),
which the top will see on the partials.

Not checked
-----------

- The top has not been rebuilt on this tile. Its flat clock, its setup on
  the broadcast and the partials, and the 640 ps cap are open until it is.
- Sign-off ran slack, electrical and clocks, and separately equiv,
  structure and rtl (``--out build/signoff/tile-clk-equiv`` and
  ``tile-clk-rtl``), which pass with the swapped gates. The rtl check rests
  67 of its 6,403 compare points on 20,000 random cycles, which we did not
  compare with the run of 65fdc16. The whole run, with power, is open.
- The fast and typical views were written but not compared.
- ``flow/lib/procs.tcl`` is shared with the top. Its change only acts on
  SLVT clock cells, which the top does not have.
