Hand-off views and the first-beat latency (handoff-1, latency-1)
================================================================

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

The reason was not traced. The final run's worst ``clk`` port path no longer
passes through the register that the script takes as its reference. The
Liberty was therefore not compared with sign-off on top-27.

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

Not done in handoff-2:

- The datasheet and the Integration notes still give the figures of top-21,
  tile-13 and handoff-1.
- The Liberty was not compared with sign-off, for setup or for hold.
