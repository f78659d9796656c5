Repair buffers of the top (top-21, scan-1, scan-2)
==================================================

The placed top of top-21 carries 20,616 buffers and inverters that placement
and its repair inserted, beside 4,351 of synthesis among about 34,000 cells
of logic. Routing adds the clock tree, the hold cells and a few buffers of the
ECO stage. We listed every one of them with ``make report-repair-buffers``
(``REPORT_STAGE=9_repair`` and ``13_eco``) to see which nets they drive and
where they stand.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - routed
     - median net (um)
     - regions (placed)
   * - port buffers
     - 332
     - 332
     - 4 to 6
     - tile channels and die edges, at the ports
   * - wire length repair
     - 1,564
     - 1,548
     - 43.2
     - strips 36 %, spine 30 %, tile channels 33 %
   * - slew repair
     - 4,256
     - 4,251
     - 45.5
     - spine 46 %, strips 28 %, tile channels 26 %
   * - setup repair
     - 14,464
     - 14,307
     - 38.8
     - strips 46 %, spine 33 %, tile channels 20 %
   * - hold cells
     - 0
     - 6,151
     - 0.6
     - strips 49 %, spine 24 %, tile channels 27 %
   * - clock tree
     - 0
     - 671
     - 22.1
     - spine 37 %, strips 39 %
   * - ECO stage
     - 0
     - 31
     - 94.2 (slew)
     - tile channels
   * - synthesis
     - 4,351
     - 4,457
     - 1.2
     -

The strips are the rows between the spine and the tile rows, the spine holds
the channels between the SRAM pairs, and the tile channels run between the
tiles. Lengths are half perimeters when placed and routed lengths once
routed.

By the kind of net, placed:

::

    class            data  scan_link    scan_en      reset   median length by kind (um)
    port_in           186          0          1          2      5.7      -    3.2   17.0
    port_out          143          0          0          0      4.0      -      -      -
    length           1345         95        122          2     45.2   39.8    9.8   31.4
    slew             2288       1918         48          2     46.6   44.2   11.1   44.6
    setup           13180        841        442          1     40.0   38.1    9.4   51.3

A scan link is a branch whose repeaters reach SI pins alone. The largest
module routes of the setup class are the weight fill from the loader to the
tiles (1,876 cells, 44.5 um median), logic to logic (1,836), the accumulator
into logic (1,367), the drain's reads (1,279 and 1,134) and logic into the
tile pins (1,066).

What the floorplan and the clock cause
--------------------------------------

- Scan links, 2,854 placed buffers (1,918 of slew repair) and 3,679 of the
  routed top's hold cells. The scan stitch orders the flops along a snake
  over the rows. At the top the rows of the tile bands and of the spine are
  cut by the 85 um tiles and by the SRAM pairs, so the next flop of a row is
  often in the next channel. Of the 6,443 links, 1,979 are longer than
  20 um, up to 369 um, and the chains hold 220 mm of wire. The floorplan
  causes this together with the stitch order, and scan-2 below removes it.
- Hold cells that pad ends which already meet the margin, about 3,000 of the
  routed top's 6,151. This comes from the hold pass on global routes, not
  from the clock (Runs, hold cells of the top), and can be removed.
- The clock tree itself, 671 buffers, is needed.
- The setup, length and slew repair on data nets (16,800 cells, about 40 um
  a net) follows from the outline: the top's logic lies in strips 9.18 um
  high along a 370 um spine and in 8.64 um channels, and the weight fill,
  the broadcast and the drain's reads cross from the spine to the tile pins.
  Removing these would need another outline or RTL that registers the buses
  at the strips, and we propose neither.
- The scan enable tree takes 612 cells, about 9 um a net, to reach 6,445 SE
  pins. It was not judged.

Scan stitch trials (scan-1, scan-2)
-----------------------------------

Scan-1 stitches the same flops along a snake over 10 um squares, each square
taken whole, with a snake over its rows inside. Scan-2 first keeps the flops
behind one clock gate together, the gates taken in the order of their
middles along the same snake, and orders each gate's flops as scan-1 does.
Both ran from top-21's ``6_place.odb`` through the flow as it stands, with
hold repair padding no end that meets the margin (Runs, hold cells of the
top). In scan-1 the global-route pass alone was told so, in scan-2 the ECO
stage's hold repair as well. The stitch changes are given as differences to
``flow/lib/stitch.tcl`` with the run's report.

.. list-table::
   :header-rows: 1

   * - figure
     - top-21
     - scan-1
     - scan-2
   * - scan links over 20 um, chain wire
     - 1,979, 220 mm
     - 154, 23.3 mm
     - 376, 44.6 mm
   * - placed repair buffers (ports, length, slew, setup)
     - 20,616
     - 16,917
     - 17,233
   * - of these on scan links
     - 2,854
     - 95
     - 355
   * - placed utilization
     - 61.1 %
     - 57.1 %
     - 57.4 %
   * - hold cells after ``10_cts``, ``13_eco``
     - 2,172, 6,151
     - 2,995, 7,128
     - 1,515, 1,881
   * - of the routed hold cells on scan links
     - 3,679
     - 4,617
     - 236
   * - all buffers and inverters, routed
     - 31,748
     - 29,219
     - 23,991
   * - ``13_eco`` setup WNS (ps), TNS (ns)
     - -26.0, -5.32
     - -55.8, -9.66
     - -26.4, -3.62
   * - ``13_eco`` hold WNS (ps), utilization
     - +10.5, 69.0 %
     - +10.2, 66.0 %
     - +10.1, 63.4 %
   * - flat setup at SS, hold at SS and FF (ps)
     - -26.2, +11.2, +8.6
     - not run
     - -26.4, +13.8, +3.7
   * - latest register, spread, flat (ps)
     - 633.7, 62.1
     - not run
     - 594.7, 77.8

Short links alone do not save hold cells. A link that joins flops of two
gates needs hold cells however short it is, and in top-21 the long links had
carried slew buffers that gave that delay for free. Scan-1 also lost 3,551
cells to padding in the ECO stage, where 17 ends missed the margin. Scan-2
joins two gates at a few dozen links only, and its routed top carries 1,881 hold cells,
236 of them on scan links. Its setup WNS stays within 0.4 ps of top-21 with
1.7 ns less TNS, and its latest register comes 39 ps earlier.

The placed utilization of both trials drops below the floorplan check's band
(58 to 66 %), which would then fail: the outline has more rows than the cells
need. The strips could be lowered, or the band's lower edge moved, once a
routed top with the smaller buffer count has been seen to route and close.

The floorplan check traced the chains of scan-1 whole (6,379 and 66 flops,
each on its one clock) and failed on its utilization alone. The chains of
scan-2 shift: ``make check-scan-gemm_unit``, run in a scratch folder on
scan-2's ``7_stitch.odb``, passed on all ten chains.

Not checked
-----------

- Scan-1's chains were not simulated.
- Neither trial had a sign-off run, and the tile was not rerun.
- The hold figures of scan-2 mix the two changes, the stitch by gate and the
  hold repair without padding. Hold-3 of the hold record gives the second
  alone on the stitch of top-21.
