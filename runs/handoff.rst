Hand-off views, port timing and the first-beat latency (handoff-1 to handoff-10, latency-1, latency-2)
======================================================================================================

Handoff-1 is ``make handoff`` on the current databases, which are those of
top-21 and tile-13. The top's ``13_eco.def`` and GDS and the tile's GDS, LEF
and Liberty have the same SHA-256 as the inputs of top-21's sign-off run, so
the views describe the layout that was signed off. The tile's hand-off LEF
and Liberty are byte for byte the views that the top was built and signed
off against.

With ``PNR_THREADS=2`` the whole target took 1 min 36 s, and 1 min 52 s when
run again on the shared machine: four sessions of
the tile (two corners, two modes), five of the top (two corners, three
modes), the copies of both GDS files, and ``make check-views``. The top's
sessions alone took 1 min 10 s. Extraction took 1.5 to 2.2 s a session in
the tile and 6.8 to 9.2 s in the top. ``make check-views`` passed both
levels::

    RTL of gemm_unit: 626 port bits, clocks clk, pclk
    pass  LEF size (369.792, 240.57) is the die 369.792 x 240.570
    pass  LEF pins lie on their planned edges and layers
    pass  LEF supply pins VDD and VSS on M9
    pass  gemm_unit_slow.lib has arcs with tables on every data port (32 unread or constant, test_mode static)
    pass  gemm_unit_physical.v holds the fill, tap and decap cells (53838)
    gemm_unit views: 0 failed

``make check-views-cases`` passes the good set and fails on each of the six
bad views (LEF size, pin edge, pin layer, missing arc, missing port, netlist
port width) and on the two missing ones, and the port timing report fails on
a missing sign-off run.

Ports without arcs
------------------

The first check of the top's views failed on 39 ports in either Liberty::

    FAIL  gemm_unit_slow.lib has clocked arcs with tables on every data port: apb_paddr[0] (none), apb_paddr[1] (none), apb_prdata[20] (none), ...

Read by the kinds of arc they have:

- 33 ports have no arc at all. They are ``test_mode``, the 24 unread APB
  inputs and the 8 ``apb_prdata`` bits that read as zero. The last two groups
  are exactly those listed under ``[[allow]]`` in ``signoff/gemm_unit.toml``,
  so the check now takes them from there, and ``test_mode`` is static in the
  pin plan of both levels.
- ``rst_n`` and ``presetn`` have a setup (recovery) arc and no hold arc,
  since their hold is false. The check takes the asynchronous resets from
  the design file and asks them for a setup arc only.
- four ``apb_prdata`` bits of the identification word follow ``apb_paddr``
  through combinational arcs alone, which the check now accepts at an
  output.

The same run failed both SPEF files of the top, because the check sought the
first net in the first megabyte, and the top's name map is longer. It now
searches the whole file.

Liberty against sign-off
------------------------

The first comparison counted the sign-off figures from the mean clock
arrival of the reference register (565.0 ps) and read the tables at 20 ps of
clock slew. The port paths of the sign-off report count from that
register's late arrival instead, at launch and at capture, and the clock
reaches its own pin through the constraints' driving cell::

        0.0363    0.0174    0.0174 ^ clk (in)
        0.0330    0.0012    0.6025 ^ u_accumulator.g_group[7].g_lane[3].a1_part_q[14]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                  0.3000    0.9025 v input external delay

``scripts/port_timing.py`` now takes the late arrival and the clock pin's
arrival and slew from the sign-off run's ``setup.rpt``, and counts both
figures from the pins.

.. list-table:: Liberty less sign-off at SS, in ps
   :header-rows: 1

   * - ports
     - first reading
     - from the pins
   * - ``act_in_data`` setup
     - -55.5 to -28.8
     - -38.9 to -12.2
   * - ``res_out_ready`` setup
     - -20.9
     - -4.3
   * - ``act_in_ready`` clock to output
     - -29.1
     - -43.1
   * - ``res_out_data`` clock to output
     - -28.3 to -12.2
     - -42.4 to -26.3
   * - ``scan_out[8]`` clock to output
     - -49.3
     - -63.3

Two sessions outside the project's scripts tested the causes on the top's
slow model, with the tables read at 20 ps of clock slew. With the derates set
to 1.0, the worst ``act_in_data`` setup went from -226.9 to -267.2 ps, while
every clock to output figure stayed as it was (``act_in_ready`` 812.4 ps in
both), so the model's clock to output arcs carry no derate. Written from the constraints with their driving cells, the
model gave the same figures at the same slews. The differences and the
margins that follow from them are in the Integration notes (section Port
budgets).

First-beat latency (latency-1)
------------------------------

The bench keeps no cycle of the first result beat, so latency-1 wrapped
``gemm_tb`` in a monitor module outside the repository that counts ``clk``
edges and prints the first activation, weight and result transfers. It ran
in the simulator at seed 1 on the RTL of this branch, with the SRAM models
corrected as ``tb/run.sh`` corrects them::

    +test=workload  LATENCY first_act 219 first_wgt 219 first_result 4585   BENCH PASS
    +test=formats   LATENCY first_act 219 first_wgt 219 first_result 305    BENCH PASS

The first job of the workload is ``M = 512``, ``B = 8`` (4,366 cycles) and
the first job of the formats run, from its directed vectors, is ``M = 2``,
``B = 1`` (86 cycles). Other job sizes were not run.

Not checked
-----------

- Hold in the Liberty against sign-off.
- The LEF's obstructions, which the check does not read, and the GDS beyond
  its header and top cell.
- The hand-off netlists against the GDS (``make lvs`` fails as installed),
  and the SPEF files beyond their header and nets.
- The written SDCs beyond their design and clocks, and their reference
  registers at FF.
- The scan chain lengths in the Integration notes come from the chain trace
  alone (``make scan-trace-gemm_unit``). The shift simulation was not run.

Second hand-off (handoff-2)
---------------------------

Handoff-2 is ``make handoff PNR_THREADS=2`` on the final databases, those of
top-27 (``13_eco``) and tile-14 (``12_droute``). No flow stage was run again,
since every stage's inputs matched its stamp. The whole target took 67 s,
the ``make check-views`` step included, on the shared machine. ``make
check-views`` passed both levels::

    pass  LEF size (84.888, 65.07) is the die 84.888 x 65.070
    pass  gemm_tile_physical.v holds the fill, tap and decap cells (23528)
    gemm_tile views: 0 failed
    pass  LEF size (369.792, 240.57) is the die 369.792 x 240.570
    pass  gemm_unit_slow.lib has arcs with tables on every data port (32 unread or constant, test_mode static)
    pass  gemm_unit_physical.v holds the fill, tap and decap cells (47362)
    gemm_unit views: 0 failed

