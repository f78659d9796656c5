Integration notes
=================

``gemm_unit`` is placed on the chip as one hard macro with two clocks,
``clk`` for the datapath and ``pclk`` for APB, and a supply mesh that ends in
M9 straps. These notes give what the chip's floorplan, clock tree, power grid
and timing must provide. The figures are those of release 1.4, the sign-off
run of both levels, top-40 on tile-14 (clean-8), and the hand-off views
written from their databases (handoff-10, ``runs/handoff.rst``). Each table
names its run.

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
     - timing model of function and self-test at SS and at FF
   * - ``gemm_unit_shift_slow.lib``, ``gemm_unit_shift_fast.lib``
     - timing model of scan shift at SS and at FF
   * - ``gemm_unit_slow.spef``, ``gemm_unit_fast.spef``
     - the extraction of the sign-off run at SS and at FF
   * - ``gemm_unit_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the constraints of each mode as the sign-off run applied them at SS
   * - ``port_timing.txt``
     - the Liberty against the sign-off run, port by port
       (``make report-port-timing``)

``make handoff`` refuses to run unless the sign-off run of the level read the
routed DEF and GDS that it hands off. The tile's views stand in
``build/handoff/gemm_tile`` in the same form.

Timing model
~~~~~~~~~~~~

The models count what sign-off counts, and the chip must time the block
with them as they are:

- They are timed on the sign-off run's extraction, one corner and one mode
  a session.
- Their clock to output and input to output arcs and their clock tree paths
  carry the 5 % late and early derates of the constraints. The setup and
  hold of every input are the checks that sign-off counts, derates
  included, measured by data edge with sign-off's driving cells at the
  inputs. The chip must therefore not derate the block's arcs again: give
  the block's instances a cell derate of 1.
- Every arc carries a guard of 3 ps to the safe side.
- The input driving cell is not in the model, since the chip brings its own.
  Sign-off drove every input with ``BUFx4_ASAP7_75t_R``, and the chip's
  driver delay comes on top of the model's arcs. Each check table gives
  sign-off's figure and the guard at the slews of that driver, and keeps
  the model's own slope at other slews. A slower edge at the pins was not
  compared with sign-off.
- Sign-off's timer folds the wire from an input pin to its first load into
  the driver's delay. The delay arcs, the clock tree paths and the reset
  arcs leave that wire out to count the same way, 5.2 ps late and 4.2 ps
  early at the top's ``clk`` pin at SS (handoff-10). A chip timer that puts
  the wire after the pin instead sees the block's clock to output up to
  that much later than sign-off.
- ``scan_en`` and ``test_mode`` are free in the function model, so that the
  scan ports carry arcs, and held high in the shift model, which times the
  scan ports alone.

Each mode's SDC is the sign-off run's own constraints at SS, written out
with ``write_sdc``. Its port budgets name sign-off's reference registers,
``u_drain.d2_sums_q[155]`` for ``clk`` and ``u_control.u_apb.inflight_q[1]``
for ``pclk`` (top-40), so the file reads without the sign-off procedures.
Sign-off picks the register nearest the mean arrival at each corner, and at
FF it takes ``u_sequencer.issue_next_row_q[1]`` and
``u_control.u_apb.selftest_result_q[4]``. In the sign-off run at FF, the SS
register of ``clk`` is clocked 6.13 ps before the FF register (270.78
against 276.91 ps), and the SS register of ``pclk`` 0.17 ps before the FF
one (38.78 against 38.94 ps).
Times are in ps and loads in fF, the units of the ASAP7 libraries, and the
file carries no ``set_units`` line.

Pins
----

All signal pins are on the die edge, 32 nm wide and 69 nm deep, except
``clk``, which is 0.4 um deep. The ports are given in the Interface document
(section Top ports).

.. list-table:: Pins in the handoff-10 LEF of top-40
   :header-rows: 1
   :widths: 26 10 8 56

   * - ports
     - edge
     - layer
     - position (um, from the lower left corner of the die)
   * - ``act_in_*``
     - south
     - M7
     - x 138.30 to 185.18
   * - ``wgt_in_*``
     - south
     - M7
     - x 209.47 to 225.76, with ``wgt_in_ready`` and ``wgt_in_valid`` at
       x 168.26 to 169.82 among the ``act_in_*`` pins
   * - ``res_out_*``
     - north
     - M7
     - x 182.21 to 224.86
   * - ``clk``
     - north
     - M7
     - x 367.81 to 367.84, at the northeast corner
   * - APB, ``done``, ``pclk``, ``rst_n``, ``presetn``
     - west
     - M6
     - y 69.82 to 172.00
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M6
     - y 68.67 to 173.02
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps running north to south (Power grid below)

