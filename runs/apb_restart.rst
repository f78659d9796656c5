Starts across an end after an APB reset (top-38)
================================================

Release 1.2 gave the end count a third ``pclk`` stage on the APB side
(``apb_crossings.rst``), while the core's activity level still crossed in
two. The core drops that level one ``clk`` cycle after its count moves, so
that the APB side never reads the core idle before it has seen the end, and
that holds only while both take the same number of stages. With release
1.2's RTL the APB side read the core idle, with the end not yet seen, for
one ``pclk`` cycle at every end.

The window matters only after an APB reset alone, when the APB side counts
no work in flight while the core still holds some. A start that completed
in it was accepted and then retired by the old end:

- A job of M = 6, B = 1 ran through a 10.3 ns ``presetn`` pulse. Starts
  written back to back after its last result beat were accepted at the third
  ``pclk`` edge after the count moved (job B), and the start written at once
  after B was refused with ``apb_pslverr``, since A's end had taken B out of
  the count. ``PENDING`` never rose.
- A self-test ran through an APB reset 300 cycles before its end. A self-test
  start accepted at the same edge read STATUS 0x84 at once (``DONE`` and
  ``SELFTEST_VALID`` 1, ``SELFTEST_RUN`` 0), with a result loaded at that
  edge, and its own end set nothing.

Fix
---

``u_control.u_apb.active_q`` now follows the synchronizer beside
``count_q``, and ``BUSY`` and the start rules read it, so the activity and
the end count cross through the same three stages. The core's two changes
leave it 680 ps apart, and the crossing's 600 ps bound on each path keeps
them in that order at the synchronizer. The APB side therefore sees the
core idle at the edge at which it sees the end, or one edge later, and a
start accepted from then on is counted after that end.

The mend moves none of the edges that the Interface gives for ``DONE``,
``PENDING`` and ``BUSY`` in Starting work. It adds to Resets, APB reset
alone, the edge at which ``BUSY`` falls while the core finishes work that
the APB side does not count: the third or fourth ``pclk`` edge after the
count moves, the fifth when a synchronizer resolves late.

Tests
-----

The new test ``apb_reset_restart`` runs last in ``+test=crossings`` and
alone. Its three phases fail on the RTL of 529db5f and pass on eb2dca5, at
each of the 17 places of ``pclk`` against ``clk`` that the phases were
shifted through:

.. code-block:: text

    apb_reset_restart_job: STATUS 00000005 with job 47 started behind job 46, expected BUSY, PENDING and DONE of job 45
    apb_reset_restart_release: start of job 50 answered pslverr 1
    apb_reset_restart_selftest: STATUS 00000084 (done 1) 30 clk cycles after the restarted self-test was accepted, before it can end

The three lines come from a run with the simulator's error limit raised,
since the first ``$error`` ends a run. The phase ``release`` takes A's last
beat 1 ns before ``presetn`` rises and makes the start of B the first access
after the release. The run ``crossings`` grows from 22.3 to 51.5 us of
simulated time and by about 8 s, nearly all of it in the two self-tests that
must both run to their end. The sign-off bench step now reports 43 s for
its twelve runs, above the 40 s after which it notes that gate-level and
mutant runs slow down, and passes.

Not covered: the late resolution of a synchronizer, which the simulators do
not model, so the cases in which the activity or the count crosses one edge
later were reasoned and not run. The self-test phase places T1's end from
the self-test length, since no port shows it, and checks that figure
against T2's ``done`` pin.

Layout
------

Top-38 is the top's flow from synthesis to ``13_eco`` at eight layout
threads on the unchanged tile-14, at eb2dca5. The mend adds one ``pclk``
register, and synthesis moves by 223 standard cells. Clean-7
(``release.rst``) rebuilt the same routed DEF from a clean checkout and
signed both levels off.

.. list-table:: Top-37 (clean-6) and top-38 (clean-7)
   :header-rows: 1

   * - figure
     - top-37
     - top-38
   * - synthesized standard cells, registers
     - 41,220, 6,615
     - 41,443, 6,616
   * - placed utilization at ``9_repair``
     - 64.0 %
     - 63.3 %
   * - setup, hold in the flow at ``13_eco`` (ps)
     - +0.9, +10.1
     - +0.6, +10.1
   * - sign-off setup at SS, hold at FF (ps)
     - +2.1, +1.9
     - +7.3, +8.9
   * - flat setup at SS, hold at FF (ps)
     - +0.9, +9.5
     - +1.3, +9.5
   * - flat insertion and skew with the SRAM clock pins (ps)
     - 546.8, 116.8
     - 544.3, 113.0
   * - port skew of ``clk`` at SS (ps)
     - 24.6
     - 30.6
   * - hold cells behind SRAM inputs
     - 235 behind 140 inputs, +10.7 ps
     - 167 behind 115 inputs, +11.0 ps
   * - SLVT share, routed
     - 32.8 %
     - 32.8 %
   * - routed stage balance (ps)
     - 40.0
     - 66.2
   * - power at TT (mW)
     - 309.2
     - 308.6

Sign-off's worst setup at SS is ``res_out_ready`` into
``u_drain.res_data_q[1]``, and its worst hold at FF runs from
``u_accumulator.g_group[0].g_lane[1].a2_sum_q[2]`` into ``wd_in[25]`` of
``u_acc_sram0`` (+8.9 ps, where the SRAM hold report reads +11.0 ps with
the flow's timer). Top-37's worst hold was a scan path. The port skew of ``clk`` is 3.4 ps inside its 34 ps and the
flat skew 7.0 ps inside its 120 ps. The routed stage balance spreads
further (A1 +5.7 ps against F1 +71.9 ps) and stays inside its 100 ps. The
causes of these moves, all within the run-to-run spread of a new
synthesis, were not traced.