The port timing report against the final sign-off run of the top could not
run::

    FAIL  port_timing could not run: no path through the reference register of clk in /work/main/build/signoff/gemm_unit/timing/func/SS/setup.rpt

The cause and the comparison are in handoff-3 below.

The final sign-off run of the top does not sign the block off::

    FAIL  equiv        5 of 6 items passed, 315 s
            fail macros: 8 of 5060 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], u_tile6/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed, 349 s
    OPEN  ir           0 of 2 items passed, 756 s
            fail drop/VDD: 18.106 % (at most 2.5), 127 mV at input178 (182.115, 1.35)
            fail drop/VSS: 16.949 % (at most 2.5), 119 mV at hold96873 (182.142, 4.86)
    FAIL  clocks       22 of 24 items passed, 866 s
            fail port_skew/func/SS/clk: 0.045293 ns (at most 0.034), u_loader.s1_data_q[24]$_DFF_P_/CLK at 0.397, mean 0.4423; 164 of 698 port registers over
    PASS  slack        63 of 63 items passed, 393 s
    SIGNOFF FAIL gemm_unit (not signed off): 25 passed; failed: equiv, rtl, clocks; open: ir; ...

The tile's final run passes (``SIGNOFF PASS gemm_tile``, +16.0 ps setup,
+9.2 ps hold, 15.106 mW). The top's run reads +1.2 ps setup, +6.5 ps hold
and 307.72 mW.

Handoff-2 left the datasheet and the Integration notes on the figures of
top-21, tile-13 and handoff-1, and the Liberty uncompared.

Port timing on top-27 (handoff-3)
---------------------------------

Handoff-3 is ``make handoff PNR_THREADS=4`` again, on copies of the same
databases and of both final sign-off runs. The top's ``13_eco.def`` and GDS,
the tile's GDS, LEF and Liberty, and every constraint and RTL file have the
SHA-256 that top-27's and tile-14's sign-off runs recorded as their inputs.
The make call named the routed databases and both GDS files old (``-o``), so
only the hand-off sessions ran. It took 68.5 s, and ``make check-views``
gave the same verdicts as in handoff-2. The tile's hand-off LEF and
Liberty are byte for byte the views that top-27 was built and signed off
against.

Cause
~~~~~

