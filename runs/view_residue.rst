Liberty residue at the pclk inputs (views-1 to views-3)
=======================================================

Handoff-8 left the top's Liberty optimistic against sign-off on three groups
at SS: ``apb_pwdata`` setup (-0.5 ps), and ``scan_in[9]`` setup (-0.9 ps) in
function and in shift. The 3 ps guard had been set from handoff-6's residue
of 2.6 ps. These runs trace the residue on release 1.2's layout and sign-off
runs (clean-6), copied into a build folder of their own, with the flow of
529db5f, so that no flow stage or synthesis ran.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 60 28

   * - run
     - what ran
     - result
   * - views-1
     - ``make handoff`` with the view scripts of release 1.2
     - handoff-8 byte for byte (all eight Liberty files and both reports),
       14 min 29 s
   * - views-2
     - the port paths of both levels with clock pins and slews by edge
       (ten sessions, 10 min 9 s), and the new report on views-1's models
     - tile passes, top optimistic on ``act_in_data`` hold (-0.1 ps)
   * - views-3
     - ``make handoff`` with the checks measured with the driving cells
     - no group optimistic, 14 min 57 s

Cause
-----

We took ``scan_in[9]`` at SS in function and laid the model's arc beside
sign-off's path, part by part. Its path runs through three buffers into
``u_control.u_apb.selftest_result_q[14]/SI``.

.. list-table:: Setup of ``scan_in[9]`` at SS, in ps
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - sign-off
     - read by the report (views-1)
     - model's session
   * - ``pclk`` at its pin on the capture side
     - 11.6
     - 14.3
     - 0
   * - clock slew at the pin
     - 30.4
     - 32.5
     - 30.4
   * - rising data slew at the pin
     - 37.0
     - 33.0
     - 37.0
   * - wire behind ``scan_in[9]``
     - in the driving cell
     -
     - 4.1 (shift 4.06)
   * - data from the first load to ``SI``
     - 158.1
     -
     - 160.3
   * - capture clock from its first load to ``CLK``, early
     - 54.1
     -
     - 55.0
   * - wire behind ``pclk``
     - in the driving cell
     -
     - 1.2 (shift 1.67)
   * - setup time, reconvergence credit
     - 31.25, 0
     -
     - 31.25, 0
   * - setup figure
     - 135.3
     - 138.0
     - 139.5

The report counted sign-off's setup from the wrong arrival of ``pclk`` at its
pin. It read the clock pins from the last paths of sign-off's
``setup.rpt``, and for ``pclk`` those are paths from ``apb_paddr[11]`` to
``apb_prdata``, whose capture side is the output delay's reference register
at its late arrival::

    Startpoint: apb_paddr[11] (input port clocked by pclk)
    Endpoint: apb_prdata[6] (output port clocked by pclk)
         1    5.9751    0.0325    0.0143   10.0143 ^ pclk (in)

A register captures at the early arrival, as sign-off's own path shows::

    Endpoint: u_control.u_apb.selftest_result_q[14]$_SDFFE_PP0P_
       5.3640   30.4465   11.5756 10011.5752 ^ pclk (in)

So every setup at a ``pclk`` input was counted 2.7 ps too large at SS
(1.3 ps at FF), and the Liberty was read at the late clock slew. The same
reading hit the tile at FF, whose ``setup.rpt`` holds only paths to outputs
(6.3 ps for 5.0), and the top's ``clk`` in shift at FF (12.1 ps for 10.2).
The report also read every table at the input's ``slew_max``, which for a
port is its falling slew alone (33.0 ps where the rising edge has 37.0).

With the report mended (views-2), one reading at a time:

.. list-table:: Pessimism at SS, Liberty less sign-off, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - reading
     - ``scan_in[9]`` setup
     - ``apb_pwdata`` setup
     - ``act_in_data`` hold
   * - views-1
     - -0.9
     - -0.5 to +1.9
     - +0.8 to +5.3
   * - capture at the early pin arrival
     - +1.8
     - +2.2 to +4.7
     - +0.8 to +5.3
   * - and at the early clock slew
     - +2.3
     - +2.7 to +5.1
     - +0.8 to +5.3
   * - and each table at its own edge's slew (views-2)
     - +3.6
     - +2.9 to +4.5
     - -0.1 to +3.7

