SLVT cap and the full adder cell (tile-1 to tile-4)
===================================================

The first tile placement met the clock (tile-1, +6.6 ps) but setup repair had
turned two thirds of the cells into SLVT, against a cap of 35 %::

    [INFO RSZ-0051] Resized 27248 instances: 6189 up, 0 up match, 2801 down, 18258 VT
    FAIL  SLVT share 0.657 of 24904 cells, at most 0.35

Barring SLVT in every layout step (tile-2) made repair replace the SLVT cells
that synthesis had chosen, and the tile missed by 113 ps. Capping instead
(tile-3): a free repair pass, then the SLVT cells with the most slack swapped
to their LVT twins down to 33 %, then a second pass without SLVT. That kept
the cap but left -71 ps.

The failing paths all ran through the T1 reduction, a chain of FAx1 cells
(3,765 of them in the netlist)::

    t0_row_sign_q[6] -> XNOR2x1 -> ... -> FAx1 -> FAx1 -> FAx1 -> FAx1 -> ... -> t1_data_q[13]/D
    slack -71.4 (VIOLATED)

The full adder cell is slow at SS. With FAx1 barred in synthesis the
reduction is built from XOR and majority gates, the tile met the clock at
placement before any repair (+22.6 ps), and after repair and the cap it met
by 24 ps (tile-4).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - SLVT share
   * - tile-1
     - free repair
     - +6.6
     - 65.7 %
   * - tile-2
     - SLVT barred in layout
     - -113.2
     - under 14 %
   * - tile-3
     - cap at 33 % after a free pass
     - -71.4
     - 33 %
   * - tile-4
     - as tile-3, FAx1 barred in synthesis
     - +24.0
     - 33 %

Tile-1 to tile-3 ran on a working copy of the tile RTL taken before its first
commit. Nothing past placement was run.
