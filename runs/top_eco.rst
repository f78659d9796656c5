ECO stage and early SRAM clocks at the top (top-17, sram-1 to sram-8)
===================================================================

Top-16 routed with -61.2 ps of setup in the flow's own timing. Its worst
paths fell into classes within 20 ps of each other: the F2 broadcast into
the far tiles, the port handshakes into the sequencer and the south input
registers, ``act_in_ready`` from the core reset synchronizer, the SRAM reads
into the feeder, the self-test compare and the accumulator's A1, and the
A2 lane overflow. No single path set the figure, so we repaired on the
routed database, and we tried once more to clock the SRAMs early.

ECO stage
---------

Pre-route hold repair works on estimated clock wires with both corners in
one session, and it can pad port paths far beyond need. In sram-2 (below)
the activation input bit 137 carried five hold cells, about 300 ps at SS,
and still had 62.5 ps of hold slack at FF when read on extracted wires with
that corner alone, where the flow's global-route estimate had seen 2.9 ps
on a path of the same kind.
Cells after an input register's enable multiplexer also delay the
handshake (``act_in_valid``), so they cost the enable path too.

The new stage ``13_eco`` reads the routed top and, in this order:

- puts a buffer back at each port that meets logic directly. Placement
  repair had taken them off ``act_in_valid`` and ``act_in_data[201]``, and
  the scan stitch had put ``scan_out[9]`` on the last flop's net, which also
  feeds logic; sign-off's ``port_buffers`` item failed on these three. The
  inputs get a BUFx12f, since the port had fanned out to three gates, and
  the output a BUFx4, with the port's shape moved onto the new net;
- gives each hold cell whose output slew exceeds 80 % of the 320 ps limit a
  BUFx4 beside it that drives the wire on (four cells in top-17, among them
  the two whose nets held top-16's four slew pins);
- removes each hold cell on a path that misses setup where extracted hold
  keeps 30 ps beyond the cell's own delay, nearest the endpoint first;
- repairs on extracted wires in rounds, each routed and kept for any gain,
  with slew repair left out.

The port buffers put about 15 ps on the paths of ``act_in_valid`` and took
the top to -75.7 ps before repair, where the repair stops unless asked for
any gain. A first version of the stage without them reached -46.3 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS and FF in one session)
     - top-16, 12_droute
     - top-17, 13_eco
   * - setup WNS (ps)
     - -61.2
     - -45.4
   * - setup TNS (ns)
     - -12.8
     - -12.3
   * - hold WNS (ps)
     - +8.4
     - +10.1
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - routed utilization
     - 67.1 %
     - 67.2 %

Trials that were not kept, each on the same routed top:

- repair with slew and capacitance repair included: it buffered 1,951 nets,
  most of them long nets over the tiles, and took setup to -253 ps before
  timing repair; stopped;
- high effort in the repair, and no hold repair at global routing with the
  ECO stage after it: -46.3 and -46.7 ps, no gain;
- useful skew of 10 % in the clock tree builder: the tree and every later
  figure came out the same as top-16.

After the ECO stage the worst endpoints, read with the slow corner alone
(``report_failing_paths``), are still spread over the same classes:

::

    u_tile7/bc_mag                  -45.4   F2 broadcast, 235 um to the far tile
    act_in_ready                    -44.5   core reset synchronizer, 304 um to the port
    ...g_lane[3].a2_lane_overflow_q -38.0   A2 lane add and overflow
    u_feeder.f1_present_q           -37.9   activation SRAM read
    u_acc_sram10.m4_fail_q          -37.8   self-test compare of an SRAM read
    ...g_lane[1].a1_old_q           -36.7   accumulator SRAM read into A1

SRAM clocks
-----------

The plan clocks the SRAMs about 60 ps before the registers, for the hold of
their inputs. In top-16 they are sinks of the one tree and arrive at 630 to
657 ps against a register mean of 632 ps, and their inputs meet hold with
hold cells. Eight trials moved them earlier:

.. list-table::
   :header-rows: 1

   * - run
     - how
     - SRAM clock against the registers
     - setup WNS (ps)
   * - sram-1
     - SRAM clock pins moved onto the net above their leaf buffer
     - about 60 ps early
     - -114.7 at the tree (25 fF a pin slowed the registers below); stopped
   * - sram-2
     - each SRAM's own leaf buffer fed from the net one stage up, after the
       tree
     - 60 to 80 ps early
     - -128.6 routed, -103.2 after the ECO stage
   * - sram-3
     - tree builder given -60 ps of latency on the SRAM pins
       (``-latency_as_skew``)
     - 41 to 55 ps early
     - -79.2 routed, -56.9 after the ECO stage
   * - sram-4, sram-5
     - as sram-3 with -40 and -25 ps
     - 
     - -203.2 and -214.6 routed
   * - sram-6
     - as sram-3, no hold repair at global routing
     - 41 to 55 ps early
     - -87.3 routed and after the ECO stage
   * - sram-7
     - all 20 leaf buffers moved up in the ECO stage, on the routed top
     - 60 to 80 ps early
     - -104.3 after repair
   * - sram-8
     - as sram-7 for the eight activation, weight and exponent SRAMs only
     - 60 to 80 ps early
     - -83.3 after repair

