Integration notes
=================

``gemm_unit`` is placed on the chip as one hard macro with two clocks,
``clk`` for the datapath and ``pclk`` for APB, and a supply mesh that ends in
M9 straps. These notes give what the chip's floorplan, clock tree, power grid
and timing must provide. The figures are those of the last full sign-off
runs, top-27 and tile-14, and of the hand-off views written from their
databases (handoff-3, ``runs/handoff.rst``). Each table names its run.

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
RC corner, so the two SPEF files differ only in a few small values (38 lines
of the top's and none of the tile's in handoff-3). The tile's views stand in
``build/handoff/gemm_tile`` in the same form.

Each mode's SDC is the project's ``constraints/gemm_unit/MODE.sdc`` read on
the final database with extracted wires and written out with ``write_sdc``.
The port budgets there name one reference register for each clock
(``-reference_pin``), the one that the flow finds nearest the mean arrival
at SS, so the file no longer needs the sign-off helper. Times are in ps and
loads in fF, the units of the ASAP7 libraries, and the file carries no
``set_units`` line.

.. list-table:: Reference register of ``clk``, arrivals from top-27's sign-off run
   :header-rows: 1
   :widths: 28 44 28

   * - where
     - register
     - arrival without derates, SS / FF (ps)
   * - written SDCs (handoff-3)
     - ``u_drain.g_pair[1].d1_word_q[122]``
     - 441.8 / 270.1
   * - sign-off at SS (top-27)
     - ``u_drain.g_pair[1].d1_word_q[63]``
     - 442.3 / 270.6
   * - sign-off at FF (top-27)
     - ``u_accumulator.g_group[3].g_lane[1].a2_sum_q[5]``
     - 446.4 / 274.0

The written register arrives 0.5 ps before sign-off's at SS and 3.9 ps
before it at FF. For ``pclk`` the written SDCs name
``u_control.u_apb.held_blocks_q[5]``, within 0.1 ps of sign-off's register
at both corners.

Pins
----

All signal pins are on the die edge, 32 nm wide and 69 nm deep, except
``clk``, which is 0.4 um deep. The ports are given in the Interface document
(section Top ports).

.. list-table:: Pins in the handoff-3 LEF of top-27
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
   * - ``clk``, mean register clock arrival, top-27 sign-off run
     - 442.3
     - 334.1
     - 274.0
   * - ``clk``, clock tree path in the Liberty, early / late, handoff-3
     - 398.5 / 543.0
     -
     - 247.8 / 343.0
   * - ``clk``, port skew, top-27 sign-off run (limit 34)
     - 45.3
     - 31.9
     - 25.1
   * - ``pclk``, mean register clock arrival, top-27 sign-off run
     - 61.7
     - 45.5
     - 36.9
   * - ``pclk``, clock tree path in the Liberty, early / late, handoff-3
     - 57.9 / 62.1
     -
     - 33.4 / 36.8

The Liberty figures are read at the sign-off run's clock pin slews (44.7 ps
for ``clk`` and 24.3 ps for ``pclk`` at SS, 21.4 and 12.4 ps at FF). The
flat clock check over both levels stops on top-27 (Open items), so no flat
insertion or spread is given for it.

The port budgets below count from the mean clock arrival of the block's
registers. The chip's tree must therefore balance the ``clk`` pin of the
block against its neighbours' registers by the insertion of the block: a
neighbour register is meant to be clocked together with the registers
inside, about 442 ps after the edge at the ``clk`` pin at SS. We recommend
balancing to the Liberty's clock tree path, which the chip's timing reads
from the model. ``pclk`` needs the same at about 62 ps, and with the 4 ns APB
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
address to the read data: up to 545.9 ps in the Liberty at SS (handoff-3).
With 4 ns each way, sign-off reads 1.40 ns of slack on the worst of them
(``apb_paddr[9]`` to ``apb_pslverr``, top-27).

The chip integration times the block against its Liberty. We compared the
top's Liberty with the worst path of each port in top-27's sign-off run
(``make report-port-timing``, handoff-3). Both figures are counted from the
pins, and the Liberty tables are read at the sign-off run's clock pin slews,
20 ps of data slew and 4 fF. The sign-off figures leave out the 20 ps setup
uncertainty.

.. list-table:: Liberty less sign-off, in ps (handoff-3 on top-27)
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
     - -46.1 to -4.0
     - -17.4 to +0.6
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - ``clk``
     - -37.0 to -4.9
     - -11.3 to +2.4
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - ``clk``
     - -40.2 to -21.9
     - -26.4 to -12.6
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - ``clk``
     - -53.0 to -27.8
     - -35.7 to -13.2
   * - ``apb_paddr[9]`` (the one bit with a sign-off path)
     - setup
     - ``pclk``
     - +6.8
     - +5.6
   * - ``scan_in[9]``
     - setup
     - ``pclk``
     - -41.1
     - -13.9
   * - ``done``, ``scan_out[9]``
     - clock to output
     - ``pclk``
     - -17.2 to -16.2
     - -8.9 to -7.8
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - ``pclk``
     - -32.0 to -17.6
     - -12.5 to -5.1