The operand pins sit within 48 um of the middle of the south edge and the
result pins within 40 um of the middle of the north edge, on M7, which
crosses the tiles. The west pins face the west end of the SRAM spine. No
pin is on the east edge.

Clocks
------

``clk`` enters on M7 at the northeast corner. The top's tree is a designed
trunk and H-tree with the tree builder below its taps (Physical design flow,
section Top tree), and it reaches 6,644 clock pins: the top's 6,616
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
   * - ``clk``, mean register clock arrival, top-40 sign-off run
     - 443.7
     - 336.3
     - 276.9
   * - ``clk``, clock tree path in the Liberty, early / late, handoff-10
     - 361.3 / 531.5
     -
     - 228.9 / 344.3
   * - ``clk``, port skew, top-40 sign-off run (limit 34)
     - 25.3
     - 16.5
     - 16.1
   * - ``pclk``, mean register clock arrival, top-40 sign-off run
     - 67.8
     - 49.1
     - 38.9
   * - ``pclk``, clock tree path in the Liberty, early / late, handoff-10
     - 49.2 / 65.3
     -
     - 27.4 / 39.6

The Liberty figures are the rising edge, with the derates, the pin wire and
the guard of the models. The early path is read at the slew of the clock's
early arrival at its pin in sign-off and the late path at that of its late
arrival (``clk`` 42.3 and 45.0 ps, ``pclk`` 27.7 and 29.8 ps at SS, 20.2
and 21.4 ps, 13.6 and 14.5 ps at FF). None of the 697 port registers of
``clk`` lies outside the port skew limit at any corner. Timed flat over
both levels (``make check-flat-clock`` on top-40 and tile-14), the
insertion of ``clk`` at its registers and the 20 SRAM clock pins is
545.1 ps and the skew 110.7 ps at SS, against limits of 640 and 120 ps.

The port budgets below count from the mean clock arrival of the block's
registers. The chip's tree must therefore balance the ``clk`` pin of the
block against its neighbours' registers by the insertion of the block: a
neighbour register is meant to be clocked together with the registers
inside, about 444 ps after the edge at the ``clk`` pin at SS (top-40). We
recommend balancing to the Liberty's clock tree path, which the chip's
timing reads from the model. ``pclk`` needs the same at about 68 ps, and
with the 4 ns APB budgets it is not critical.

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
address to the read data and the response: up to 546.6 ps in the Liberty at
SS (``apb_pready``, handoff-10). With 4 ns each way, sign-off reads 1.44 ns
of slack on the worst of them (``apb_paddr[11]`` to ``apb_pready``, top-40).

The chip integration times the block against its Liberty.
``make report-port-timing`` compares the models of both levels with the
sign-off run of each, port by port: setup and hold at each input, the
latest and earliest clock to output and input to output at each output, at
SS and FF, in function and, for the scan ports, in shift. Both figures count
from the clock's arrival at its pin in sign-off, the early arrival for setup
and the earliest clock to output, the late one for hold and the latest
clock to output. Each table of the Liberty is read at the slew of its own
clock and data edges, as sign-off's driving cell gives them at each input,
and at the load of each output. The port paths come from sign-off's timer
on sign-off's extraction and constraints, and their slacks equal the
sign-off run's. A port fails where the Liberty is more optimistic than
sign-off or more than 10 ps more pessimistic.

