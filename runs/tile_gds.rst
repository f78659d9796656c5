GDS of both levels and the tile's first layout sign-off
========================================================

We streamed the routed tile and the routed top to GDS with
``scripts/stream_gds.py`` (``make gds-tile`` and ``make gds-top``). Both ran
on copies of ``12_droute.def`` taken before the next placement of the tile,
so the figures below belong to that route and not to the one now in the
flow's folders.

Stream
------

The script reads the DEF with the kit's technology LEF, the three cell LEFs
and the SRAM LEFs, all given by absolute path, and fills each cell from the
kit's cell GDS files. At the top the tile's own GDS fills ``gemm_tile``. The
platform ships no layout for ``fakeram_256x128`` and ``fakeram7_256x32``, so
they stay empty cells, which sign-off takes as black boxes with their LEF
pins.

.. list-table::
   :header-rows: 1

   * - level
     - cells in the GDS
     - instances in the top cell
     - vias of the DEF checked
     - time
   * - tile
     - 202
     - 369,096
     - 9
     - 11 s
   * - top
     - 420
     - 1,561,849
     - 46
     - 51 s

The top's route still has many router violations, so only the stream was
checked there.

The stream must stop rather than write an incomplete GDS. We saw it fail on
two bad inputs:

- The tile's DEF with ``VIA23_1_3_36_36`` removed from its VIAS section. The
  reader dropped each use with a warning, and the script exited 1::

      ERROR: 8816 reader warnings on build/gds-dev/cases/novia.def, first:
      Warning: Invalid via name: VIA23_1_3_36_36 (line=51459, ...)

- The tile streamed without the LVT cell GDS::

      ERROR: 67 cells of the DEF have no layout in any GDS: A2O1A1Ixp33_ASAP7_75t_L ...

The one reader warning that is let through is the unit conversion from the
DEF's 1000 units per micron to the kit's 0.25 nm grid, which is exact.

Sign-off of the tile's layout
-----------------------------

We ran ``signoff run --only drc,lvs -j 8`` on a copy of the tile's
configuration that points at the copied DEF and the new GDS. Both checks
passed every item of their own::

    pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    pass gds/cells: 0 cells differ between the GDS and the database
    pass deck: ran 258 rules; markers in .../drc/violations.txt
    note: the deck ran on 36 of the die's 63 windows; --seed draws others
    pass opens: 0 of 26733 nets open
    pass ports: 0 of 422 ports lack their label on their pin

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - drc, judged markers
     - 0
     - 338 s
   * - drc, stock markers (not judged)
     - 21,285 in 10 rules
     -
   * - lvs, opens, shorts, ports, wells, devices
     - 0 each
     - 71 s

The stock markers are those that the kit's stock blocks break too:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V4.M5.AUX.2
     - 10,120
   * - V2.M3.AUX.2
     - 5,060
   * - M4.S.5
     - 2,414
   * - V5.M6.AUX.2
     - 1,334
   * - M1.S.2
     - 1,182
   * - LIG.S.4-5
     - 1,032
   * - GATE.S.1
     - 44
   * - M4.S.3
     - 38
   * - V0.S.1
     - 35
   * - M4.S.4
     - 26

Both checks still ended as failed, because the pending rows ``gemm_tile:drc``
and ``gemm_tile:lvs`` cover nothing that fails now::

    fail pending/*: nothing fails under the pending row gemm_tile:drc: remove the row

Open
----

- The rows should go once the tile's next route passes the same checks.
- The deck ran on 36 of the 63 windows. The other 27 were not checked.
- LVS has no device extraction on this kit. It traces metal and vias to the
  cells' pins only.
- The SRAMs have no layout, so spacing to their inner metal is checked only
  against their LEF pins.
- The top's GDS streamed but was not run through sign-off.