The sign-off run writes into ``setup.rpt`` the five worst paths of each path
group and no others. ``scripts/port_timing.py`` read the late clock arrival
of the reference register, the register whose arrival the port budgets count
from (``-reference_pin``), from a port path in that file. In top-21 port
paths stood among the five worst of the ``clk`` group (the first comparison
above quotes one). In top-27 the five worst ``clk`` paths at SS are internal
(``u_act_sram1`` and ``u_act_sram3`` into the feeder's F1 registers,
``u_tile1`` and ``u_tile3`` into the accumulator's A1, +1.2 to +3.1 ps) and
the worst port path
(``res_out_ready`` into ``u_drain.skid_data_q[2]``) has +12.0 ps, so no line
of the file names the register in the functional and self-test modes.

.. list-table:: Reference register of ``clk`` in top-27's sign-off run
   :header-rows: 1

   * - corner
     - register (``sta.tsv``)
     - arrival in ``sta.tsv``
     - late arrival in ``setup.rpt``, func / mbist / shift
   * - SS
     - ``u_drain.g_pair[1].d1_word_q[63]``
     - 442.3 ps
     - none / none / 475.3 ps
   * - TT
     - ``u_drain.g_lane[5].u_bf16.d4_lead_q[0]``
     - 334.1 ps
     - 358.7 / 358.7 / 358.7 ps
   * - FF
     - ``u_accumulator.g_group[3].g_lane[1].a2_sum_q[5]``
     - 274.0 ps
     - 293.6 / 293.6 / 293.6 ps

The arrival that ``sta.tsv`` gives with the register is counted without the
derates, while the port paths count from the derated late arrival, 33 ps
later at SS. It cannot stand in for the paths' figure.

Fix
~~~

- A clock without a port path in the report takes the late arrival from
  another mode at the same corner, when that mode's ``sta.tsv`` names the
  same register at the same arrival and has the same ``set_timing_derate``
  lines. At SS the shift mode qualifies. Its 6,611 register arrivals
  (``sink`` lines) are those of the functional mode, and at TT and FF, where
  every mode has port paths, the three modes read the same late arrival.
  The report names the mode it took the figure from. The new case
  ``tests/cases/port_timing_derate``, whose other mode has a late derate of
  1.10, fails in ``make check-views-cases``, as does the case without a
  sign-off run::

      FAIL  port_timing could not run: no path through the reference register of clk in tests/cases/port_timing_derate/timing/func/SS/setup.rpt or in another mode at that corner with the same register and derates

- The script takes the arrival of the register from the launch side of a
  path only, which is always the late one, and counts each point from the
  clock edge of its own side of the path. The figures of top-27 were the
  same before and after this change.
- The Liberty gives some ``apb_paddr`` to ``apb_prdata``, ``apb_pready`` and
  ``apb_pslverr`` arcs as two groups, one for each unateness, and the script
  kept the last of the two. It now takes the worse. ``apb_pslverr`` from
  ``apb_paddr[9]`` went from 435.9 to 545.9 ps in the Liberty at SS, and its
  difference to sign-off from -141.9 to -32.0 ps. The input to output row of
  handoff-1 may be low for the same reason. Top-21's sign-off run was not
  kept, so it was not read again.

Result
~~~~~~

``make report-port-timing`` on top-27's sign-off run::

    clk: reference register u_drain.g_pair[1].d1_word_q[63]$_DFF_P_/CLK, late clock arrival 475.3 ps (from the shift mode); at the clock pin 22.0 ps late and 18.6 ps early, slew 44.7 ps
    pclk: reference register u_control.u_apb.u_core_sync/sync_q[0]$_DFF_P_/CLK, late clock arrival 67.3 ps; at the clock pin 8.8 ps late and 8.8 ps early, slew 24.3 ps
    act_in_data    setup           clk           300   256   256   -199.9   -181.2    -46.1 to -4.0
    scan_out[7]    clock to output clk           100     1     1    907.2    960.1   -53.0 to -53.0
    DONE port_timing: 566 ports compared

Both corners compare 566 ports. A negative difference means that the
Liberty is more optimistic than sign-off.

.. list-table:: Liberty less sign-off in top-27, in ps
   :header-rows: 1

   * - ports
     - figure
     - SS
     - FF
   * - ``act_in_*``, ``wgt_in_*``, ``res_out_ready``
     - setup
     - -46.1 to -4.0
     - -17.4 to +0.6
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - -37.0 to -4.9
     - -11.3 to +2.4
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - -40.2 to -21.9
     - -26.4 to -12.6
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - -53.0 to -27.8
     - -35.7 to -13.2
   * - ``apb_paddr[9]``
     - setup
     - +6.8
     - +5.6
   * - ``scan_in[9]``
     - setup
     - -41.1
     - -13.9
   * - ``done``, ``scan_out[9]``
     - clock to output
     - -17.2 to -16.2
     - -8.9 to -7.8
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - -32.0 to -17.6
     - -12.5 to -5.1

Against handoff-1 on top-21, the ``clk`` outputs differ by up to 53.0 ps at
SS instead of 63.3 ps and the ``clk`` inputs by up to 46.1 ps instead of
38.9 ps. Only ``apb_paddr[9]`` reads more pessimistic in the Liberty at SS.
At FF some bits of ``act_in_data`` and ``wgt_in_data``, ``scan_in[1]`` and
``scan_in[4]`` do as well, by at most 2.4 ps. The written
SDCs name ``u_drain.g_pair[1].d1_word_q[122]`` as the reference register of
``clk``, which the flow finds at SS. Its arrival without derates is 0.5 ps
before that of sign-off's SS register and 3.9 ps before that of its FF
register.

Not compared in handoff-3:

- Hold, and the ports without a sign-off path of their own: 11 of the 12
  ``apb_paddr`` bits, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
  ``apb_pwdata``, ``rst_n``, ``presetn`` and ``scan_en``.
- The shift mode's figures at its own 5 ns period.

Scan chains of top-27
~~~~~~~~~~~~~~~~~~~~~

The Integration notes now take the chain lengths from top-27's routed
database, traced and shifted in 7 s::

    make -o scan-trace-gemm_tile check-scan-gemm_unit SCAN_STAGE=13_eco PNR_THREADS=4

    clock clk: 9 chains of 2590 to 2591 flops, mean 2590.1, longest chain 8
    chain 8: 2591 flops, latency 2591 cycles, walking one out after 2591, inverting, 0 of 7801 bits wrong (first at cycle -1)
    PASS scan_shift gemm_unit netlist: 10 chains shift the pattern and the walking one out after their length

The self-test backgrounds (top-23 onward) added 148 registers to the top,
so each ``clk`` chain holds 17 flops more than in scan-1: 492 top flops
ahead of each tile, 2,591 in chain 8 and 66 on ``pclk``. A pattern takes
2,594 shift cycles, 12.97 us at 200 MHz, against 2,577 and 12.9 us in
scan-1. The simulation took the tile's netlist from its trace at
``7_stitch`` just before, since the tile has no ``13_eco`` stage, so the
tile's own routed netlist was not shifted.

First-beat latency on top-27's RTL (latency-2)
----------------------------------------------

Latency-2 repeated latency-1 on the RTL of top-27, whose files have the
SHA-256 of its sign-off run, with the same monitor module outside the
repository, in the simulator at seed 1 and with the bench's SRAM models::

    +test=workload  LATENCY first_act 220 first_wgt 220 first_result 4586   BENCH PASS
    +test=formats   LATENCY first_act 220 first_wgt 220 first_result 306    BENCH PASS

All three counts are one edge later than in latency-1, which was not
traced, and the first result beat follows the first operand beats after
4,366 and 86 cycles, as before.

Hand-off views of top-33 (handoff-4)
------------------------------------

Handoff-4 is ``make handoff PNR_THREADS=3`` on copies of the final
databases, top-33's ``13_eco`` and tile-14's ``12_droute``, with the two GDS
files that the final ``make signoff`` streamed from them.The copies are byte for byte the files in
the shared build folder once that run had streamed both GDS files and
started its checks. The make
call named the routed databases and both GDS files old (``-o``), so only the
hand-off sessions ran. It took 74 s, and ``make check-views`` passed both
levels::

    pass  LEF supply pins VDD and VSS on M9
    pass  gemm_unit_slow.lib has arcs with tables on every data port (32 unread or constant, test_mode static)
    pass  gemm_unit_physical.v holds the fill, tap and decap cells (50801)
    gemm_unit views: 0 failed

The tile's hand-off LEF and Liberty are byte for byte the views that top-33
was built and signed off against. The LEF pins of the top lie where they
lay in top-27. Its supply pins are now 59 M9 straps of each net, 1.8 um wide
at a 6.25 um pitch, against 0.544 um before.

Port timing
~~~~~~~~~~~

``make report-port-timing`` ran on a copy of the timing reports of top-33's
final sign-off run, taken once its slack check had passed::

    clk: reference register u_feeder.s1_data_q[109]$_DFF_P_/CLK, late clock arrival 466.3 ps (from the shift mode); at the clock pin 22.4 ps late and 18.9 ps early, slew 45.4 ps
    act_in_data    setup           clk           300   256   256   -121.7   -114.9    -35.6 to -2.5
    scan_out[8]    clock to output clk           100     1     1    754.3    798.2   -44.0 to -44.0
    DONE port_timing: 566 ports compared

As in top-27, no ``clk`` path of the functional and self-test modes at SS
passes through the reference register, so its late arrival comes from the
shift mode. Both corners compare 566 ports.

.. list-table:: Liberty less sign-off, in ps
   :header-rows: 1

   * - ports
     - figure
     - top-27, SS
     - top-33, SS
     - top-33, FF
   * - ``act_in_*``, ``wgt_in_*``, ``res_out_ready``
     - setup
     - -46.1 to -4.0
     - -40.8 to -2.5
     - -16.6 to +2.7
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - -37.0 to -4.9
     - -29.8 to -1.0
     - -11.1 to +2.5
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - -40.2 to -21.9
     - -38.7 to -19.9
     - -26.5 to -11.3
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - -53.0 to -27.8
     - -44.0 to -21.5
     - -30.0 to -12.9
   * - ``apb_paddr``
     - setup
     - +6.8
     - +10.2
     - +7.4
   * - ``scan_in[9]``
     - setup
     - -41.1
     - -34.4
     - -10.5
   * - ``done``, ``scan_out[9]``
     - clock to output
     - -17.2 to -16.2
     - -17.6 to -15.0
     - -10.5 to -7.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - -32.0 to -17.6
     - -32.3 to -16.2
     - -12.9 to -4.3

The largest optimism of the Liberty fell from 53.0 to 44.0 ps at SS, on
``scan_out[8]``. The ``clk`` scan inputs now enter the tile chains first,
so their Liberty setup ranges from -238.0 to +19.8 ps at SS by chain.
The written SDCs name ``u_accumulator.g_group[6].g_lane[0].t2_sum_shift_q[2]``
as the reference register of ``clk``. Its arrival without derates is 1.7 ps
before that of sign-off's register at SS and at FF.

Scan chains of top-33
~~~~~~~~~~~~~~~~~~~~~

The chains were traced and shifted on top-33's ``13_eco`` in 9 s, with the
tile's netlist from its trace at ``7_stitch``::

    make scan-trace-gemm_tile
    make -o scan-trace-gemm_tile check-scan-gemm_unit SCAN_STAGE=13_eco

    chain 0: scan_in[0], u_tile0 chain 0 (1049), u_tile0 chain 1 (1049), 492 flops, scan_out[0]; 2590 flops (492 at this level), 2590 inversions, clock clk
    chain 8: 2591 flops, latency 2591 cycles, walking one out after 2591, inverting, 0 of 7801 bits wrong (first at cycle -1)
    PASS scan_shift gemm_unit netlist: 10 chains shift the pattern and the walking one out after their length

The tile chains now come before the top segment, and the lengths are those
of top-27: 2,590 or 2,591 ``clk`` flops, 66 on ``pclk``, 2,594 shift cycles
a pattern.

Not checked in handoff-4: hold in the Liberty against sign-off, the ports
without a sign-off path of their own, and the shift mode at its own 5 ns
period, as in handoff-3.

Hand-off views of top-35 (handoff-5)
------------------------------------

Handoff-5 is ``make handoff PNR_THREADS=4`` at 190c540 on the databases of
top-35 (``13_eco``) and tile-14 (``12_droute``). They were built by a clean
``make signoff`` of 9968d71, whose flow content is that of 190c540, and
copied into this work tree's build folder once that run had streamed both
GDS files. The top's ``13_eco.def`` and GDS have the SHA-256 of top-35's.
Every input that the sign-off runs of this round recorded (38 for the top,
34 for the tile, databases, views, RTL and constraints among them) has the
SHA-256 of the file in this work tree. No flow stage ran again, since every
stage's inputs matched its stamp, and the log begins with the tile's first
hand-off session. The target took 2 min 32 s while the sign-off run shared
the machine, and ``make check-views`` passed both levels::

    pass  LEF size (369.792, 240.57) is the die 369.792 x 240.570
    pass  LEF supply pins VDD and VSS on M9
    pass  gemm_unit_slow.lib has arcs with tables on every data port (32 unread or constant, test_mode static)
    pass  gemm_unit_physical.v holds the fill, tap and decap cells (48784)
    gemm_unit views: 0 failed

The tile's hand-off LEF and Liberty are byte for byte the views that top-35
was built and signed off against. The top's pins and its 59 M9 straps of
each net lie where they lay in top-33 (Integration notes, section Pins).
The slow and fast SPEF files of the top differ in 63 lines, all in five
nets that drive scan enable pins, whose resistor networks are split at other
nodes for the same total capacitance. Those of the tile do not differ.

Sign-off run
~~~~~~~~~~~~

The same ``make signoff`` ran the sign-off command on both levels::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=9156.3 ... power_mw=308.76 period_ns=0.68 setup_slack_ns=0.004901 hold_slack_ns=0.004257 ...

The tile's figures are those of tile-14 (+16.0 ps setup, +9.2 ps hold,
15.105 mW, 0.260 % drop on ``VDD``). The top meets setup by 4.9 ps at SS
and hold by 4.3 ps at FF in every mode, the port skew of ``clk`` is
28.6 ps against 34 ps, and the static drop is 2.241 % on ``VDD`` and
2.193 % on ``VSS``. The project's checks in the same target passed on the
routed levels::

    PASS flat_clock: insertion 547.3 ps (limit 640), skew 112.2 ps (limit 120) at slow
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.241 % (gemm_unit) = 2.501 %, limit 3 %