.. list-table:: Pessimism of the top's Liberty against sign-off, in ps (handoff-10 on top-40)
   :header-rows: 1
   :widths: 34 34 16 16

   * - ports
     - figure
     - SS
     - FF
   * - ``clk`` inputs (``act_in_*``, ``wgt_in_*``, ``res_out_ready``,
       ``scan_in[0]`` to ``[8]``)
     - setup / hold
     - +3.0 to +6.4 / +2.7 to +7.6
     - +2.9 to +6.1 / +2.9 to +7.5
   * - ``clk`` outputs
     - clock to output, latest / earliest
     - +3.0 to +4.3 / +3.0 to +3.7
     - +3.0 to +3.5 / +3.2 to +3.6
   * - APB inputs, ``scan_in[9]``
     - setup / hold
     - +3.0 to +6.4 / +3.0 to +18.7
     - +3.0 to +5.8 / +3.0 to +10.9
   * - APB outputs, ``done``, ``scan_out[9]``
     - clock to output, latest / earliest
     - +3.3 / +2.9
     - +3.0 to +3.2 / +2.9 to +3.1
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - from the APB inputs, latest / earliest
     - +3.3 to +8.3 / +2.9 to +4.2
     - +3.0 to +5.6 / +2.9 to +3.5
   * - scan ports in shift
     - all four
     - +2.8 to +4.3
     - +2.9 to +3.5

No group of either level is more optimistic than sign-off. The tile's
report passes, with all of its 1,684 port figures in the band, from +2.5 to
+3.9 ps (handoff-10). The top's report fails on six groups, five at SS and
one at FF. All six are holds of APB inputs and lie on the safe side:

.. list-table:: Groups of the top outside the band, Liberty less sign-off, in ps (handoff-10)
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - SS
     - FF
   * - ``apb_paddr``, hold
     - +3.4 to +11.5
     - in the band
   * - ``apb_psel``, hold
     - +11.2
     - in the band
   * - ``apb_penable``, hold
     - +11.2
     - in the band
   * - ``apb_pwrite``, hold
     - +11.2
     - in the band
   * - ``apb_pwdata``, hold
     - +3.4 to +18.7
     - +3.1 to +10.9

On APB paths the model's timer takes faster arcs through some complex gates
than sign-off's timer, as was traced for an ``AO32x1`` of the write path
(``runs/handoff.rst``, handoff-6). The input checks are measured in the
model's timer and carry that difference whole. The six groups of handoff-10
were not traced to their gates. They ask more hold of the APB master than
sign-off does, and the largest hold in the Liberty is 13.4 ps
(``apb_pwdata`` at FF). ``scan_en``, ``test_mode``, the 24 unread APB inputs
and the 8 ``apb_prdata`` bits that read as zero have no path of their own
and were not compared.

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
  values. Every start is refused while ``STATUS.CORE_RESET`` reads 1, and a
  start write that completes before it rises can still be accepted and is
  then dropped with no ``DONE`` (Interface, sections Status bits and
  Resets, which give the ``pclk`` edges). The core reset reaches the APB
  outputs only through ``CORE_RESET``, so ``apb_pready``, ``apb_pslverr``
  and ``apb_prdata`` change only after a rising ``pclk`` edge or together
  with the APB inputs.
- ``presetn`` alone drops ``apb_pready`` at once, holds it low until its
  synchronizer releases and returns the registers to their reset values.
  The running and the pending job continue, and their ends still set
  ``DONE``, after the release when an end falls during the reset. A running
  self-test also continues, but its end sets neither ``DONE`` nor
  ``SELFTEST_VALID``. While the core holds such work, ``BUSY`` reads 1 from
  the first access after the release, also when the reset came within one
  ``pclk`` cycle of the accepted start, and every start is refused.
  ``BUSY`` falls at the third or fourth ``pclk`` edge after the core's end
  count moves (the fifth when a synchronizer resolves late), and a start
  accepted from then on is counted after that end (Interface, section
  Resets, APB reset alone).

Both resets carry recovery and removal in the Liberty, measured against
each clock whose registers they clear. Sign-off bounds the reset wires by a
600 ps maximum delay and times no removal, since the synchronizers take the
release, so these arcs only keep the chip's release away from the edge.
The table reads recovery at the early clock slew and removal at the late
one (Clocks above).

.. list-table:: Reset arcs of the top's Liberty at sign-off's clock slews, in ps (handoff-10)
   :header-rows: 1

   * - reset
     - clock
     - recovery, SS / FF
     - removal, SS / FF
   * - ``rst_n``
     - ``clk``
     - 27.2 / -29.3
     - 110.0 / 110.4
   * - ``rst_n``
     - ``pclk``
     - -45.9 / -23.4
     - 73.5 / 45.0
   * - ``presetn``
     - ``pclk``
     - -44.5 / -25.8
     - 71.5 / 44.5

