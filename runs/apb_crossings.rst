APB side of the crossings and the flat skew (top-37)
====================================================

Three faults were found in the released design (release 1.1, top-36), two
in the APB side of the crossings and one in a check. All three change the
RTL or the checks of a laid-out design, so they went into one layout run,
top-37, which was then signed off at both levels (clean-6,
``release.rst``).

Job ends lost in an APB reset
-----------------------------

A job that ended while ``presetn`` was held never set ``DONE`` or
``NAN_SEEN``. With a job of M = 4, B = 1 and one E4M3 NaN, ``presetn``
falling at the first result beat and released 20 ``pclk`` cycles after the
last beat, STATUS read 0x00 and the ``done`` pin stayed low. Every end more
than about 5 ns before the release was lost.

The APB side's seen count took the synchronized end count in every cycle,
also in the APB reset, so each end in the reset was taken as seen. The seen
count is now held while the APB side is in reset and loaded from the count
while the core is in reset, which the power-up reset needs. After the
release the ends raise their events.

A core reset inside a ``pclk`` cycle
------------------------------------

``u_core_reset_sync`` was cleared by ``rst_n``, so ``CORE_RESET`` rose
between ``pclk`` edges, and the APB logic used it with no ``pclk`` register
between: in the hold of a waiting start (``apb_pready``), in the start
rules (``apb_pslverr``), in the end event and in the STATUS read data. With
a start write waiting in its access phase and every APB input held,
``rst_n`` falling 50 to 2,000 ps before a ``pclk`` edge moved
``apb_pready`` and ``apb_pslverr`` from 0 to 1 at once. The same path could
load some of ``done_q``, ``nan_seen_q``, ``selftest_valid_q`` and the 20
result bits at the edge that counts a self-test's end and not the others.

The mend:

- ``CORE_RESET`` now comes from a three-stage ``pclk`` synchronizer that
  ``rst_n`` clears, so a pulse between two edges is still caught, followed
  by two plain ``pclk`` flops. It rises at the second ``pclk`` edge after
  ``rst_n`` falls and falls at the fifth after its release.
- The end count passes one more ``pclk`` register than ``CORE_RESET``. A
  count that a core reset moves therefore reaches the seen-count logic no
  earlier than ``CORE_RESET`` does, and the seen count follows it while
  ``CORE_RESET`` is 1. With the two paths equally long, a reset that fell
  just before an edge could let the moved count through one edge ahead and
  set ``DONE``.
- A start that completes at the first or second edge after ``rst_n`` falls
  can still be accepted. The request sent to the core is a copy that the
  first stages of the synchronizer clear, so such a start never reaches a
  core that a short pulse has already released. The APB side drops it with
  the other work in flight, and it sets no ``DONE``.

The Interface, the Specification, the Integration notes and review cases R2
and R5 state the new edges.

The flat skew without the SRAMs
-------------------------------

The flat clock check counted the SRAM clock pins in the insertion delay and
left them out of the skew, on the ground of a hold plan that the flow had
dropped. It now counts them in both figures, and fails unless all 20 were
timed. The tree step's flat window, which buffers the leaf nets of top
sinks that arrive more than 108 ps before the latest tile register, now
takes the SRAM clock pins with the registers.

.. list-table:: Flat clock at SS, SRAM clock pins included
   :header-rows: 1

   * - run
     - SRAM clock pins
     - earliest sink
     - latest sink
     - skew
   * - top-36, rebuilt at 02d97f3
     - 465.8 to 518.7 ps
     - 446.5 ps, ``u_acc_sram0.m2_clear_q``
     - 554.6 ps, a ``u_tile7`` register
     - 108.1 ps
   * - top-37, at 259d3bf
     - 449.0 to 511.1 ps
     - 430.0 ps, ``u_acc_sram4.m3_check_q``
     - 546.8 ps, a ``u_tile7`` register
     - 116.8 ps

In both runs the earliest sink is a register, and the latest SRAM pin is
``u_acc_sram0``, which the tree step clocks one buffer late. The SRAM
ranges were read with a copy of the check's slow session that prints each
SRAM pin's arrival. In top-37 the window step buffered 18 sinks on four
leaf nets at the tree stage.

Layout
------

Top-37 is the top's flow from synthesis to ``13_eco`` at eight layout
threads on the unchanged tile-14, at 259d3bf, and clean-6 rebuilt it to the
same routed DEF. The mend adds five ``pclk`` flops (two in the synchronizer
copy, two in the end count, one in the request copy) and takes one stage
from the reset synchronizer, so the top's logic is all but unchanged.
Synthesis still moves: 399 more standard cells, for 31.6 um2 of area.

.. list-table:: Top-36 (clean-5) and top-37 (clean-6)
   :header-rows: 1

   * - figure
     - top-36
     - top-37
   * - synthesized standard cells
     - 40,821
     - 41,220
   * - placed utilization at ``9_repair``
     - 63.4 %
     - 64.0 %
   * - setup, hold in the flow at ``13_eco`` (ps)
     - +0.3, +10.2
     - +0.9, +10.1
   * - sign-off setup at SS, hold at FF (ps)
     - +1.4, +6.3
     - +2.1, +1.9
   * - flat setup at SS, hold at FF (ps)
     - +0.3, +9.5
     - +0.9, +9.5
   * - flat skew with the SRAM clock pins (ps)
     - 108.1
     - 116.8
   * - hold cells behind SRAM inputs
     - 148 behind 106 inputs, +10.2 ps
     - 235 behind 140 inputs, +10.7 ps
   * - SLVT share, routed
     - 32.5 %
     - 32.8 %
   * - power at TT (mW)
     - 309.6
     - 309.2

Sign-off's worst hold at FF in top-37 is a scan path, from
``u_drain.g_pair[2].d1_word_q[109]`` to the scan input of
``u_feeder.s1_data_q[229]``, at +1.9 ps, where the flow read +10.1 ps
as its worst hold at ``13_eco``. The difference was not traced. Every mode
and corner meets hold. The flat skew is 3.2 ps inside the
cap. Its earliest sink is a register that the routed tree left 9 ps
earlier than the tree stage's window (430.0 against 439.2 ps), so the 12 ps
that the window keeps for the routed wires is nearly spent.

Tests
-----

The bench gained the run ``crossings`` and an APB output monitor that runs
in every run. Each part fails on the RTL of 02d97f3 and passes on 8e5c001:

.. code-block:: text

    apb_reset_end_running: STATUS 00000000, done 0 after 1 job end(s) in the APB reset,
      the last 199.3 ns before the release: expected DONE 1, NAN_SEEN 1, BUSY 0, PENDING 0, done 1
    core_reset_apb_wait: APB monitor: outputs moved between pclk edges, apb_pready 0 -> 1,
      apb_pslverr 0 -> 1 (psel 1, penable 1, rst_n 0, last pclk rise 166.300 ns)

Three checks of the run ``core_reset`` read STATUS right after ``rst_n``
fell and expected ``CORE_RESET`` 1 from the assertion. They now read from
the second ``pclk`` edge after the fall, where the new rule puts it.
Sign-off's bench list takes ``crossings`` as its twelfth run, the most it
allows. Coverage stays at 100 % of lines and branches, and the mutants at
28 of 30 (18 of 20 in control logic), with the same four survivors as
release 1.1.

The self-test takes 20,544 or 20,545 cycles from its start write to the
``done`` pin, 15 more than before, since the end count crosses one more
``pclk`` register.