The floorplan check reported the top's placed utilization as open, at
68.4 % against 62 % and a band to 66 % (``top_utilization.rst``).

Port timing
~~~~~~~~~~~

``make report-port-timing`` ran on the top's sign-off run once it had
finished::

    clk: reference register u_accumulator.g_group[7].g_lane[3].a2_sum_q[20]$_DFF_P_/CLK, late clock arrival 474.4 ps (from the shift mode); at the clock pin 22.3 ps late and 18.9 ps early, slew 45.2 ps
    wgt_in_data    setup           clk           300   128   128   -151.5   -131.4   -40.8 to -13.4
    scan_out[8]    clock to output clk           100     1     1    742.7    781.2   -38.5 to -38.5
    DONE port_timing: 566 ports compared

As in top-27 and top-33, no ``clk`` path of the functional and self-test
modes at SS passes through the reference register, so its late arrival
comes from the shift mode. Both corners compare 566 ports.

.. list-table:: Liberty less sign-off, in ps
   :header-rows: 1

   * - ports
     - figure
     - top-33, SS
     - top-35, SS
     - top-35, FF
   * - ``act_in_*``, ``wgt_in_*``, ``res_out_ready``
     - setup
     - -40.8 to -2.5
     - -40.8 to -9.9
     - -16.8 to -2.2
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - -29.8 to -1.0
     - -35.3 to -2.6
     - -12.5 to +0.6
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - -38.7 to -19.9
     - -39.1 to -17.3
     - -26.0 to -10.1
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - -44.0 to -21.5
     - -38.5 to -18.0
     - -24.9 to -12.4
   * - ``apb_paddr``
     - setup
     - +10.2
     - +7.0
     - +6.0
   * - ``scan_in[9]``
     - setup
     - -34.4
     - -15.0
     - -1.4
   * - ``done``, ``scan_out[9]``
     - clock to output
     - -17.6 to -15.0
     - -14.7
     - -9.7 to -7.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - -32.3 to -16.2
     - -31.5 to -15.9
     - -12.1 to -4.3

