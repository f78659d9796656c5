Integration notes
=================

``gemm_unit`` is placed on the chip as one hard macro with two clocks,
``clk`` for the datapath and ``pclk`` for APB, and a supply mesh that ends in
M9 straps. These notes give what the chip's floorplan, clock tree, power grid
and timing must provide. The figures are those of the sign-off run of both
levels, top-35 on tile-14, and of the hand-off views written from their
databases (handoff-5, ``runs/handoff.rst``). Each table names its run.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``
from the level's final routed database (``13_eco`` for the top, ``12_droute``
for the tile), and ``make check-views`` reads them back. Nothing in that
folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``gemm_unit.gds``
     - the layout with the tile's GDS merged in, the SRAMs as empty cells
   * - ``gemm_unit.lef``
     - the abstract with outline and pins, M1 to M8 obstructed over the
       whole die and M9 open but for the supply straps
   * - ``gemm_unit.v``
     - netlist without fill, tap and decap cells
   * - ``gemm_unit_physical.v``
     - netlist with all cells and the supply connections
   * - ``gemm_unit_slow.lib``, ``gemm_unit_fast.lib``
     - timing model at SS and at FF, each written in a separate session
   * - ``gemm_unit_slow.spef``, ``gemm_unit_fast.spef``
     - extracted wiring, from the platform's extraction rules
   * - ``gemm_unit_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the constraints of each mode, written out for the final database
   * - ``port_timing_SS.txt``, ``port_timing_FF.txt``
     - the Liberty against the sign-off run (``make report-port-timing``)

The timing models are written from the function constraints without their
``set_driving_cell`` lines, because the model would otherwise count the
driving cell into every arc. ``scan_en`` and ``test_mode`` are left free, as
in the flow, so that the scan ports carry arcs. The platform's rules hold one
RC corner, so the two SPEF files give every net the same total capacitance.
In handoff-5 the top's files differ in 63 lines, which lie in the resistor
networks of five nets to scan enable pins, and the tile's do not differ. The
tile's views stand in
``build/handoff/gemm_tile`` in the same form.

Each mode's SDC is the project's ``constraints/gemm_unit/MODE.sdc`` read on
the final database with extracted wires and written out with ``write_sdc``.
The port budgets there name one reference register for each clock
(``-reference_pin``), the one that the flow finds nearest the mean arrival
at SS, so the file reads without the sign-off procedures. Times are in ps and
loads in fF, the units of the ASAP7 libraries, and the file carries no
``set_units`` line.

.. list-table:: Reference register of ``clk``, arrivals from top-35's sign-off run
   :header-rows: 1
   :widths: 28 44 28

   * - where
     - register
     - arrival without derates, SS / FF (ps)
   * - written SDCs (handoff-5)
     - ``u_drain.skid_data_q[66]``
     - 441.6 / 273.7
   * - sign-off at SS (top-35)
     - ``u_accumulator.g_group[7].g_lane[3].a2_sum_q[20]``
     - 440.1 / 271.3
   * - sign-off at FF (top-35)
     - ``u_accumulator.g_group[6].g_lane[2].a1_old_q[10]``
     - 439.2 / 273.2

The written register arrives 1.4 ps after sign-off's at SS and 0.6 ps
after it at FF. For ``pclk`` the written SDCs name
``u_control.u_apb.selftest_result_q[13]``, within 0.2 ps of sign-off's
registers at both corners.

Pins
----

All signal pins are on the die edge, 32 nm wide and 69 nm deep, except
``clk``, which is 0.4 um deep. The ports are given in the Interface document
(section Top ports).

.. list-table:: Pins in the handoff-5 LEF of top-35
   :header-rows: 1
   :widths: 26 10 8 56

   * - ports
     - edge
     - layer
     - position (um, from the lower left corner of the die)
   * - ``act_in_*``
     - south
     - M7
     - x 139.33 to 182.11
   * - ``wgt_in_*``
     - south
     - M7
     - x 205.89 to 225.89
   * - ``res_out_*``
     - north
     - M7
     - x 180.29 to 223.84
   * - ``clk``
     - north
     - M7
     - x 367.81 to 367.84, at the northeast corner
   * - APB, ``done``, ``pclk``, ``rst_n``, ``presetn``
     - west
     - M6
     - y 69.95 to 172.00
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M6
     - y 68.67 to 173.02
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps running north to south (Power grid below)

The operand pins sit within 46 um of the middle of the south edge and the
result pins within 40 um of the middle of the north edge, on M7, which
crosses the tiles. The west pins face the west end of the SRAM spine. No
pin is on the east edge.

Clocks
------