The last reading uncovered a residue in the model itself. Hold tables fall
with the data slew, and ``act_in_data[19]``'s rising slew is 57 ps where its
falling slew is 48, so its hold, read at the right slew, lay 0.1 ps below
sign-off after the guard. The cause is the wire behind the input pin. The
model's session drives the pin with an ideal ramp, which the wire degrades
before the first cell (from 57 to 80 ps). Sign-off's timer drives it through the
driving cell, whose delay takes in the wire and whose slew reaches the
first load nearly whole. Sign-off::

      11.645   56.946   25.981  439.801 ^ act_in_data[19] (in)
               63.221    0.000  439.801 ^ hold99297/A (HB3xp67_ASAP7_75t_R)
       0.347   22.215   68.751  508.552 ^ hold99297/Y (HB3xp67_ASAP7_75t_R)

The model's session at the same slews::

      11.645   56.946    0.000  394.810 ^ act_in_data[19] (in)
               80.154    6.955  401.765 ^ hold99297/A (HB3xp67_ASAP7_75t_R)
       0.347   22.400   75.001  476.766 ^ hold99297/Y (HB3xp67_ASAP7_75t_R)

The delay cell took 6.3 ps more, and the wire shift took off 9.4 ps, the
wire as the timer splits it with a driving cell, where the model holds
7.0 ps. The data path was 3.9 ps too slow, so the hold came out 3.9 ps short
before the guard. The same happens at every long pin wire, and on this
layout it gave the lowest holds before the mend: ``wgt_in_data`` at the top
(+0.4 ps) and ``scan_in[1]`` at the tile (+0.6 ps, a 6.4 ps wire). The
tile's layout is release 1.0.1's, so its figures are handoff-6's, and its
share of handoff-6's 2.6 ps residue is that hold and the setup of
``scan_in[0]`` at FF (+0.5 ps, of which the capture arrival took 1.3 ps).

A third part was found on the way. The model's setup tables lie below its
own session's timer, at the grid points of the tables, by up to 2.0 ps at
the top's SS (1.2 ps at ``scan_in[9]``), most where the pin wire is long,
while its hold tables agree within 0.01 ps. It partly offset the pin wire on
setup. Its cause inside the model writer was not traced.

Fix
---

- ``scripts/port_paths.tcl`` writes each clock's early and late arrival and
  rising slew at its pin, as sign-off's timer gives them at the clock's
  first loads, and each input's slews by edge.
  ``scripts/port_timing.py`` counts setup from the early arrival, hold and
  the latest clock to output from the late one, reads each check table at
  its own edge's slew and each delay table at the edge that the arc's sense
  gives. It no longer reads the clock pins from sign-off's reports, and it
  fails where a session has no clock pin line (a new failing case in
  ``make check-views-cases``).
- ``flow/lib/handoff.tcl`` puts the driving cells back in both modes and
  measures each input's setup and hold as sign-off counts them: by data
  edge, from the first load to the clock's first loads, without
  uncertainty, with the driving cells' slews.
  ``scripts/finish_liberty.py`` moves each check table by a constant so
  that it gives that figure at those slews, then adds the guard. A check
  without a figure (the ``scan_en`` arcs, unclocked in function) keeps the
  wire shift, and so do the delay arcs, the clock tree paths and the reset
  arcs. The largest move against the wire shift was 3.7 ps at the top's SS
  and 2.6 ps at the tile's.