The largest optimism of the Liberty is now 40.8 ps at SS on
``wgt_in_data``, against 44.0 ps on ``scan_out[8]`` in top-33, and 26.0 ps
at FF on ``res_out_data``. Only ``apb_paddr`` reads more pessimistic in the
Liberty at SS, and at FF ``scan_in[1]`` does as well, by 0.6 ps. The
``clk`` scan inputs range in Liberty setup from -213.0 ps (``scan_in[8]``)
to -14.8 ps (``scan_in[6]``) at SS. The written SDCs name
``u_drain.skid_data_q[66]`` as the reference register of ``clk``. Its
arrival without derates is 1.4 ps after that of sign-off's register at SS
and 0.6 ps after it at FF.

Against handoff-4
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-4 on top-33
     - handoff-5 on top-35
   * - fill, tap and decap cells in the physical netlist
     - 50,801
     - 48,784
   * - ``clk`` minimum period in the Liberty, SS / FF
     - 668.9 / 514.2 ps
     - 678.0 / 517.4 ps
   * - ``clk`` clock tree path in the Liberty, SS, early / late
     - 391.1 / 539.3 ps
     - 401.3 / 544.0 ps
   * - sign-off setup at SS / hold at FF
     - +7.0 / +2.2 ps
     - +4.9 / +4.3 ps
   * - late arrival of the ``clk`` reference register, SS
     - 466.3 ps
     - 474.4 ps
   * - largest Liberty optimism, SS / FF
     - 44.0 / 30.0 ps
     - 40.8 / 26.0 ps
   * - flat ``clk`` skew and insertion at SS
     - 127.8 / 542.3 ps
     - 112.2 / 547.3 ps

The flat window clocks 164 top registers on 13 leaf nets later
(``top_grid_closure.rst``, section Flat clock window), and the Liberty's
early clock tree path of ``clk`` rose by 10.2 ps at SS with it. The scan
chains traced on top-35's ``13_eco`` have the lengths of top-33's, and all
ten shift their pattern (``make -o scan-trace-gemm_tile check-scan-gemm_unit
SCAN_STAGE=13_eco``, 31 s). The Liberty's
recovery of ``rst_n`` moved from 33.3 to -25.3 ps at SS, and the cause was
not traced.

Not checked in handoff-5: hold in the Liberty against sign-off, the ports
without a sign-off path of their own, and the shift mode at its own 5 ns
period, as in handoff-3. The LEF's obstructions, the GDS beyond its header
and top cell, and the hand-off netlists against the GDS were not checked,
as in handoff-1.

Views that agree with sign-off (handoff-6)
------------------------------------------

Handoff-5's Liberty of the top was up to 40.8 ps more optimistic than the
top's sign-off at SS and 26.0 ps at FF. Handoff-6 makes the views of both
levels count what sign-off counts and compares them port by port, in
setup, hold and the latest and earliest clock to output, at SS and FF, in
function and for the scan ports in shift. Handoff-6 is the ``make handoff``
of release 1.0.1, run on clean-4's checkout and build at a1b3648 right after
its ``make signoff`` (``release.rst``). The work before it ran on a copy of
clean-2's build, whose databases are the same, and its last reports equal
handoff-6's line for line.

Causes
~~~~~~

Each cause was found by reading the same ports with one change at a time:

- The timing model's clock to output and input to output arcs and its clock
  tree paths carry none of the constraints' derates, while its setup and
  hold checks do. With the derates set to 1 the setup of ``wgt_in_data``
  moved from -151.5 to -184.4 ps and ``act_in_ready``'s clock to output
  stayed at 692.2 ps.
- The views were timed on the flow's own extraction. Sign-off extracts with
  the cut resistance of each via layer set, and models written on its SPEF
  gave clock to output figures up to 9 ps apart from those on the flow's.
- Sign-off's figure at an input counted the ``BUFx4_ASAP7_75t_R`` driving
  cell of the constraints (11.3 ps at ``act_in_valid``), which the model
  leaves to the chip, and the comparison read every output at 4 fF, where
  the timer adds the pin's own capacitance and the tile's outputs carry
  8 fF.
- Sign-off's timer folds the wire from an input pin to its first load into
  the driving cell's delay and gives the arrival at that load as the pin's.
  The model's arcs hold that wire. At the top's ``clk`` pin it is 5.3 ps
  late and 4.3 ps early at SS, which left the model's earliest clock to
  output 4.2 ps optimistic once the derates were in.
- The comparison itself counted sign-off's figures from the reference
  register's late arrival in its five reported paths, and had no early
  arrival for hold. The place and route tool's own timer, tried first for
  the port paths, gave 48.1 ps less slack than sign-off on
  ``act_in_ready`` on the same wires and constraints, since it counts an
  output budget from the reference register's early arrival with clock
  reconvergence credit (``tools/README.rst``).

Fix
~~~

- Every views session reads the extraction of the level's last sign-off run
  at its corner, and ``make handoff`` first checks that the run read the
  routed DEF and GDS that are handed off (``scripts/signoff_inputs.py``).
  The hand-off SPEF files are that extraction.
- ``scripts/finish_liberty.py`` scales the delay tables of the clock to
  output and input to output arcs and of the clock tree paths by 1.05
  (late) and 0.95 (early), which it reads from the constraints, and
  leaves the slews and the checks as written. No port path runs through
  an SRAM macro, whose derate is 1.10.
- The same script shifts each arc by the wire behind its input pins, as
  the views session measures it with the constraints' driving cells, and
  by a guard of 3 ps to the safe side. The guard covers what remained
  between the model and sign-off's timer once the rest was in, at most
  2.6 ps optimistic on either level.
- The models session also writes each asynchronous reset's removal, which
  the model leaves out, and names its recovery as such (Resets below).
- The shift mode gets its own models at SS and FF, from the shift
  constraints without driving cells.