A negative difference means that the Liberty is more optimistic than
sign-off. At SS it is so on every compared port but ``apb_paddr[9]``, and at
FF also but some bits of ``act_in_data`` and ``wgt_in_data`` and
``scan_in[1]`` and ``[4]``, by at most 6.8 ps the other way. 566 ports
were compared at each corner. ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata`` and 11 bits of ``apb_paddr`` have no path of their own in the
sign-off run, since another start point is worse at each of their endpoints,
and so they were not compared.

On top-21's model the clock to output arcs carried no derate (handoff-1).
The 5 % late derate on top-27's paths of 700 to 960 ps from the pin comes to
35 to 48 ps, the size of the clock to output differences, which were not
traced further. At the inputs, sign-off also counts
the delay of the ``BUFx4_ASAP7_75t_R`` driving cell at each data pin into
the path, which the model leaves to the chip. Until the views carry the
derate, the chip should add to each Liberty figure the worst difference of
its row above, which is at most 53.0 ps at SS and 35.7 ps at FF, to see
what sign-off sees. Hold was not compared.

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
and the chip's bumps land on them from the Pad layer above. M8 straps of the
same width and pitch run east to west below them and stop at the tiles'
halos. Inside, M1 and M2 carry the rails, M2 to M7 the signals, M5 straps
join the rails to the mesh and reach the SRAMs, and via stacks reach the
tiles' M6 straps (Physical design flow, section Power grid plan). M8 and M9
carry the mesh only.

.. list-table:: Grid of top-27 and the bump model of its sign-off run
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - M9 straps, each net
     - 59 over the full height, 0.544 um wide at a 6.25 um pitch
   * - first strap
     - ``VSS`` at x = 3.268 um, ``VDD`` 1.088 um east of it
   * - bump grid, each rail
     - 50 um pitch, 35 bumps, ``VDD`` at x = 22.396 + 50 i um and
       y = 7.785 + 50 j um (i from 0 to 6, j from 0 to 4), ``VSS`` half a
       pitch further in x and in y
   * - feed in the model
     - one point a bump on the nearest strap of its net, no pad width
   * - static drop at the top, limit 2.5 %
     - 18.106 % on ``VDD``, 16.949 % on ``VSS``
   * - summed with the tile (0.260 %), limit 3 %
     - 18.366 % on ``VDD``

With one point a bump, each bump's current enters a single 0.544 um strap,
and in the tile rows only single M9 straps reach the channels and edge
strips, so the top drops seven times its share. The worst cells are at the
middle of the south edge. The grid is open, and the grids tried against
this bump model are in ``runs/power_grid.rst``.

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

.. list-table:: Chains of top-27 (``make check-scan-gemm_unit SCAN_STAGE=13_eco``)
   :header-rows: 1
   :widths: 20 15 20 45

   * - chain
     - clock
     - flops
     - path
   * - 0 to 7
     - ``clk``
     - 2,590 each
     - ``scan_in[i]``, 492 top flops, ``u_tile<i>`` chains 0 and 1
       (1,049 each), ``scan_out[i]``
   * - 8
     - ``clk``
     - 2,591
     - the rest of the top's core flops
   * - 9
     - ``pclk``
     - 66
     - the APB registers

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

   * - figure, top-27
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
   20,529 or 20,530 cycles after the start write (bench ``+test=selftest``,
   top-27 sign-off run).
4. Read ``STATUS.SELFTEST_VALID`` and ``SELFTEST_FAIL``, and
   ``SELFTEST_RESULT`` for the failing macros, one bit each in the order of
   the memory table (Specification, section Memories). Write 1 to ``DONE``
   to clear it.

A self-test destroys the stored operands and sums, and all banks are empty
after it. A core reset during the test aborts it without an end event.

Open items
----------

The top's open items are listed in ``signoff/pending``. Those that concern
the chip:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - state
     - run
   * - static drop
     - 18.106 % on ``VDD`` and 16.949 % on ``VSS`` at the top against 2.5 %,
       18.366 % summed against 3 % (Power grid above)
     - top-27, tile-14
   * - port skew of ``clk``
     - 45.3 ps at SS against 34 ps. 164 of 698 port registers lie off the
       mean arrival, since the designed tree clocks the input registers
       early (``u_loader.s1_data_q[24]`` at 397 ps against a mean of 442 ps)
     - top-27
   * - tile scan inputs
     - the balanced stitch drives each tile's ``scan_in[0]`` from the last
       flop of a top segment, so sign-off's equivalence and RTL checks count
       8 of 5,060 macro inputs as changed. The project's own proof ties these
       pins low and passes
     - top-27
   * - flat checks
     - the flat timing and flat clock checks over both levels count 29 tile
       instances where 8 stand and stop, so no flat figure is given
     - top-27
   * - utilization
     - the placed top fills 68.1 % of its rows against 62 % and a band to
       66 %
     - top-26, top-27
   * - Liberty against sign-off
     - up to 53.0 ps more optimistic at SS (Port budgets above). Hold was
       not compared
     - handoff-3

Further limits of these figures:

- Figures that touch the SRAMs rest on their typical-only view and are
  estimates, power and IR drop among them.
- Power in self-test and scan shift was not measured.
- The written SDCs carry one reference register for each clock at every
  corner (Hand-off views above).
- The platform has no layout for the SRAMs, so the hand-off GDS holds the
  twenty macros as empty cells, which the chip's GDS must fill.
