Integration notes
=================

``gemm_unit`` is placed on the chip as one hard macro with two clocks,
``clk`` for the datapath and ``pclk`` for APB, and a supply mesh that ends in
M9 straps. These notes give what the chip's floorplan, clock tree, power grid
and timing must provide. The figures are those of top-21 and tile-13 and of
the hand-off views written from their databases (handoff-1,
``runs/handoff.rst``). They will be renewed after the final runs.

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
RC corner, so the two SPEF files differ only in the last digit of a few
resistances (one line of the top's, 23 of the tile's). The tile's views stand
in ``build/handoff/gemm_tile`` in the same form.

Each mode's SDC is the project's ``constraints/gemm_unit/MODE.sdc`` read on
the final database with extracted wires and written out with ``write_sdc``.
The port budgets there name the reference register that the slow corner
gives (``-reference_pin``), so the file no longer needs the sign-off helper.
Times are in ps and loads in fF, the units of the ASAP7 libraries, and the
file carries no ``set_units`` line. At FF the sign-off run takes another
reference register (``u_drain.g_pair[5].d1_word_q[119]``). The difference
between the two registers' arrivals at FF was not measured.

Pins
----

All signal pins are on the die edge, 32 nm wide. The ports are
given in the Interface document (section Top ports).

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - ports
     - edge
     - layer
     - position (um, from the lower left corner of the die)
   * - ``act_in_*``
     - south
     - M7
     - x 128.32 to 165.98
   * - ``wgt_in_*``
     - south
     - M7
     - x 202.56 to 225.38
   * - ``res_out_*``
     - north
     - M7
     - x 171.58 to 206.56
   * - ``clk``
     - north
     - M7
     - x 367.81 to 367.84, 0.4 um deep, at the northeast corner
   * - APB, ``done``, ``pclk``, ``rst_n``, ``presetn``
     - west
     - M6
     - y 69.95 to 171.23
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M6
     - y 68.67 to 173.02
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps running north to south (Power grid below)

The other signal pins are 69 nm deep. The operand pins sit within 60 um of
the middle of the south edge and the result pins within 40 um of the middle
of the north edge, on M7, which crosses the tiles. The west pins face the
west end of the SRAM spine. No pin is on the east edge.

Clocks
------

``clk`` enters on M7 at the northeast corner, and the top's tree spreads from
there to 6,411 sinks behind 39 clock gates: the top's registers, the twenty
SRAMs and the eight tiles (Physical design flow, section Measured trees).
``pclk`` enters on the west edge and reaches only the APB registers of the
control block.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean register clock arrival, sign-off
     - 565.0
     - 401.8
     - 309.5
   * - ``clk``, clock tree path in the Liberty, early / late
     - 545.3 / 621.9
     -
     - 293.3 / 342.7
   * - ``clk``, latest register, both levels flat (cap 640)
     - 633.7
     -
     -
   * - ``clk``, spread of all registers, both levels flat (cap 120)
     - 62.1
     -
     -
   * - ``pclk``, mean register clock arrival, sign-off
     - 84.1
     - 58.8
     - 44.4
   * - ``pclk``, clock tree path in the Liberty, early / late
     - 87.7 / 93.0
     -
     - 42.3 / 45.8

Sign-off figures are from top-21's run, the flat figures from
``make check-flat-clock`` on top-21, and the Liberty figures from handoff-1
at the sign-off run's clock pin slews (36.3 ps for ``clk`` and 21.1 ps for
``pclk`` at SS).

The port budgets below count from the mean clock arrival of the block's
registers. The chip's tree must therefore balance the ``clk`` pin of the
block against its neighbours' registers by the insertion of the block. A
neighbour register is meant to be clocked together with the registers inside,
about 565 ps after the edge at the ``clk`` pin at SS. We recommend balancing
to the Liberty's clock tree path, which the chip's timing reads from the
model. ``pclk`` needs the same at about 84 ps, and with the 4 ns APB budgets
it is not critical.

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
address to the read data: 464.2 to 529.7 ps in the Liberty at SS. With 4 ns
each way, sign-off reads 1.44 ns of slack on the worst of them
(``apb_paddr[9]`` to ``apb_pslverr``).

The chip integration times the block against its Liberty. We compared the
top's Liberty with the worst path of each port in top-21's sign-off run
(``make report-port-timing``). Both figures are counted from the pins, and
the Liberty tables are read at the sign-off run's clock pin slews, 20 ps of
data slew and 4 fF. The sign-off figures leave out the 20 ps setup
uncertainty.

.. list-table:: Liberty less sign-off, in ps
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
     - -38.9 to -4.3
     - -17.9 to -0.3
   * - ``scan_in[0]`` to ``[8]``
     - setup
     - ``clk``
     - -35.7 to +8.3
     - -13.8 to +9.1
   * - ``act_in_ready``, ``wgt_in_ready``, ``res_out_*``
     - clock to output
     - ``clk``
     - -43.1 to -26.3
     - -27.1 to -15.4
   * - ``scan_out[0]`` to ``[8]``
     - clock to output
     - ``clk``
     - -63.3 to -33.1
     - -38.7 to -21.4
   * - ``apb_paddr`` (one port with a sign-off path)
     - setup
     - ``pclk``
     - +18.1
     - +10.8
   * - ``scan_in[9]``
     - setup
     - ``pclk``
     - -24.0
     - -6.2
   * - ``done``, ``scan_out[9]``
     - clock to output
     - ``pclk``
     - -21.6 to -10.8
     - -11.7 to -4.9
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from ``apb_paddr``
     - ``pclk``
     - -20.2 to -12.6
     - -6.3 to -2.5

