Balanced scan chains at the top (scan-1)
========================================

The top's stitch put all 6,379 of its ``clk`` flops into chain 8, while
chains 0 to 7 held only the 2,098 flops of their tile. Chain 8 therefore set
the shift time, at three times the length of the other ``clk`` chains.

Change
------

The RTL is frozen, so the chains are rebalanced in the layout's stitch
(``7_stitch``) and the netlist's tile chains and links stay as they are.

- The ``scan_chains`` setting of the top names, for chains 0 to 7, the tile
  pin ``u_tile<i>/scan_in[0]`` in place of a scan output, with the tile's
  2,098 scan flops.
- The stitch shares the ``clk`` flops so that each chain, with the flops
  behind its tile pin, has an even share of the 23,163 ``clk`` flops. Chains
  0 to 7 get a segment of 475 or 476 top flops, chain 8 keeps 2,574.
- Each segment takes the flops nearest to its tile pin, closest pairs first,
  orders them along the same snake over the rows as chain 8, and is stitched
  between the buffered ``scan_in[i]`` net and the pin. Chain 8 keeps the
  snake over the whole top for the rest.
- The tile's stitch is unchanged. Run on the tile's ``6_place.odb``, the new
  script writes a ``7_stitch.def`` and ``.odb`` identical to the old ones
  (DEF SHA-256 prefix ``2a17b315``).

The scan check now compares the stitch log with the chains that end at a
tile pin as well (the old pattern matched only chains ending at a port, so
it skipped them), and it fails when a chain exceeds its clock's mean length
by more than 1 %. The floorplan check's scan targets list the eight
segments.

Results
-------

The top ran from its floorplan through ``13_eco`` with ``PNR_THREADS=2``.
The tile's views came from the tile's own flow, whose routed figures are
those of tile-13 (+7.2 ps setup, +8.6 ps hold, 50,007 cells). The top's
``6_place.def`` is the same file as before (prefix ``24c402b3``), so the
figures below differ by the stitch alone. The before column is the top's
build at commit 65fdc16 (top-21).

.. list-table::
   :header-rows: 1

   * - chain
     - before (flops)
     - scan-1 (flops)
     - scan-1 route
   * - 0, 3, 6
     - 2,098
     - 2,573
     - 475 top flops, then the tile
   * - 1, 2, 4, 5, 7
     - 2,098
     - 2,574
     - 476 top flops, then the tile
   * - 8
     - 6,379
     - 2,574
     - top flops only
   * - 9 (``pclk``)
     - 66
     - 66
     - top flops only

