BUSY after an APB reset right after a start (top-39, top-40)
============================================================

Release 1.3 read the core's activity from ``active_q``, the register beside
``count_q``, so that the APB side never sees the core idle before it has
seen the end (``apb_restart.rst``). That also made the level rise one
``pclk`` cycle later than in release 1.2. After an APB reset alone the APB
side counts no work in flight, and ``BUSY`` rests on the activity level. When
the reset came inside the ``pclk`` cycle after an accepted start, the first
access after the release read the core idle while it ran the work:

- The start completes at P0 and the core captures it, and raises its
  activity, about 3 ns later. ``presetn`` falls 1 ns after P0 and rises
  3 ns later. P1 samples the level, the synchronizer holds it after P2 and
  ``active_q`` only after P3.
- The presetn synchronizer releases after P2, so a STATUS read whose setup
  phase begins at P1 completes at P3, the first edge with ``apb_pready``
  high, and returned 0x00. A read completing at P5 returned 0x01.

The same held for a self-test start, for every ``presetn`` pulse that falls
and rises between P0 and P1, and with ``clk`` at 2 ns. Starts written as the
first access were refused, since they wait a cycle for the handshake.

Fix
---

The APB side now counts the core as active while ``active_sync`` or
``active_q`` is high (aeb55ed). The level rises after the two synchronizer
stages, as in release 1.2, and falls only after the third, as in release
1.3. One low cycle of ``active_sync`` between two pieces of work is bridged
by ``active_q``.

We looked for other windows in which the APB side reads the core idle while
the core holds work. Outside an APB reset ``inflight_q`` covers every start
from its accepting edge. After an APB reset only the activity level counts,
and the core raises it at the edge at which it captures a start. The
Specification's bound of at least five ``clk`` cycles to a ``pclk`` cycle
(Clocks, resets and modes) places that edge, and the level's 600 ps path,
before the next ``pclk`` edge, so the level is sampled before the presetn
synchronizer can release, and no synchronizer of the APB side can resolve
late on it. A start accepted at P0 therefore reads ``BUSY`` 1 from the first
access after any APB reset that follows it. The activity stays high from
the capture until one ``clk`` cycle after the end count moves, through a
pending job and a self-test.

The fall is that of release 1.3, so no edge that the Interface gives for
``DONE``, ``BUSY`` and ``PENDING`` (Starting work, and Resets, APB reset
alone) moves. The Specification's Core active bullet now gives both edges.

Tests
-----

The new test ``apb_reset_start`` (c28f80d) runs last in ``+test=crossings``
and alone. A job start, and then a self-test start, completes at P0 and
``presetn`` is low from 1.0 to 4.0 ns, 0.2 to 0.4 ns and 3.2 to 6.4 ns
after it. The STATUS read after the release must complete at P3 and return
0x01. The job must keep ``BUSY`` 1 and ``DONE`` 0 until its last result
beat, run against the model and set ``DONE``. The self-test must read 0x01
twenty more times with both starts refused, and a core reset then ends it.
Both phases fail at all three placements on the RTL of b02eff3, with the
simulator's error limit raised::

    apb_reset_start_job:       job start, presetn low from 1.0 to 4.0 ns after the completing edge: STATUS 00000000 at the first access after the APB reset, expected 00000001
    apb_reset_start_selftest: self-test start, presetn low from 1.0 to 4.0 ns after the completing edge: STATUS 00000000 at the first access after the APB reset, expected 00000001

On a scratch copy of the bench that starts ``pclk`` at 17 places across one
``clk`` period (1.30 to 1.94 ns), the test failed at each place on b02eff3's
RTL, at 0.68 and at 2 ns of ``clk``, and passed at each on aeb55ed.
``crossings`` passed at 15 of the 17 places on aeb55ed. At 1.38 and 1.42 ns
the phase ``core_reset_apb_wait`` fails (``transfer possible at an edge in
core reset (ready 0 1, valid 0)``) on both RTLs: the bench drops ``rst_n``
in the same time step as a rising ``clk`` edge and then samples
``wgt_in_ready`` at that edge before it falls. This is a race of the bench,
not a change of the design, and it was not mended here. Every run of
``runs.txt`` passes on aeb55ed. The test alone simulates 3.3 us in under a
second, and ``crossings`` grows from 51.5 to 54.7 us.

Not covered: the late resolution of a synchronizer, which the simulators do
not model. It matters on the falling edge, which did not change.

Layout
------

Top-39 is the top's flow from synthesis to ``13_eco`` at eight layout
threads on the unchanged tile-14, at aeb55ed. Synthesis moved by 115 cells
(41,328 with 6,616 registers). The flow ended at +2.5 ps of setup and
+10.1 ps of hold, and sign-off's slack passed, but its electrical check
failed on one pin in every mode::

    fail slew/func/SS: 1 pins over; worst remap44091/D 0.4124 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst remap44091/D 0.3371 ns (at most 0.32)

The repair after the tree had folded the max-length buffer of ``net4499``
into the new gate ``remap44091``, which left a BUFx2 beside its near scan
input driving a 246 um wire to the gate. The routed repair leaves slew
alone, because on the top it buffered long nets over the tiles that no limit
asks for (the hook's comment), so nothing mended it. The ECO stage now puts
a BUFx4 halfway along every net with an input over 90 % of the 320 ps limit,
driving the inputs in the far half of its span (1b80dd3). On top-39's routed
database it found that one net. Top-40 is the ECO stage again on top-39's
``12_droute``, and clean-8 (``release.rst``) rebuilt it from a clean
checkout and signed both levels off.

.. list-table:: Top-38 (clean-7) and top-40 (clean-8)
   :header-rows: 1

   * - figure
     - top-38
     - top-40
   * - synthesized standard cells, registers
     - 41,443, 6,616
     - 41,328, 6,616
   * - placed utilization at ``9_repair``
     - 63.3 %
     - 63.7 %
   * - setup, hold in the flow at ``13_eco`` (ps)
     - +0.6, +10.1
     - +4.1, +10.1
   * - sign-off setup at SS, hold at FF (ps)
     - +7.3, +8.9
     - +0.7, +5.8
   * - flat setup at SS, hold at FF (ps)
     - +1.3, +9.5
     - +4.1, +9.5
   * - flat insertion and skew with the SRAM clock pins (ps)
     - 544.3, 113.0
     - 545.1, 110.7
   * - port skew of ``clk`` at SS (ps)
     - 30.6
     - 25.3
   * - hold cells behind SRAM inputs
     - 167 behind 115 inputs, +11.0 ps
     - 190 behind 132 inputs, +10.4 ps
   * - 32.9 % share, routed
     - 32.8 %
     - 32.9 %
   * - routed stage balance (ps)
     - 66.2
     - 58.4
   * - power at TT (mW)
     - 308.6
     - 309.1

Sign-off's worst setup at SS is ``u_acc_sram11.m4_fail_q`` (+0.7 ps, func
and mbist), and its worst hold at FF is the scan input of
``u_act_sram3.m3_expect_q`` (+5.8 ps). The route came out 67 ps short of
setup at global routing and 76 ps short at detailed routing, against 0.6 ps
over and 10 ps short in top-38, and the routed repair closed it. The cause
of that spread, within the run-to-run variation of a new synthesis, was not
traced.
