Routed top and its sign-off runs (top-15, top-16)
=================================================

Top-15 is the flow of commit 7973fd3 taken through detailed routing, with
the tile's views written from the routed tile (clock tree and extracted
wires) and the tile's pins clocked early by the tree, which reads the tile's
insertion from those views. It was the first route of the top that came near
clean: 5 router violations against 85,151 in top-11. The routed flow timing
gave -132.7 ps setup and +2.0 ps hold. Its whole sign-off run
(``signoff run signoff/gemm_unit.toml``) failed or stayed open on:

- setup at SS, -133.8 ps on 450 endpoints, worst on the handshake inputs
  into clock gates::

      fail setup/func/SS: -0.13379 ns (at least 0), act_in_valid to u_feeder.u_icg_s1.u_cell/ENA

  The gates' clock pins sit about 250 ps ahead of the registers in the tree,
  so an enable from a port with a 300 ps budget missed its gating check. The
  same held for ``wgt_in_valid`` and, through the drain's output and skid
  gates, ``res_out_ready``;
- a short on M4 between the two row exponent macros, stacked without a gap::

      fail shorts: 1 shorts: VSS to _07839_ on M4 at 241.117 119.820 um

- 20,235 V6 spacing markers and 389 M6 and M7 width markers in the grid's
  via stacks, whose pads on M6 and M7 were as wide as the 1.6 um M8 and M9
  straps above them (M6.W.2, M7.W.2, V6.S.1-2-3);
- slew of 2.1 ns at the tiles' ``test_mode`` pins, which the flow left
  unbuffered since it held the pin by case analysis;
- 110 clock crossings with no entry, a min-area fault at the clock pin
  (0.064 um wide, not a width of the M7 width table), 8 constant and 24
  unread APB bits, and, in shift, the APB slave error path, which cannot meet
  4 ns each way on a 5 ns clock.

Top-16 carries the fixes:

- the south input registers of the feeder and loader and the drain's output
  and skid registers take their handshake as a register enable (RTL,
  0551594);
- the row exponent macros stand 2.16 um apart, which makes the spine
  86.16 um and the die 240.57 um tall;
- M8 and M9 straps of 0.544 um at a 6.25 um pitch, and V6 cuts at a
  0.34 by 0.08 um pitch in the stacks down to M5 and to the tiles' M6;
- ``test_mode`` free in the flow, output ports buffered at the top, the clock
  pin 0.032 um wide with its shape drawn as metal of its net;
- crossing entries for the start handshake and its held settings, allowances
  for the unused APB bits, and shift-mode APB budgets of 2 ns each way.

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-16
   * - router violations
     - 5
     - 0
   * - setup WNS, flow (ps)
     - -132.7
     - -61.2
   * - setup TNS, flow (ns)
     - -13.1
     - -12.8
   * - hold WNS, flow (ps)
     - +2.0
     - +8.4
   * - sign-off setup at SS (ps)
     - -133.8
     - -64.9
   * - DRC markers judged
     - 20,624
     - 0
   * - flat insertion, skew (ps)
     - not measured
     - 631.4, 58.1
   * - flat setup at SS, hold at FF (ps)
     - not measured
     - -60.1, +3.2

Top-16's whole run (``signoff run signoff/gemm_unit.toml --record``) passed
routing, DRC (185 of 925 windows), LVS, crossings, structure, clocks, IR
(1.95 %, read from the M9 straps as ideal supplies) and the timing groups
other than slack. It stayed open on setup (-64.9 ps on 666 endpoints, worst
on the accumulator's A2 lane overflow) and on 4 pins 12 ps over the slew
limit. Its last line was ``SIGNOFF FAIL`` for two reasons that are not
faults of the layout: the pending row of the IR drop, which now passes and
was then removed, and ``levels``, which ran before the tile's own run on the
same GDS had finished. Run again after it, on its own
(``--only levels``), ``levels`` passed. An earlier whole run of top-16 is not
counted: the RTL was edited while it ran, and five of its checks could not
build the bench.

Two further changes were tried on copies of top-16 and not taken:

- a clock tree of BUFx16f and BUFx24 cells, 100 um apart in clusters of 30
  sinks, cut the latest register from 745 to 620 ps before repair, but the
  route then missed by 327 ps with 36 ps of hold miss;
- taking the south beats at every edge, without an enable, removed the
  handshake paths into the input registers, but the route missed by
  139.8 ps, now on ``res_out_ready`` into the drain's output register. The
  spread between runs of the same flow is of that order, so neither figure
  decides the RTL question, and the RTL stays as in 0551594.

``make signoff`` at commit 5c86e01
----------------------------------

The whole target then ran on the built levels: the tile's run gave
``SIGNOFF PASS gemm_tile`` with its record compared, and the top's gave
``SIGNOFF FAIL`` on the record alone, with slack and electrical open as
before::

    fail power_mw: 306.67, recorded as 186.5 (within 3.73)

The recorded power came from the ``--record`` run of the top, which started
while the tile's own run was still going and took an unfinished tile power
(the top counts each tile with its own run's power). The figure was recorded
again from a power run alone (306.67 mW). Of the own checks, flat timing is
open on setup (-60.1 ps) and every other check passed: floorplan and scan,
route gate, fan-out, SLVT share, four-state reset, scan shift, stage balance
(48.9 ps spread on top-16's placement), flat clock, summed IR drop, the
routed netlists' equivalence and every failing case.