``clk`` enters on M7 at the northeast corner. The top's tree is a designed
trunk and H-tree with the tree builder below its taps (Physical design flow,
section Top tree), and it reaches 6,639 clock pins: the top's 6,611
registers, the twenty SRAMs and the eight tiles, whose own trees add about
124 ps at SS (tile-14). ``pclk`` enters on the west edge and reaches only
the APB registers of the control block.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean register clock arrival, top-35 sign-off run
     - 440.1
     - 332.8
     - 273.2
   * - ``clk``, clock tree path in the Liberty, early / late, handoff-5
     - 401.3 / 544.0
     -
     - 248.4 / 344.4
   * - ``clk``, port skew, top-35 sign-off run (limit 34)
     - 28.6
     - 19.8
     - 15.4
   * - ``pclk``, mean register clock arrival, top-35 sign-off run
     - 60.1
     - 44.4
     - 36.1
   * - ``pclk``, clock tree path in the Liberty, early / late, handoff-5
     - 56.7 / 61.4
     -
     - 32.2 / 36.4

The Liberty figures are read at the sign-off run's clock pin slews (45.2 ps
for ``clk`` and 22.0 ps for ``pclk`` at SS, 21.5 and 11.2 ps at FF). Timed
flat over both levels (``make check-flat-clock`` on top-35 and tile-14), the
insertion of ``clk`` at its registers is 547.3 ps and the skew 112.2 ps at
SS, against limits of 640 and 120 ps.

The port budgets below count from the mean clock arrival of the block's
registers. The chip's tree must therefore balance the ``clk`` pin of the
block against its neighbours' registers by the insertion of the block: a
neighbour register is meant to be clocked together with the registers
inside, about 440 ps after the edge at the ``clk`` pin at SS (top-35). We
recommend balancing to the Liberty's clock tree path, which the chip's
timing reads from the model. ``pclk`` needs the same at about 60 ps, and with the 4 ns APB
budgets it is not critical.

Port budgets
------------