A negative difference means that the Liberty is more optimistic than
sign-off. At SS it is so on every compared port but ``apb_paddr[9]`` and
``scan_in[2]``, and at FF also but ``scan_in[0]``, ``[1]`` and ``[5]``, by at
most 18.1 ps the other way. ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_pwdata`` and nine bits of ``apb_paddr`` have no path in
the sign-off report, since another start point is worse at each
of their endpoints, and so they were not compared.

The clock to output arcs of the model carry no derate. Written again with
the derates at 1.0, the model's clock to output figures did not change,
while its setup figures moved by about 40 ps. The 5 % late derate on paths
of 770 to 1,040 ps from the pin accounts for 40 to 50 ps of the clock to
output difference, which is 26 to 63 ps, and the rest was not traced. At the
inputs, sign-off also counts the delay of the
``BUFx4_ASAP7_75t_R`` driving cell at each data pin into the path, which the
model leaves to the chip. We did not measure its share. Until the views
carry the derate, the chip should add 65 ps to the clock to output of the
block's ``clk`` outputs and 40 ps to the setup of its ``clk`` inputs at SS,
and 25 ps to every ``pclk`` port, to see what sign-off sees. Hold was not
compared.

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
  and its end still sets ``DONE``.

At power-up we recommend asserting both with both clocks running and
releasing them in either order. Software must then wait for
``STATUS.CORE_RESET`` to read 0 before it starts a job or a self-test, since
a start is refused while it is 1.

Power grid
----------

The block is fed from its M9 straps, which are its ``VDD`` and ``VSS`` pins:
0.544 um wide at a 6.25 um pitch for each net, running the full height of
the die, with ``VSS`` from x = 3.27 um and ``VDD`` 1.09 um east of it. M8
straps of the same width and pitch run east to west below them. Inside, M1
and M2 carry the rails, M2 to M7 the signals, M5 straps join the rails to
the mesh and reach the SRAMs, and via stacks reach the tiles' M6 straps
(Physical design flow, section Power grid plan). M8 and M9 carry the mesh
only.

The chip's bumps connect to the M9 straps from the Pad layer above. Static
drop was read with all M9 straps as ideal supplies (2.196 % at the top and
0.140 % in the tile, 2.336 % summed, against 3 %). The bump grid is not given,
so that figure leaves out the package and the way from a bump to the straps,
and the chip's grid must keep its drop within the remaining 0.66 %. The
worst drop sits by the clock pin at the northeast corner (``clkbuf_0_clk``),
so bumps over that corner count most.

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
modes and low in function. Both are static and have no timing arc in the
Liberty. The chip must hold them by case analysis in function, as the mode
constraints do.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chain
     - clock
     - flops
     - path
   * - 0 to 7
     - ``clk``
     - 2,098 each
     - through ``u_tile0`` to ``u_tile7``
   * - 8
     - ``clk``
     - 6,379
     - the top's core registers
   * - 9
     - ``pclk``
     - 66
     - the APB registers

The lengths are from ``make scan-trace-gemm_unit``, the trace step of
``make check-scan``, on the current databases, which are those of top-21 and
tile-13. The shift simulation of that check was not run again. Every scan
flop inverts, since its link leaves at ``QN``, so chain 8, with an odd count
of inversions (6,379), gives out the shifted bit inverted, and the others
keep its polarity. No chain mixes clocks, so no lockup latch is needed. Shift
runs at 5 ns on both clocks, so one load of chain 8 takes 6,379 cycles,
31.9 us. The synchronizer flops are on no chain.

Self-test
---------

The self-test runs March C- over all twenty SRAMs at core speed:

1. Wait for ``STATUS.CORE_RESET`` and ``STATUS.BUSY`` to read 0. A self-test
   start is refused otherwise.
2. Write ``CTRL.SELFTEST = 1``. ``STATUS.SELFTEST_RUN`` and ``BUSY`` read 1,
   and both operand readies stay low for the whole test.
3. Wait for ``STATUS.DONE``, or for the ``done`` pin. The test takes
   2,618 ``clk`` cycles, 1.78 us at 680 ps (bench ``+test=selftest``).
4. Read ``STATUS.SELFTEST_VALID`` and ``SELFTEST_FAIL``, and
   ``SELFTEST_RESULT`` for the failing macros, one bit each in the order of
   the memory table (Specification, section Memories). Write 1 to ``DONE``
   to clear it.

A self-test destroys the stored operands and sums, and all banks are empty
after it. A core reset during the test aborts it without an end event.

Open items
----------

- Setup at SS is open: -26.0 ps on 485 of 17,957 endpoints in top-21's
  sign-off run, 4.03 ns in all, and the Liberty's ``clk`` minimum period is
  706.0 ps. Hold is met (+10.4 ps at FF).
- The Liberty is more optimistic than sign-off by up to 63.3 ps on the
  ``clk`` outputs and 38.9 ps on the ``clk`` inputs at SS (Port budgets
  above). The margins given there stand until the views carry the derate.
- Figures that touch the SRAMs rest on their typical-only view and are
  estimates, power and IR drop among them.
- Power in self-test and scan shift was not measured.
- The written SDCs carry the slow corner's reference registers only.
- Hold of the Liberty was not compared with sign-off.
- The bump grid is not given, so the drop from the bumps to the straps is
  unchecked.
- The platform has no layout for the SRAMs, so the hand-off GDS holds the
  twenty macros as empty cells, which the chip's GDS must fill.
