First routing of the top (top-11)
=================================

Top-11 ran the whole flow on the tile with signals up to M5 and M6 open in its
abstract (tile-9, routed at +6.0 ps with no router violation), with lighter
global-route adjustments at the top (0.3 on M2 down to 0.05 from M5 up) and
``-allow_congestion``, so that detailed routing could count what is left.

The first detailed route found no access to the macros' pins::

    [ERROR DRT-0073] No access point for u_acc_sram0.g_wide.u_macro/rd_out[0] (fakeram_256x128).
    5792 pins have none

The spine stood at y = 71.55 um, a whole number of rows but not of M4 tracks
(0.048 um), so the SRAMs' M4 pins lay between tracks; the tiles' M5 pins were
off the M5 tracks in the same way. Macros now sit on a grid of 2.16 um up and
0.432 um across, common to rows, sites and the M4 and M5 tracks.

With that the top routed to the end of the router's passes, but not clean:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - util.
   * - 9_repair
     - -111.9
     - -124.3
     - (ideal)
     - 70,602
     - 62.2 %
   * - 10_cts
     - -228.9
     - -287.6
     - +4.4
     - 73,484
     - 64.7 %
   * - 11_groute
     - -586.1
     - -1,254
     - -38.9
     - 84,579
     - 77.2 %
   * - 12_droute (extracted)
     - -527.3
     - -1,019
     - -1.4
     - 84,579 and fill
     - 77.2 %

Global routing still asked for more than the tracks in a third of the die,
most at the middle of the south tile row and over the west SRAM group::

    [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 163% near (175.6, 73.0) um.

Detailed routing ended with 85,151 violations: 34,380 shorts, 24,953
end-of-line keep-outs, 10,371 end-of-line spacings, 8,772 cut spacings and
4,580 metal spacings. Repair on the global routes added 11,000 buffers along
the detours, and the drain's reads of the east accumulator group came to
-527 ps (``u_acc_sram9.g_wide.u_macro`` to ``u_drain.d1_sums_q[48]``).

The outline does not route. The strips (9.18 um) and the channels carry the
broadcast to eight tiles, the partials to the accumulator groups, the SRAM
buses and the drain's 768-bit read. The next round should:

- move the drain's first register next to each accumulator group, so that
  the 768-bit read does not cross the die (RTL);
- widen the strips, which sets the utilization against the routing room, and
  take the M5 straps off the SRAMs, where the M4 pins want M5 for access;
- clock the tile pins early (``top_clock_tree.rst``).

Not run: the fast corner, the GDS and the decks.