The budgets come from the Specification (section Clocks, resets and modes)
and the Physical design flow notes (section Port budgets), and sign-off times
the block against them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - budget
     - what it leaves to the neighbour
   * - ``act_in_valid``, ``act_in_data``, ``wgt_in_valid``,
       ``wgt_in_data``, ``res_out_ready``
     - input 300 ps
     - its register's clock to output and the wire, at most 300 ps after the
       common clock arrival, and no earlier than that arrival (minimum 0)
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_valid``,
       ``res_out_data``
     - output 340 ps
     - 340 ps of wire and logic before its register, its setup included,
       and a hold requirement of 0 at the common clock arrival
   * - APB in and out, ``done``
     - 4 ns each way
     - 40 % of the 10 ns period on each side
   * - ``scan_in``, ``scan_out``
     - 100 ps (function, self-test), 1 ns (shift)
     - the tester's 1 ns each way in shift
   * - ``rst_n``, ``presetn``
     - 600 ps from the pin to the synchronizers
     - asynchronous assertion, no hold
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R``
     - a driver of that strength or stronger at the pin
   * - every output
     - 4 fF load
     - a short wire to the next buffer

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` follow ``apb_paddr``
within the cycle, so the APB master sees a path through the block from its
address to the read data: up to 553.1 ps in the Liberty at SS (handoff-5).
With 4 ns each way, sign-off reads 1.40 ns of slack on the worst of them
(``apb_paddr[9]`` to ``apb_pslverr``, top-35).

The chip integration times the block against its Liberty. We compared the
top's Liberty with the worst path of each port in top-35's sign-off run
(``make report-port-timing``, handoff-5). Both figures are counted from the
pins, and the Liberty tables are read at the sign-off run's clock pin slews,
20 ps of data slew and 4 fF. The sign-off figures leave out the 20 ps setup
uncertainty.

.. list-table:: Liberty less sign-off, in ps (handoff-5 on top-35)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - ports
     - figure
     - clock
     - SS
     - FF
   * - ``act_in_*``, ``wgt_in_*``, ``res_out_ready``
     - setup
     - ``clk``
     - -40.8 to -9.9
     - -16.8 to -2.2
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - ``clk``
     - -35.3 to -2.6
     - -12.5 to +0.6
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - ``clk``
     - -39.1 to -17.3
     - -26.0 to -10.1
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - ``clk``
     - -38.5 to -18.0
     - -24.9 to -12.4
   * - ``apb_paddr`` (the one bit with a sign-off path)
     - setup
     - ``pclk``
     - +7.0
     - +6.0
   * - ``scan_in[9]``
     - setup
     - ``pclk``
     - -15.0
     - -1.4
   * - ``done``, ``scan_out[9]``
     - clock to output
     - ``pclk``
     - -14.7
     - -9.7 to -7.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - ``pclk``
     - -31.5 to -15.9
     - -12.1 to -4.3

A negative difference means that the Liberty is more optimistic than
sign-off. At SS it is so on every compared port but ``apb_paddr``, and at FF
on every one but ``apb_paddr`` and ``scan_in[1]``, by at most 7.0 ps the
other way. 566 ports were compared at each corner. ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_pwdata`` and 11 bits of ``apb_paddr``
have no path of their own in the sign-off run, since another start point is
worse at each of their endpoints, and so they were not compared.

The differences have the size of the 5 % late derate on sign-off's paths
(35 to 40 ps on ``clk`` paths of 700 to 800 ps from the pin), which the
Liberty's clock to output arcs do not carry (handoff-1), and at the inputs
sign-off also counts the ``BUFx4_ASAP7_75t_R`` driving cell at each data
pin, which the model leaves to the chip. Until the views carry the derate,
the chip should add to each Liberty figure the worst difference of its row
above, at most 40.8 ps at SS and 26.0 ps at FF, to see what sign-off sees.
Hold was not compared.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB domain.
Each is asserted asynchronously and released through a two-stage
synchronizer in its domain, so both clocks must run for a release to take
effect. They may be asserted at any time, for any length and in any order
(Interface, section Resets).

- ``rst_n`` alone aborts the running and the pending job and a self-test,
  with no end event, marks all banks empty, and holds ``act_in_ready``,
  ``wgt_in_ready`` and ``res_out_valid`` low from the assertion until the
  synchronizer releases. APB keeps answering and the registers keep their
  values. ``STATUS.CORE_RESET`` reads 1 until four ``pclk`` edges after the
  release.
- ``presetn`` alone holds ``apb_pready`` low until its synchronizer releases
  and returns the registers to their reset values. A running job continues,
  and its end still sets ``DONE``. A running self-test also continues, but
  its end sets neither ``DONE`` nor ``SELFTEST_VALID``.

At power-up we recommend asserting both with both clocks running and
releasing them in either order. Software must then wait for
``STATUS.CORE_RESET`` to read 0 before it starts a job or a self-test, since
a start is refused while it is 1.

Power grid
----------

The block is fed from its M9 straps, which are its ``VDD`` and ``VSS`` pins,
and the chip's bumps land on them from the Pad layer above. Below them, M8
straps run east to west across the whole die, tile rows included. Inside, M1
and M2 carry the rails, M2 to M7 the signals, and M5 straps join the rails
to the mesh and reach the SRAMs, with straps of their own over the two
exponent SRAMs. Over each tile column, M7 landing straps meet the M8 mesh and
carry the via stacks down to the tiles' M6 straps (Physical design flow,
section Power grid plan). M8 and M9 carry the mesh only.

.. list-table:: Grid of top-35 and the bump model of its sign-off run
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - M9 straps, each net
     - 59 over the full height, 1.8 um wide at a 6.25 um pitch
   * - first M9 strap
     - ``VSS`` centred at x = 2.54 um, ``VDD`` 3.125 um east of it
   * - M8 straps, each net
     - 38 over the full width, 0.544 um wide at a 6.25 um pitch
   * - M7 landing straps over the tiles
     - 0.16 um wide, at the 6.25 um pitch of the M9 straps
   * - bump grid, each rail
     - 50 um pitch, 35 bumps, ``VDD`` at x = 22.396 + 50 i um and
       y = 7.785 + 50 j um (i from 0 to 6, j from 0 to 4), ``VSS`` half a
       pitch further in x and in y
   * - feed in the model
     - a 20 um square pad a bump, joined to every M9 strap of its net under
       it at points 2 um apart, 1,113 points a rail
       (``scripts/bump_sources.py``)
   * - static drop at the top, limit 2.5 % (estimate)
     - 2.241 % on ``VDD``, 2.193 % on ``VSS``
   * - summed with the tile (0.260 %), limit 3 % (estimate)
     - 2.501 % on ``VDD``

No pad size was given for the bumps, so the model takes a 20 um pad, a usual
micro-bump pad at a 50 um pitch. The chip's bump pads must join at least the
M9 straps of their net that such a pad covers, three for each bump. Fed at
one point a bump instead, the same grid read 3.9 % (ir-18, Physical design
flow, section Static drop). The worst points are the accumulator SRAMs at the two ends of the spine.

Halos and keep-outs
-------------------

- The abstract obstructs M1 to M8 over the whole die, so the chip may
  neither place cells nor route on these layers inside the outline.
- M9 is open between the supply straps. The block puts no signal there.
- Chip wiring reaches the pins from outside the die: M7 from the north and
  south, M6 from the west. The chip should keep a routing channel free in
  front of each pin group over the spans of the Pins table.
- Inside the block the core is 0.54 um from the die edge, and no cell stands
  nearer the edge than that. The chip needs no halo for the block's sake
  beyond its spacing rules.

Scan and test mode
------------------

The block has ten scan chains. ``scan_en`` selects shift in all chains and
is the test enable of all clock gates. ``test_mode`` is held high in the test
modes and low in function. Both are static in function and self-test, and
the chip must hold them by case analysis there, as the mode constraints do.
The Liberty gives ``scan_en`` arcs, since the model is written with it free,
and ``test_mode`` none.

.. list-table:: Chains of top-35 (``make check-scan-gemm_unit SCAN_STAGE=13_eco``)
   :header-rows: 1
   :widths: 20 15 20 45

   * - chain
     - clock
     - flops
     - path
   * - 0 to 7
     - ``clk``
     - 2,590 each
     - ``scan_in[i]``, ``u_tile<i>`` chains 0 and 1 (1,049 each), 492 top
       flops, ``scan_out[i]``
   * - 8
     - ``clk``
     - 2,591
     - the rest of the top's core flops
   * - 9
     - ``pclk``
     - 66
     - the APB registers

The tile chains come first, so each tile's ``scan_in[0]`` keeps the driver
that synthesis gave it. The top flops next to the scan ports are ungated
flops, since the flops at a port count as port registers, which sign-off
holds near the mean clock arrival.

Every scan flop inverts, since its link leaves at ``QN``. Chain 8 has an odd
count of inversions and gives out the shifted bit inverted, and the others
keep its polarity. The shift simulation on the routed netlist passed on all
ten chains. No chain mixes clocks, so no lockup latch is needed, and the
synchronizer flops are on no chain.

Shift runs at 200 MHz (5 ns) on both clocks. The unload of one pattern
overlaps the load of the next, and ``scan_en`` must change with the clocks
stopped, since no path times it. A pattern therefore takes the longest chain,
one capture cycle and an idle period on each side of the capture, and a test
of N patterns takes N x 2,594 + 2,591 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, top-35
     - value
   * - longest chain
     - 2,591 flops
   * - cycles a pattern
     - 2,594
   * - time a pattern at 200 MHz
     - 12.97 us

Self-test
---------

The self-test runs March C- over all twenty SRAMs at core speed, once for
each of eight data backgrounds (Interface, section Self-test):

1. Wait for ``STATUS.CORE_RESET`` and ``STATUS.BUSY`` to read 0. A self-test
   start is refused otherwise.
2. Write ``CTRL.SELFTEST = 1``. ``STATUS.SELFTEST_RUN`` and ``BUSY`` read 1,
   and both operand readies stay low for the whole test.
3. Wait for ``STATUS.DONE``, or for the ``done`` pin. The engine takes
   20,492 ``clk`` cycles, 13.93 us at 680 ps, and the ``done`` pin rises
   20,530 cycles after the start write (bench ``+test=selftest``, top-35
   sign-off run).
4. Read ``STATUS.SELFTEST_VALID`` and ``SELFTEST_FAIL``, and
   ``SELFTEST_RESULT`` for the failing macros, one bit each in the order of
   the memory table (Specification, section Memories). Write 1 to ``DONE``
   to clear it.

A self-test destroys the stored operands and sums, and all banks are empty
after it. A core reset during the test aborts it without an end event.

Open items
----------

The top has one open item, its placed utilization, which is also the only
entry of ``signoff/pending``. The outline (369.792 x 240.57 um) is locked.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - state
     - run
   * - utilization
     - the placed top fills 68.4 % of its rows against 62 % and a band to
       66 %. Three attempts did not bring it into the band
       (``runs/top_utilization.rst``)
     - top-35 (``make check-floorplan``), util-1 to util-3

The structure check on ``scan_out[0]`` and ``scan_out[1]``, open in top-33,
passes in top-35, and so does the flat skew of ``clk`` (112.2 ps against
120 ps, Clocks above).

Further limits of these figures:

- The Liberty is up to 40.8 ps more optimistic than sign-off at SS (Port
  budgets above), and hold was not compared (handoff-5).

- Figures that touch the SRAMs rest on their typical-only view and are
  estimates, power and IR drop among them.
- Power in self-test and scan shift was not measured.
- The written SDCs carry one reference register for each clock at every
  corner (Hand-off views above).
- The platform has no layout for the SRAMs, so the hand-off GDS holds the
  twenty macros as empty cells, which the chip's GDS must fill.