The stitch log of scan-1::

    chain scan_in[0] -> u_tile0/scan_in[0]: 475 flops on clk (2573 with u_tile0's), 2428 um between flops
    chain scan_in[4] -> u_tile4/scan_in[0]: 476 flops on clk (2574 with u_tile4's), 4509 um between flops
    chain scan_in[7] -> u_tile7/scan_in[0]: 476 flops on clk (2574 with u_tile7's), 1527 um between flops
    chain scan_in[8] -> scan_out[8]: 2574 flops on clk, 92340 um between flops

The summed link length was measured at ``7_stitch`` as the distance from
each scan flop to the cell that drives its ``SI`` net, with a script run in
a session outside the project's scripts.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - before
     - scan-1
   * - longest ``clk`` chain (flops)
     - 6,379
     - 2,574
   * - shift cycles per pattern at 200 MHz
     - 6,382
     - 2,577
   * - summed scan links at ``7_stitch``
     - 218 mm
     - 115 mm
   * - cells at ``9_repair``
     - 68,689
     - 66,646
   * - timing repair buffers at ``9_repair``
     - 20,633
     - 18,529
   * - utilization at ``9_repair``
     - 61.1 %
     - 58.8 %
   * - setup WNS at ``9_repair`` (flow)
     - +24.9 ps
     - +28.1 ps
   * - hold WNS at ``9_repair`` (flow)
     - +0.44 ps
     - +0.34 ps

The shorter links are the likely reason why placement repair adds 2,104
fewer buffers.

``make check-scan`` passed at ``7_stitch`` and at ``9_repair`` on both
levels. At ``9_repair`` repair has put inverters into the links (2,627
inversions on chain 0 for 2,573 flops), and every chain still shifts. Lines
of the top's run at ``7_stitch``, from the bench script and the
simulation::

    chain 0: scan_in[0], 475 flops, u_tile0 chain 0 (1049), u_tile0 chain 1 (1049), scan_out[0]; 2573 flops (475 at this level), 2573 inversions, clock clk
    clock clk: 9 chains of 2573 to 2574 flops, mean 2573.7, longest chain 8
    chain 8: 2574 flops, latency 2574 cycles, walking one out after 2574, not inverting, 0 of 7750 bits wrong (first at cycle -1)
    PASS scan_shift gemm_unit netlist: 10 chains shift the pattern and the walking one out after their length

The bench script, run on the chain table traced from the build before
scan-1, now fails on the balance::

    FAIL scan_shift gemm_unit: chain 8 holds 6379 flops, 147.9 % over the mean of 2573.7 on clk (limit 1 %)

``make check-floorplan`` passed on both placed levels, with each segment
whole from its port to its tile pin and all 6,445 scan flops in a chain.
``make check-cases`` passed, the new balance case included.

The early sign-off run on the placed top
(``signoff run signoff/gemm_unit.toml --early build/flow/gemm_unit/9_repair.def``,
223 s with ``-j 2``) gave its best verdict::

    PASS  constrained  26 of 26 items passed, 222 s
    PASS  exceptions   3 of 3 items passed, 222 s
    PASS  sdc          30 of 30 items passed, 222 s
    SIGNOFF PARTIAL gemm_unit (not signed off): 5 passed; not run: design, bench, ...

In the shift mode no endpoint is unconstrained and every path between the
clocks is timed or bounded, so no chain crosses from ``clk`` to ``pclk``.

Routed top
----------

The top was taken on through ``13_eco`` (2 threads), and the old stitch
with it, from the same placement. The old stitch gave the same figures as
top-21 at every stage, so the thread count does not change them. The router
left no violation in any run. Besides scan-1, three versions of the new
stitch were routed: the segments ordered toward their pin (below), and both
orders of the setting, which decide the chains that get 475 flops.

.. list-table::
   :header-rows: 1

   * - stitch
     - ``12_droute`` WNS, TNS
     - ``13_eco`` WNS, TNS
     - ``13_eco`` hold WNS
     - hold cells at ``13_eco``
   * - before (chain 8 alone, top-21)
     - -113.8 ps, -17.3 ns
     - -26.0 ps, -5.3 ns
     - +10.5 ps
     - 5,835
   * - scan-1 (snake, chain 8 listed last)
     - -45.4 ps, -2.5 ns
     - -9.3 ps, -0.26 ns
     - +9.7 ps
     - 6,932
   * - snake, chain 8 listed first
     - -173.7 ps, -50.8 ns
     - -62.8 ps, -29.6 ns
     - +10.1 ps
     - 8,648
   * - toward the pin, chain 8 listed first
     - -95.8 ps, -19.0 ns
     - -51.9 ps, -10.0 ns
     - +10.2 ps
     - 7,937
   * - toward the pin, chain 8 listed last
     - -200.9 ps, -46.7 ns
     - not run
     -
     -

The chains of the routed top (``13_eco``, with the tile's ``12_droute``)
shift as at ``7_stitch``, 0 of 7,751 bits wrong on chain 0. The simulation
file list needed empty modules for the LVT and SLVT fill and decap cells,
whose absence had stopped it at compilation without a verdict. The top's
proof at ``13_eco`` is equivalent, and the route gate passes with the
listed setup miss now at -9.3 ps.

The sign-off command's timing alone
(``signoff run signoff/gemm_unit.toml --only slack``, 558 s with ``-j 2``)
on scan-1's ``13_eco.def`` is open on setup at SS in the functional and
self-test modes and passes every other item, the shift mode at all three
corners among them::

    OPEN  slack        61 of 63 items passed, 557 s
            fail setup/func/SS: -0.00957 ns (at least 0), u_act_sram0.g_wide.u_macro/rd_out[20] to u_feeder.f1_present_q[1]$_DFF_P_/D; 54 of 17957 endpoints miss, by 0.1906 ns in all [open: ...]
    figures: period_ns=0.68 setup_slack_ns=-0.00957 hold_slack_ns=0.007996

The shift mode keeps +177 ps of setup and +12.7 ps of hold at SS, and
+8.0 ps of hold at FF. Top-21 missed setup on 485 endpoints by 4.03 ns in
all.

Scan-1 ends the flow 16.7 ps better than top-21, but the other two versions
taken through the ECO stage end 26 and 37 ps worse, and stitches that
differ only by which chains get the odd flop lie 128 ps apart before it and
54 ps apart after it. Scan-1's figure is therefore one draw from a wide
spread, and any change upstream of the stitch draws again. The hold cells
rise in every version, by 1,097 to 2,813 after the ECO stage. The flow
times the scan links at the functional period, and the segments are dense
groups of short links, which is the likely cause. The worst paths of scan-1
after the ECO stage are the feeder's north F1 registers, from the
activation SRAMs (``u_act_sram0`` into ``f1_present_north_q[24]``, -9.3 ps)
and into ``u_tile7`` (-8.7 ps).

A first version ordered each segment toward its pin, with the rows sorted
by their distance from the pin's row. Where a segment held flops on both
sides of that row (in the channel beside the tile as well as above it), the
rows of the two sides alternated and the chain crossed the pin on each row:
40 mm of segment links against 22 mm for the plain snake (13.6 against
4.5 mm before ``u_tile4``). It was not kept.

Equivalence
-----------

The top's proof compares the tile macros at their pins, and with the new
stitch it found the two designs unequal at ``u_tile1/scan_in[0]``. The RTL
drives that pin from the port, the layout from the last flop of the
segment. The tile's RTL never reads ``scan_in``, and the tile's proof holds
with ``scan_en`` low, so the top's proof now ties ``scan_in`` low at all eight
tiles in the reference and in the netlist. Taking the pin off the tile boxes
instead gave no answer within 300 s, since the synthesis stages, whose boxes
keep the pin, no longer served as hints. With the pins tied, at ``9_repair``
and 2 threads::

    PASS equiv gemm_unit 9_repair: equivalent (7 s)
    PASS equiv gemm_tile 9_repair: equivalent (6 s)

Not checked
-----------

- The whole sign-off run was not made. Only its timing was, so the layout,
  power and IR items are not known for scan-1.
- The cause of the extra hold cells was not traced to single links.
- A band snake (several rows at a time) would shorten chain 8 (92 mm of
  links) and the segments. It was not tried, since the tile uses the same
  ordering.
- The tile's scan flop count is a number in the top's setting. A change of
  the tile's count is caught only by the balance limit of the scan check.