Only the recovery of ``rst_n`` against ``clk`` at SS is positive, so there
the release must reach the pin at least 27.2 ps before a ``clk`` edge at
the pin to keep clear of it.

At power-up both must be asserted with both clocks running, and may be
released in either order. ``rst_n`` is needed there for the APB side as
well, since it takes its count of ended jobs from the core while the core is
in reset. Software must then wait for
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

.. list-table:: Grid of top-40 and the bump model of its sign-off run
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
     - 2.246 % on ``VDD``, 2.248 % on ``VSS``
   * - summed with the tile (0.260 %), limit 3 % (estimate)
     - 2.505 % on ``VDD``

No pad size was given for the bumps, so the model takes a 20 um pad, a usual
micro-bump pad at a 50 um pitch. The chip's bump pads must join at least the
M9 straps of their net that such a pad covers, three for each bump. Fed at
one point a bump instead, the same grid read 3.9 % (ir-18, Physical design
flow, section Static drop). The worst points are the accumulator SRAMs at
the two ends of the spine.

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
The function model gives ``scan_en`` arcs, since it is written with it free,
and ``test_mode`` none. For shift the chip times the block with
``gemm_unit_shift_slow.lib``, ``gemm_unit_shift_fast.lib`` and
``gemm_unit_shift.sdc``, in which both are held high. Their scan port figures
lie 2.8 to 4.3 ps on the safe side of sign-off's shift mode at SS and 2.9 to
3.5 ps at FF (handoff-10).

.. list-table:: Chains of top-40 (``make check-scan``, traced at ``7_stitch`` in clean-8)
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
     - 69
     - the APB registers

The tile chains come first, so each tile's ``scan_in[0]`` keeps the driver
that synthesis gave it. The top flops next to the scan ports are ungated
flops, since the flops at a port count as port registers, which sign-off
holds near the mean clock arrival.

Every scan flop inverts, since its link leaves at ``QN``. Chains 8 and 9
have an odd count of inversions and give out the shifted bit inverted, and
the others keep its polarity. The shift simulation of the netlist at
``7_stitch`` passed on all ten chains (``make check-scan``, clean-8). No
chain mixes clocks, so no lockup latch is needed, and the synchronizer flops
are on no chain.

Shift runs at 200 MHz (5 ns) on both clocks. The unload of one pattern
overlaps the load of the next, and ``scan_en`` must change with the clocks
stopped, since no path times it. A pattern therefore takes the longest chain,
one capture cycle and an idle period on each side of the capture, and a test
of N patterns takes N x 2,594 + 2,591 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, top-40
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
   20,544 or 20,545 cycles after the start write (bench ``+test=selftest``,
   top-40 sign-off run).
4. Read ``STATUS.SELFTEST_VALID`` and ``SELFTEST_FAIL``, and
   ``SELFTEST_RESULT`` for the failing macros, one bit each in the order of
   the memory table (Specification, section Memories). Write 1 to ``DONE``
   to clear it.

A self-test destroys the stored operands and sums, and all banks are empty
after it. A core reset during the test aborts it without an end event.

Open items
----------

The top has one open item, the port timing of its Liberty. The placed top
fills 63.7 % of its rows (7,751 um2 of cells over 12,169 um2) against 62 %
and a band of 58 % to 66 % (``make check-floorplan``, top-40),
``signoff/pending`` is empty, and the outline (369.792 x 240.57 um) is
locked.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - state
     - run
   * - port timing of the Liberty
     - No group of either level is more optimistic than sign-off, and the
       tile's report passes. ``make report-port-timing`` fails on six hold
       groups of the top's APB inputs, each with ports more than 10 ps on
       the safe side, up to +18.7 ps: ``apb_paddr``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata`` at SS and
       ``apb_pwdata`` at FF (Port budgets above).
     - handoff-10

Further limits of these figures:

- Figures that touch the SRAMs rest on their typical-only view and are
  estimates, power and IR drop among them.
- Power in self-test and scan shift was not measured.
- The written SDCs carry sign-off's SS reference register for each clock at
  every corner (Hand-off views above).
- The input checks of the Liberty match sign-off at the slews of its
  ``BUFx4_ASAP7_75t_R`` drivers only (Timing model above).
- The platform has no layout for the SRAMs, so the hand-off GDS holds the
  twenty macros as empty cells, which the chip's GDS must fill.