- ``scripts/port_paths.tcl`` gives the worst path from and to every port
  with the timer that the sign-off command runs, on sign-off's database,
  extraction, libraries and constraints of each mode and corner. Its
  slacks equal sign-off's within 1 ps on every port path that sign-off
  records (1,141 of the top's at each function corner), and the report
  fails where one does not.
- ``make report-port-timing`` fails on a port whose Liberty figure is more
  optimistic than sign-off's or more than 10 ps more pessimistic. It also
  runs on the models as the timing tool wrote them, and must fail there.

Handoff-6
~~~~~~~~~

The target took 15 min 23 s: four sessions of models and four of port
paths for the tile, four and six for the top. ``make check-views``
passed both levels, with the new lines::

    pass  signoff_inputs: build/flow/gemm_unit/13_eco.def is the file that the sign-off run in build/signoff/gemm_unit read
    pass  LEF blocks M1 to M7 over the die but at the signal pins (obstructions on 100.0 % of each at least; M8 blocked, M9 open)
    pass  LEF supply pins are the 59 VDD and 59 VSS straps on M9 of the routed DEF, across 99.6 % of the die at least
    pass  gemm_unit_slow.spef names 71857 nets, all of the netlist, and each of its 71857 nets of two connections or more (32 of one connection without)
    pass  gemm_unit_shift_slow.lib has arcs with tables on every port that matches ^scan_(in|out)\[ (32 unread or constant, test_mode static)
    gemm_unit views: 0 failed

Pessimism is the Liberty's figure less sign-off's, signed so that a
positive figure is on the safe side, over every port of the group.

.. list-table:: Pessimism of the Liberty against sign-off, in ps (handoff-6)
   :header-rows: 1
   :widths: 30 20 25 25

   * - level and mode
     - figure
     - SS
     - FF
   * - ``gemm_unit``, function
     - setup
     - +0.4 to +9.4
     - +1.8 to +7.1
   * -
     - hold
     - +0.4 to +19.0
     - +1.2 to +10.9
   * -
     - clock to output, latest / earliest
     - +2.9 to +3.9 / +2.9 to +3.6
     - +3.0 to +3.5 / +2.9 to +3.7
   * -
     - input to output, latest / earliest
     - +3.1 to +4.2 / +2.5 to +4.4
     - +3.1 to +3.5 / +2.6 to +3.8
   * - ``gemm_unit``, shift, scan ports
     - setup / hold
     - +1.4 to +3.6 / +1.4 to +2.9
     - +1.2 to +2.9 / +1.9 to +3.4
   * -
     - clock to output, latest / earliest
     - +3.1 to +3.9 / +3.0 to +3.6
     - +3.0 to +3.5 / +3.1 to +3.7
   * - ``gemm_tile``, function
     - setup / hold
     - +1.3 to +4.0 / +0.6 to +3.0
     - +0.5 to +3.3 / +1.5 to +4.1
   * -
     - clock to output, latest / earliest
     - +2.6 to +3.3 / +2.9 to +3.9
     - +2.5 to +3.2 / +3.0 to +3.5

The tile passes at both corners and in shift. The top fails on four groups,
all on the pessimistic side and all hold at APB inputs::

    apb_paddr      hold                     pclk          10    -79.6    -90.5    +2.5 to +11.2  FAIL 7 outside, 0 without an arc
    apb_pwdata     hold                     pclk          10     11.8      3.0    +2.4 to +19.0  FAIL 9 outside, 0 without an arc
    apb_pwrite     hold                     pclk           1   -102.6   -114.1   +11.5 to +11.5  FAIL 1 outside, 0 without an arc
    FAIL  port_timing gemm_unit: 4 groups outside the band or unread: func SS apb_paddr hold, func SS apb_pwdata hold, func SS apb_pwrite hold, func FF apb_pwdata hold

The worst, ``apb_pwdata[0]``, was traced in both timers. Its hold path runs
through ``input270`` (``BUFx3_ASAP7_75t_R``) and ``_061059_``
(``AO32x1_ASAP7_75t_R``) into ``u_control.u_apb.job_rows_q[0]``. The timing
model's timer takes 29.9 ps for the ``AO32x1``, its fastest conditional
arc, where sign-off's timer takes 45.1 ps, so the model asks 15 ps more
hold than sign-off at these ports. The figure stays outside the band, on
the safe side, and the item is open (README, section Status).

On the models as the timing tool wrote them, without derates, wires and
guard, the report fails at both levels, as it must::

    FAIL  port_timing gemm_tile: 68 groups outside the band or unread: ...
    FAIL  port_timing gemm_unit: 170 groups outside the band or unread: ...

Resets
~~~~~~

The model writes an asynchronous reset's recovery as a setup check and no
removal. The views session measures both against each clock whose
registers the reset clears, without the reset's path exceptions and without
uncertainty, at clock and reset slews of 0, 40 and 160 ps. The model's
setup table agreed with the measured recovery within 0.1 ps, is renamed
``recovery_rising`` and gets a ``removal_rising`` table beside it. At
sign-off's clock pin slews:

.. list-table:: Reset arcs of the top's Liberty, in ps (handoff-6)
   :header-rows: 1

   * - reset
     - clock
     - recovery, SS / FF
     - removal, SS / FF
   * - ``rst_n``
     - ``clk`` (``u_control.u_core_rst_sync``)
     - -37.4 / -50.1
     - 160.4 / 127.0
   * - ``rst_n``
     - ``pclk`` (``u_control.u_core_reset_sync``)
     - -21.5 / -11.2
     - 52.0 / 34.7
   * - ``presetn``
     - ``pclk`` (``u_control.u_apb_rst_sync``)
     - -48.1 / -25.6
     - 74.8 / 47.3

Handoff-5 read -25.3 ps for ``rst_n`` at SS, the larger of its two arcs,
against +33.3 ps in handoff-4. To trace it, top-34 was rebuilt from 51075f7
(its flow, with tile-14 and the top's synthesis of release 1.0), and the
recovery against ``clk`` was timed on both routed databases with the same
script and the flow's extraction, at zero slews:

.. list-table::
   :header-rows: 1

   * - figure at SS (ps)
     - top-34
     - top-35
   * - ``rst_n`` to ``u_core_rst_sync/stage_q[0]/RESETN``
     - 432.9
     - 369.7
   * - early clock at that register
     - 364.5
     - 369.9
   * - recovery against ``clk``
     - +35.7
     - -32.7
   * - recovery against ``pclk``
     - -10.8
     - -25.4

The ten buffers from ``rst_n`` to the core reset synchronizer are the same
instances in both, but in top-35 nine of them are LVT where top-34 had RVT.
The stage that chose them was not traced. The wire is 63.2 ps faster, and
the recovery falls by about as much. The move is safe
for the synchronizer, which takes the release on its second stage, and the
constraints bound the wire by a 600 ps maximum delay, which it meets.

Not checked in handoff-6
~~~~~~~~~~~~~~~~~~~~~~~~

- Ports without a path: ``scan_en`` and ``test_mode``, which every mode
  holds, the 24 unread APB inputs and the 8 ``apb_prdata`` bits that read
  as zero. The resets have no sign-off figure to compare, since the
  constraints time no removal.
- The guard is set from this run's residue, and a later layout may leave
  more. The report would then fail.
- A chip timer that splits a pin's wire as the model's timer does, and not
  as sign-off's, would see the clock to output and clock tree paths up to
  5.3 ps later than sign-off and the earliest up to 4.3 ps later, which is
  optimistic for hold (Integration notes, section Timing model).
- The GDS beyond its header and top cell, and the hand-off netlists against
  the GDS (``make lvs`` fails as installed), as in handoff-1.

Handoff-7: release 1.1
----------------------

Handoff-7 is ``make handoff`` on clean-5's build of b3be965 (top-36 on
tile-14), with the view scripts of release 1.0.1. The views of both levels
read back clean (``gemm_tile views: 0 failed``, ``gemm_unit views: 0
failed``), and each sign-off run had read the DEF and GDS handed off. The
tile's port timing passes as in handoff-6, and the top's fails::

    PASS  port_timing gemm_tile: 1684 port figures within -0.01 to +10 ps of sign-off
    FAIL  port_timing gemm_unit: 10 groups outside the band or unread: func SS apb_paddr hold, func SS apb_prdata clock to output earliest, func SS apb_prdata input to output earliest, func SS apb_prdata input to output latest, func SS apb_pwdata hold, func SS apb_pwdata setup, func FF act_in_data setup, func FF apb_prdata clock to output earliest

.. list-table:: Groups of the top outside the band, Liberty less sign-off (ps)
   :header-rows: 1

   * - group
     - SS
     - FF
   * - ``apb_paddr`` hold
     - +9.1 to +11.7
     - within
   * - ``apb_pwdata`` hold
     - +3.5 to +18.7
     - +3.0 to +10.6
   * - ``apb_prdata`` clock to output, earliest
     - +2.8 to +24.8
     - +3.0 to +12.2
   * - ``apb_prdata`` from ``apb_paddr``, earliest
     - +2.4 to +25.7
     - +3.0 to +14.4
   * - ``apb_prdata`` from ``apb_paddr``, latest
     - +3.3 to +12.7
     - within
   * - ``apb_pwdata`` setup
     - -0.1 to +6.3
     - within
   * - ``act_in_data`` setup
     - within
     - -0.2 to +3.2

Eight groups lie on the safe side, beyond the 10 ps band, on the APB paths
as in handoff-6, where the model's timer takes faster arcs through the APB
logic's complex gates than sign-off's timer (the ``AO32x1`` traced there).
The resynthesized top gives the APB read paths such gates too. Two groups
lie up to 0.2 ps on the optimistic side: one ``apb_pwdata`` setup at SS
and one ``act_in_data`` setup at FF. The guard of 3 ps came from
handoff-6's residue of 2.6 ps, and this layout leaves up to 3.2 ps, as the
record of handoff-6 foresaw. Neither was traced further, and the views
were not rewritten, since this release keeps the scripts of release 1.0.1.

The reset arcs at sign-off's clock pin slews, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``rst_n`` recovery against ``clk``
     - -69.4
     - -80.7
   * - ``rst_n`` removal against ``clk``
     - 199.8
     - 160.1
   * - ``rst_n`` recovery against ``pclk``
     - -45.6
     - -26.6
   * - ``rst_n`` removal against ``pclk``
     - 75.9
     - 49.1
   * - ``presetn`` recovery against ``pclk``
     - -53.3
     - -31.0
   * - ``presetn`` removal against ``pclk``
     - 87.1
     - 52.8

The shift mode's scan port arcs lie 0.4 to 3.8 ps on the safe side of
sign-off's shift mode at both corners. The models written without derates,
wires and guard fail at both levels, as they must (tile 68 groups, top
186). ``make handoff`` took 11 min 20 s and exited 2.


Handoff-8: release 1.2
----------------------

Handoff-8 is ``make handoff`` on clean-6's build of 259d3bf (top-37 on
tile-14), with the view scripts of release 1.0.1. The views of both levels
read back clean (``gemm_tile views: 0 failed``, ``gemm_unit views: 0
failed``), and each sign-off run had read the DEF and GDS handed off. The
tile's port timing passes as in handoff-7, and the top's fails::

    PASS  port_timing gemm_tile: 1684 port figures within -0.01 to +10 ps of sign-off
    FAIL  port_timing gemm_unit: 8 groups outside the band or unread: func SS apb_paddr hold, func SS apb_prdata clock to output earliest, func SS apb_prdata input to output latest, func SS apb_pwdata hold, func SS apb_pwdata setup, func SS scan_in[9] setup, func FF apb_pwdata hold, shift SS scan_in[9] setup

.. list-table:: Groups of the top outside the band, Liberty less sign-off (ps)
   :header-rows: 1

   * - group
     - SS
     - FF
   * - ``apb_paddr`` hold
     - +9.2 to +11.7
     - within
   * - ``apb_pwdata`` hold
     - +3.3 to +18.6
     - +2.7 to +10.4
   * - ``apb_prdata`` clock to output, earliest
     - +2.8 to +15.8
     - within
   * - ``apb_prdata`` from ``apb_paddr``, latest
     - +3.4 to +12.8
     - within
   * - ``apb_pwdata`` setup
     - -0.5 to +1.9
     - within
   * - ``scan_in[9]`` setup, in function and in shift
     - -0.9
     - within

Five groups lie on the safe side beyond the 10 ps band, on the APB paths as
in handoff-6 and handoff-7. Three lie on the optimistic side: one
``apb_pwdata`` setup by 0.5 ps, and the setup of ``scan_in[9]``, the input
of the ``pclk`` chain, by 0.9 ps in both modes at SS. The 3 ps guard came
from handoff-6's residue of 2.6 ps, and this layout leaves up to 3.9 ps.
Neither side was traced further, and the views were not rewritten, since
the views keep the scripts of release 1.0.1. ``apb_prdata`` from
``apb_paddr`` at its earliest, beyond the band in handoff-7, now lies within
it (+2.4 to +3.7 ps at SS).

The reset arcs at sign-off's clock pin slews, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``rst_n`` recovery against ``clk``
     - -28.8
     - -55.9
   * - ``rst_n`` removal against ``clk``
     - 145.8
     - 125.6
   * - ``rst_n`` recovery against ``pclk``
     - -37.8
     - -22.3
   * - ``rst_n`` removal against ``pclk``
     - 65.7
     - 43.1
   * - ``presetn`` recovery against ``pclk``
     - -35.1
     - -21.6
   * - ``presetn`` removal against ``pclk``
     - 68.2
     - 43.5

The models written without derates, wires and guard fail at both levels, as
they must (tile 68 groups, top 177). ``make handoff`` took 10 min 53 s and
exited 2.


Handoff-9: release 1.3
----------------------

Handoff-9 is ``make handoff`` on clean-7's build (top-38 on tile-14),
with the view scripts of bd5f61c, which set every input's setup and hold
to the checks measured with the driving cells and read sign-off's clock at
its pin (``view_residue.rst``). It took 11 min 7 s and exited 2. The views
of both levels read back clean (``gemm_tile views: 0 failed``,
``gemm_unit views: 0 failed``), and each sign-off run had read the DEF and
GDS handed off::

    PASS  port_timing gemm_tile: 1684 port figures within -0.01 to +10 ps of sign-off
    FAIL  port_timing gemm_unit: 4 groups outside the band or unread: func SS apb_paddr hold, func SS apb_prdata input to output latest, func SS apb_pslverr input to output earliest, func SS apb_pwdata hold

No group of either level is optimistic. Every group lies at least 2.5 ps
(tile) and 2.8 ps (top) on the safe side, at both corners, in function
and in shift. The four groups outside the band are APB groups on the safe
side:

.. list-table:: Groups of the top outside the band, Liberty less sign-off (ps)
   :header-rows: 1

   * - group
     - handoff-8, SS
     - handoff-9, SS
   * - ``apb_paddr`` hold
     - +9.2 to +11.7
     - +10.1 to +11.6
   * - ``apb_pwdata`` hold
     - +3.3 to +18.6
     - +3.4 to +16.3
   * - ``apb_prdata`` from ``apb_paddr``, latest
     - +3.4 to +12.8
     - +3.3 to +10.0
   * - ``apb_pslverr`` from ``apb_pwrite``, earliest
     - within
     - +15.7
   * - ``apb_prdata`` clock to output, earliest
     - +2.8 to +15.8
     - +2.9 to +6.4
   * - ``apb_pwdata`` setup
     - -0.5 to +1.9
     - +3.0 to +7.1
   * - ``scan_in[9]`` setup, function and shift
     - -0.9
     - +3.0

At FF, ``apb_pwdata`` hold came inside the band (+10.4 ps in handoff-8).
The new group, ``apb_pslverr`` from ``apb_pwrite`` at its earliest, is an
APB path through the same kind of complex gate as the others, where the
model's timer takes a faster arc than sign-off's. It was not traced
further. The models as the timing tool wrote them fail at both levels, as
they must (tile 68 groups, top 163).

The reset arcs at zero slews, from the Liberty log, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``rst_n`` recovery / removal against ``clk``
     - +48.3 / 72.7
     - -18.8 / 89.4
   * - ``rst_n`` recovery / removal against ``pclk``
     - -52.5 / 71.5
     - -29.4 / 44.4
   * - ``presetn`` recovery / removal against ``pclk``
     - -50.2 / 68.3
     - -31.9 / 44.3

At zero slews handoff-8 read -32.0 / 142.1 ps for ``rst_n`` against
``clk`` at SS, so in top-38 the release reaches the core reset synchronizer
about 80 ps later against its clock. The buffers of that wire come from the
new synthesis and placement, and the move was not traced further. The
synchronizer takes the release on its second stage, and the constraints
bound the wire by its 600 ps maximum delay, which sign-off meets.

Not checked in handoff-9: the ports without a path of their own, the check
tables at driver slews other than the constraints' driving cells, the GDS
beyond its header and top cell, and the hand-off netlists against the GDS,
as before.

Handoff-10: release 1.4
-----------------------

Handoff-10 is ``make handoff`` on clean-8's build (top-40 on tile-14), with
unchanged view scripts. It took 8 min 18 s and exited 2. The views of both
levels read back clean (``gemm_tile views: 0 failed``, ``gemm_unit views:
0 failed``), and each sign-off run had read the DEF and GDS handed off::

    PASS  port_timing gemm_tile: 1684 port figures within -0.01 to +10 ps of sign-off
    FAIL  port_timing gemm_unit: 6 groups outside the band or unread: func SS apb_paddr hold, func SS apb_penable hold, func SS apb_psel hold, func SS apb_pwdata hold, func SS apb_pwrite hold, func FF apb_pwdata hold

No group of either level is optimistic. Every figure lies at least 2.5 ps
(tile) and 2.7 ps (top, the hold of ``act_in_data`` at SS) on the safe
side. The six groups outside the band are holds of APB inputs, all on the
safe side:

.. list-table:: Groups of the top outside the band, Liberty less sign-off (ps)
   :header-rows: 1

   * - group
     - handoff-9
     - handoff-10
   * - ``apb_paddr`` hold, SS
     - +10.1 to +11.6
     - +3.4 to +11.5
   * - ``apb_penable``, ``apb_psel`` and ``apb_pwrite`` hold, SS
     - within
     - +11.2 each
   * - ``apb_pwdata`` hold, SS
     - +3.4 to +16.3
     - +3.4 to +18.7
   * - ``apb_pwdata`` hold, FF
     - within
     - +3.1 to +10.9
   * - ``apb_prdata`` from ``apb_paddr``, latest, SS
     - +3.3 to +10.0
     - +3.3 to +8.3
   * - ``apb_pslverr`` earliest, SS
     - +15.7 (from ``apb_pwrite``)
     - +3.0 (from ``apb_penable``)

The single-bit controls ``apb_penable``, ``apb_psel`` and ``apb_pwrite``
all lie 11.2 ps on the safe side at SS, which points at a common part of
their hold paths in the new layout. Neither they nor the other groups were
traced. The models as the timing tool wrote them fail at both levels, as
they must.

The reset arcs at zero slews, from the Liberty log, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``rst_n`` recovery / removal against ``clk``
     - +25.4 / 104.7
     - -35.2 / 110.8
   * - ``rst_n`` recovery / removal against ``pclk``
     - -46.9 / 66.8
     - -26.3 / 41.9
   * - ``presetn`` recovery / removal against ``pclk``
     - -48.5 / 66.9
     - -30.0 / 42.2

Against handoff-9, ``rst_n`` reaches the core reset synchronizer about 23 ps
earlier against ``clk`` at SS (recovery +48.3 before). The wire still meets
its 600 ps maximum delay in sign-off, and the move was not traced.

Not checked in handoff-10: the ports without a path of their own, the check
tables at driver slews other than the constraints' driving cells, the GDS
beyond its header and top cell, and the hand-off netlists against the GDS,
as before.
