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