The guard stays at 3 ps. Before it, views-3 lies at most 0.2 ps on the
optimistic side of sign-off in the checks, which is the difference between
the router's timer and sign-off's at the driving cells, and 0.5 ps in the
delay arcs (the tile's ``scan_out[0]``).

Results
-------

.. list-table:: Pessimism by level, mode and corner, in ps (checks / delay arcs)
   :header-rows: 1
   :widths: 22 39 39

   * - level and mode
     - views-1
     - views-3
   * - tile, function, SS
     - +0.6 to +4.0 / +2.6 to +3.9
     - +2.9 to +3.3 / +2.5 to +3.9
   * - tile, function, FF
     - +0.5 to +4.1 / +2.5 to +3.5
     - +3.0 to +3.4 / +2.5 to +3.5
   * - tile, shift, SS
     - +0.6 to +3.2 / +2.6 to +3.9
     - +2.9 to +3.1 / +2.5 to +3.9
   * - tile, shift, FF
     - +0.5 to +4.1 / +2.5 to +3.5
     - +3.0 to +3.4 / +2.5 to +3.5
   * - top, function, SS
     - -0.9 to +18.6 / +2.4 to +15.8
     - +2.8 to +18.4 / +2.8 to +15.8
   * - top, function, FF
     - +1.0 to +10.4 / +2.9 to +9.1
     - +2.9 to +10.5 / +2.9 to +9.1
   * - top, shift, SS
     - -0.9 to +3.5 / +3.0 to +4.3
     - +2.9 to +3.1 / +3.0 to +4.3
   * - top, shift, FF
     - +1.2 to +3.6 / +2.9 to +3.6
     - +2.9 to +3.1 / +2.9 to +3.5

.. list-table:: Groups of the top, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - views-1
     - views-2
     - views-3
   * - ``scan_in[9]`` setup, SS, function and shift
     - -0.9
     - +3.6
     - +2.9
   * - ``apb_pwdata`` setup, SS
     - -0.5 to +1.9
     - +2.9 to +4.5
     - +3.0 to +4.7
   * - ``act_in_data`` hold, SS
     - +0.8 to +5.3
     - -0.1 to +3.7
     - +2.9 to +4.3
   * - ``wgt_in_data`` hold, SS
     - +0.4 to +3.9
     - +0.4 to +3.0
     - +2.9 to +3.1
   * - ``apb_penable``, ``apb_psel``, ``apb_pwrite`` hold, SS
     - +9.2
     - +9.2
     - +9.0
   * - ``apb_paddr`` hold, SS
     - +9.2 to +11.7
     - +9.1 to +11.7
     - +8.9 to +11.5
   * - ``apb_pwdata`` hold, SS / FF
     - +3.3 to +18.6 / +2.7 to +10.4
     - +3.2 to +18.6 / +2.8 to +10.4
     - +3.4 to +18.4 / +3.1 to +10.5

Views-3 read back clean and leaves the top on the five APB groups beyond the
band on the safe side, the same five as handoff-8::

    gemm_tile views: 0 failed
    gemm_unit views: 0 failed
    PASS  port_timing gemm_tile: 1684 port figures within -0.01 to +10 ps of sign-off
    FAIL  port_timing gemm_unit: 5 groups outside the band or unread: func SS apb_paddr hold, func SS apb_prdata clock to output earliest, func SS apb_prdata input to output latest, func SS apb_pwdata hold, func FF apb_pwdata hold

These are the holds where the router's timer takes faster arcs through the
APB logic's complex gates than sign-off's timer (handoff-6). The checks now
carry that difference whole, 6.0 ps at ``apb_penable`` and up to 15.4 ps at
``apb_pwdata``, since they are measured in the router's timer. The models as
written still fail, as they must (tile 68 groups, top 174), and
``make check-views-cases`` passes with every case failing as it should. The
finishing log of the top at SS::

    finish_liberty gemm_unit_slow.lib: ... 420 hold_rising measured, 3.70028 largest move from the wire shift, ... 420 setup_rising measured

The reset arcs keep their tables. Read now at the early clock slew and at
each edge's slew, the recovery of ``presetn`` against ``pclk`` at SS reads
-34.5 ps (-35.1 in handoff-8) and ``rst_n``'s removal against ``clk``
146.3 ps (145.8).

Not checked
-----------

- A check table is exact at the slews of the constraints' ``BUFx4`` drivers
  and keeps the model's slope elsewhere, where the ramp at the pin still
  shapes it. A chip that drives the pins with a slower edge than that was
  not compared.
- The reset arcs, the ``scan_en`` arcs and the clock tree paths keep the
  wire shift. None has a sign-off figure, and the pin wire's effect on them
  was not measured.
- The cause of the model writer's setup tables lying up to 2.0 ps below its
  own timer.
- The builds of handoff-6 and handoff-7 were not read again. The tile's
  figures are handoff-6's, since its layout is unchanged.
- The Datasheet's and Integration notes' figures move with these views
  (``scan_in[9]`` setup at SS from 137.1 to 138.2 ps, ``act_in_data`` hold
  from 367.0 to 367.1 ps) and were not updated here.
- The guard could come down to about 1 ps on this data, which would also
  bring ``apb_paddr`` hold at SS and ``apb_pwdata`` hold at FF into the
  band. It was left at 3 ps.