The trials show why. An early SRAM clock takes its time from the paths into
the SRAM, and the accumulator's write data does not start at a wrapper
register as the plan assumed: it comes from the A2 sum registers through
the A3 row rescale multiplexer, whose select is the OR of the 32 lane
overflow flags. With the SRAM clocks moved up on top-16's routed top
(placement estimates), the worst write data input went from -47.6 to
-92.2 ps. The reads out of the SRAMs gained, but their hold fell by the
same amount (-31.6 ps in sram-7 before repair), and every other change of
the tree moved the registers beside it by 10 to 15 ps, which the port
paths could not spare. The SRAMs therefore stay sinks of the one tree. What
their hold costs there was measured on top-17 with ``make
report-sram-hold``: 148 hold cells behind 99 of the 2,568 SRAM inputs, of
the top's 3,942, and +10.8 ps of hold at FF on the worst input (flow notes,
SRAM hold plan).

Clock derate and the clock buffers (clk-1 to clk-3)
----------------------------------------------------

The top's registers are clocked at about 600 ps (5th to 95th percentile 592
to 619 ps in top-17), since the tree builder sets them level with the
tiles' registers: the tile pins at about 365 ps plus the tile's own tree.
A top-to-top path shares only the first 220 ps of tree (three buffers from
the pin), so the 5 % clock derates act on about 380 ps of each side. Read
in a session on top-17's routed database with the slow corner and
extracted wires (a probe, not a project script), the worst slack was
-45.4 ps (TNS -11.9 ns); with the clock derates set to 1.0 it was -22.8 ps
(TNS -0.96 ns), and with ideal clocks -21.4 ps. Half of the worst miss and
most of the total are the clock derate on the long, early-parting tree.

Three trials gave the trees faster buffers, with everything else as in
top-17 (clk-1 and clk-2 from its placed top, clk-3 from the tile's tree on,
so the top ran again on the new tile views), read the same way:

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - top registers (ps)
     - routed, after the ECO stage: WNS (ps), TNS (ns)
     - same, clock derates at 1.0
   * - clk-1
     - LVT at the top
     - not read
     - -75.0, -16.0
     - -52.4, -4.0
   * - clk-2
     - SLVT at the top
     - 462 to 487 (tile pins at 236)
     - -92.7, -9.0
     - -49.7, -1.1
   * - clk-3
     - SLVT at both levels (the tile flow at +0.6 ps, from +7.2)
     - not read
     - -102.5, -21.2
     - -88.0, -10.2

The SLVT tree took the top's registers 130 ps earlier, but the repairs
that follow came out elsewhere: in clk-2 the worst path was
``act_in_valid`` into the south input registers, 55 ps before the mean
clock arrival that its input delay counts from, with four hold cells of
107 ps on it. None was kept.

Sign-off runs
-------------

Both levels went through whole sign-off runs on commit 372975f, the tile
first. The tile's DEF is the same as tile-13's, and it passed again::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top-17's run (``--record``, which wrote ``runs/signoff.csv``) passed every
check but two::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row gemm_unit:electrical: remove the row
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.046706 ns (at least 0), u_feeder.f1_present_q[20]$_DFF_P_/QN to u_tile7/bc_mag[107]; 665 of 17608 endpoints miss, by 11.13 ns in all
    SIGNOFF FAIL gemm_unit (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slew pins and the three unbuffered ports are gone, so the pending row of
``electrical`` was removed. A run of ``--only electrical,slack`` after that
gave ``PASS  electrical   19 of 19 items passed`` and the same slack. Hold is
met at +6.3 ps. The project's own checks on top-17:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels (``make check-flat-timing``)
     - setup -45.5 ps at SS (pending), hold +11.0 ps at SS and +4.0 ps at FF
   * - flat clock (``make check-flat-clock``)
     - latest register 631.9 ps (cap 640), spread 58.2 ps (cap 120), pass
   * - summed IR drop (``make check-ir-sum``)
     - 0.140 % + 1.951 % = 2.090 % (limit 3 %), pass
   * - routed netlists against the RTL (``make equiv EQUIV_STAGE=routed``)
     - equivalent at both levels
   * - route gate (``make check-route``)
     - 0 router violations, 0 unrouted nets, setup -45.4 ps (pending), hold
       +10.1 ps
