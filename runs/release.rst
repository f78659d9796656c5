Release sign-off (clean-1 to clean-8, release-1)
================================================

Both levels were built and signed off from clean checkouts: a fresh clone of
the repository with an empty ``build/``, ``make signoff`` at eight layout
threads and eight sign-off jobs, on the shared machine.

Clean-1: top-34 again (51075f7)
-------------------------------

Clean-1 is ``make signoff`` on a clone of 51075f7, the commit whose README
gave top-34's figures. It took 1 h 42 min (flow 24 min, the tile's sign-off
23 min, the top's 50 min, the project's checks 5 min), while another layout
run and CI shared the machine. It rebuilt top-34: the tile's routed DEF is
tile-14's, and both sign-off runs gave the same figures to the last digit::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.006953 hold_slack_ns=0.002184 power_mw=308.23
    OPEN flat_clock: skew ... 127.8 ps against 120 ps
    OPEN  utilization 0.684 (cells 8325 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

Every other project check passed on its databases. Its ``9_repair`` database
is the start of top-35 and of util-1 to util-3.

Clean-2: release 1.0 (9968d71)
------------------------------

Clean-2 is ``make signoff`` on a clone of 9968d71, which adds the flat
window to the top's tree stage (top-35) and the utilization attempts to the
records. It took 1 h 39 min (flow 19 min, the tile's sign-off 22 min, the
top's 57 min, the project's checks 2 min), while CI and the hand-off
sessions shared the machine. The tile's routed DEF is again tile-14's, and
the top's ``13_eco.def`` and GDS are top-35's byte for byte::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.004901 hold_slack_ns=0.004257 power_mw=308.76 cell_area_um2=9156.3

The project's checks on the same databases, as ``make signoff`` printed
them::

    PASS route_gate gemm_tile: 0 router violations, 0 unrouted nets, setup WNS 9.6 ps, hold WNS 8.5 ps
    PASS route_gate gemm_unit: 0 router violations, 0 unrouted nets, setup WNS 1.8 ps, hold WNS 10.3 ps
    PASS equiv gemm_tile 12_droute: equivalent (13 s)
    PASS equiv gemm_unit 13_eco: equivalent (14 s)
    PASS scan_shift gemm_unit netlist: 10 chains shift the pattern and the walking one out after their length
    PASS reset_gemm_unit netlist: control outputs known in 824 clk and 56 pclk samples from reset on
    PASS slvt_share gemm_unit 9_repair: SLVT 13856 of 63519 cells, share 0.218, limit 0.35
    PASS stage_balance: spread 39.2 ps between A3 (slack 2.0) and F1 (slack 41.2), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: 24 groups of 6 families, 280 copies, extracted wires; every copy meets setup and is faster than the single register
    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 547.3 ps (limit 640), skew 112.2 ps (limit 120) at slow
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.241 % (gemm_unit) = 2.501 %, limit 3 %
    OPEN  utilization 0.684 (cells 8325 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

The register fan-out, the copies at placement, the SLVT share of the tile,
the four-state reset in RTL, the scan chains of both levels, the floorplan
and route cases and the SRAM hold report (81 hold cells behind 69 of the
2,568 SRAM inputs, +10.3 ps at FF) passed as well. The figures went to
``runs/signoff.csv`` with ``--record``.

Release-1: the release bars (9968d71)
-------------------------------------

Release-1 is ``signoff run --release`` at each level, one after the other,
on clean-2's checkout and build (tile 18 min, top 44 min). At a release the
bench, coverage and mutants count the design's own bench alone, so the
tile's own testbench does not count there, and the recorded figures are
compared with ``runs/signoff.csv``::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       21 of 21 items passed (tile), 24 of 24 (top)

The mutant draws at the release bars:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control logic
     - survivors
   * - tile
     - 30 of 30 (bar 85 %)
     - 14 of 20, 70 % (bar 70 %)
     - five in the reset terms of the column enables and of ``t0_swap_q``
   * - top
     - 29 of 30, 96.7 %
     - 18 of 20, 90 %
     - ``u_acc_sram5.m2_addr_q[1]`` inverted, ``tile_rst_n_q[0]`` stuck at 1,
       ``job_start`` stuck at 1 in the sequencer's issue logic

The tile's control draw sits on its bar with the unit's bench alone. The
tile's own testbench catches all five (``tile_bench.rst``), but a release
does not count it. The top's three survivors change nothing that the ports
show, with good memories or with any fault of the bench's SRAM models, and
``tb/README.rst`` gives the reason for each.

Clean-3: release 1.0 on this machine (ce65ba1)
----------------------------------------------

Clean-3 is ``make signoff`` on a clone of ce65ba1, whose flow content is
release 1.0's, at the start of the work on release 1.0.1. It took 1 h 26 min
(flow 11 min, the tile's sign-off 20 min, the top's 50 min, the project's
checks 5 min). The GDS and routed DEF of both levels have the SHA-256 of
clean-2's, and both sign-off runs gave clean-2's figures::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.004901 hold_slack_ns=0.004257 power_mw=308.76

Every project check passed but the top's utilization, as in clean-2.

Clean-4: release 1.0.1 (a1b3648)
--------------------------------

Clean-4 is ``make signoff`` and then ``make handoff`` on a clone of a1b3648,
which changes the hand-off views and their checks and nothing that the flow
or sign-off reads. ``make signoff`` took 1 h 35 min (flow 18 min, the
tile's sign-off 20 min, the top's 53 min, the project's checks 4 min) while
CI ran beside it for 43 minutes. The GDS and routed DEF of both levels have
the SHA-256 of clean-2's, release 1.0's, and both sign-off runs gave its
figures::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_tile: setup_slack_ns=0.016038 hold_slack_ns=0.009177 power_mw=15.105
    gemm_unit: setup_slack_ns=0.004901 hold_slack_ns=0.004257 power_mw=308.76

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, clean-2 and clean-4
   * - ``build/flow/gemm_tile/12_droute.def``
     - ``13b4c29104b04f4d``
   * - ``build/flow/gemm_tile/gemm_tile.gds``
     - ``6e69e005bdb8c8ea``
   * - ``build/flow/gemm_unit/13_eco.def``
     - ``b5880d7685a2a6bd``
   * - ``build/flow/gemm_unit/gemm_unit.gds``
     - ``21e6846dc362d0a7``

Every project check passed but the top's utilization, as in clean-2. The
``make handoff`` that followed is handoff-6 (``handoff.rst``). It took
15 min 23 s and ended with exit status 2, since its port timing report fails
at the top on the hold of four APB input groups, on the safe side. Its views
are those that the Datasheet and the Integration notes state.

Clean-5: release 1.1 (b3be965)
------------------------------

Clean-5 is ``make signoff`` and then ``make handoff`` on a clone of b3be965,
which rewrites the SRAM wrappers' self-test compare by bit class (top-36,
``top_area.rst``) and reads the SLVT share on the routed databases. ``make
signoff`` took 42 min 46 s and exited 0, while CI ran beside it. The tile's
GDS and routed DEF have the SHA-256 of release 1.0.1's, and the top's routed
DEF is top-36's::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.001377 hold_slack_ns=0.006261 power_mw=309.6 synth_cells=40821 cell_area_um2=8670.6

The project's checks on the same databases, as ``make signoff`` printed
them::

    PASS route_gate gemm_unit: 0 router violations, 0 unrouted nets, setup WNS 0.3 ps, hold WNS 10.2 ps
    PASS equiv gemm_unit 13_eco: equivalent (5 s)
    PASS sram_wrapper: the wrapper of rtl/ equals its reference of 7a4173e at WIDTH 128 and 32, 8 proofs
    PASS slvt_share gemm_unit 13_eco: SLVT 20588 of 63431 cells, share 0.325, limit 0.35
    PASS stage_balance: spread 71.6 ps between A1 (slack 2.4) and F1 (slack 74.0), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: 24 groups of 6 families, 280 copies, extracted wires; every copy meets setup and is faster than the single register
    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 554.6 ps (limit 640), skew 108.1 ps (limit 120) at slow
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.244 % (gemm_unit) = 2.504 %, limit 3 %
    pass  utilization 0.634 (cells 7719 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

Every project check passed, the top's utilization among them, so
``signoff/pending`` is empty. The SRAM hold report gave 148 hold cells
behind 106 of the 2,568 SRAM inputs and +10.2 ps at FF. The top's mutants
came to 28 of 30 (18 of 20 in control logic), against 29 of 30 at release
1.0: the draw now holds eight mutants in the rewritten wrappers, and two of
them survive, a compare term of ``u_acc_sram5`` for a high class expected at
1 and one bit of a low class reduction of ``u_acc_sram9``, since the bench
places its faults in other macros. The bench is locked, and both are listed
in the README.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, clean-5
   * - ``build/flow/gemm_tile/12_droute.def``
     - ``13b4c29104b04f4d`` (as release 1.0.1)
   * - ``build/flow/gemm_tile/gemm_tile.gds``
     - ``6e69e005bdb8c8ea`` (as release 1.0.1)
   * - ``build/flow/gemm_unit/13_eco.def``
     - ``cb08604129572b86`` (top-36)
   * - ``build/flow/gemm_unit/gemm_unit.gds``
     - ``65ba7ed22a2ee81c``

The ``make handoff`` that followed is handoff-7 (``handoff.rst``). It took
11 min 20 s and exited 2, since its port timing report fails at the top.

Clean-6: release 1.2 (259d3bf)
------------------------------

Clean-6 is ``make signoff`` and then ``make handoff`` on a clone of 259d3bf,
which mends the APB side of the crossings and counts the SRAM clock pins in
the flat skew (top-37, ``apb_crossings.rst``). ``make signoff`` took
52 min 20 s and exited 0, with no other job on the machine after its first
minute. The tile's GDS and routed DEF have the SHA-256 of release 1.0.1, and
the top's routed DEF is the one that the same commit's layout gave in the
work tree::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.00211 hold_slack_ns=0.001886 power_mw=309.18 synth_cells=41220 cell_area_um2=8710.1

The project's checks on the same databases, as ``make signoff`` printed
them::

    PASS route_gate gemm_unit: 0 router violations, 0 unrouted nets, setup WNS 0.9 ps, hold WNS 10.1 ps
    PASS equiv gemm_unit 13_eco: equivalent (8 s)
    PASS sram_wrapper: the wrapper of rtl/ equals its reference of 7a4173e at WIDTH 128 and 32, 8 proofs
    PASS slvt_share gemm_unit 13_eco: SLVT 21351 of 65083 cells, share 0.328, limit 0.35
    PASS stage_balance: spread 40.0 ps between A1 (slack 0.9) and F1 (slack 40.9), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: 24 groups of 6 families, 280 copies, extracted wires; every copy meets setup and is faster than the single register
    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 546.8 ps (limit 640), skew 116.8 ps (limit 120) at slow, SRAM clock pins included
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.242 % (gemm_unit) = 2.502 %, limit 3 %
    pass  utilization 0.640 (cells 7783 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

Every project check passed, and ``signoff/pending`` stays empty. The SRAM
hold report gave 235 hold cells behind 140 of the 2,568 SRAM inputs and
+10.7 ps at FF. The top's coverage is 100 % of 924 lines and 359 branches,
and its mutants 28 of 30 (18 of 20 in control logic), with the survivors of
clean-5.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, clean-6
   * - ``build/flow/gemm_tile/12_droute.def``
     - ``13b4c29104b04f4d`` (as release 1.0.1)
   * - ``build/flow/gemm_tile/gemm_tile.gds``
     - ``6e69e005bdb8c8ea`` (as release 1.0.1)
   * - ``build/flow/gemm_unit/13_eco.def``
     - ``93a2f785c38186b8`` (top-37)
   * - ``build/flow/gemm_unit/gemm_unit.gds``
     - ``59613cb2fa92307f``

The ``make handoff`` that followed is handoff-8 (``handoff.rst``). It took
10 min 53 s and exited 2, since its port timing report fails at the top.

Clean-7: release 1.3 (2710323, views at bd5f61c)
------------------------------------------------

Clean-7 is ``make signoff`` on a clone of 2710323, which reads the core's
activity through the same ``pclk`` stages as the end count (top-38,
``apb_restart.rst``) and adds the bench test ``apb_reset_restart``. It took
47 min 4 s and exited 0, while the view residue runs used four threads for
its first half hour. The clone stood outside the work tree, where the
sign-off command finds no locked limits, so its lock check reads not
applicable. ``signoff run --only lock`` in the work tree passed at both
levels (3 of 3 items each). The tile's GDS and routed DEF have the SHA-256
of release 1.0.1, and the top's routed DEF is the one that the same RTL's
layout gave in the work tree::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.007294 hold_slack_ns=0.008931 power_mw=308.55 synth_cells=41443 cell_area_um2=8588.7

The project's checks on the same databases, as ``make signoff`` printed
them::

    PASS route_gate gemm_unit: 0 router violations, 0 unrouted nets, setup WNS 0.6 ps, hold WNS 10.1 ps
    PASS equiv gemm_unit 13_eco: equivalent (6 s)
    PASS slvt_share gemm_unit 13_eco: SLVT 20969 of 63932 cells, share 0.328, limit 0.35
    PASS stage_balance: spread 66.2 ps between A1 (slack 5.7) and F1 (slack 71.9), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: 24 groups of 6 families, 280 copies, extracted wires; every copy meets setup and is faster than the single register
    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 544.3 ps (limit 640), skew 113.0 ps (limit 120) at slow, SRAM clock pins included
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.236 % (gemm_unit) = 2.496 %, limit 3 %
    pass  utilization 0.633 (cells 7702 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

Every project check passed, and ``signoff/pending`` stays empty. The SRAM
hold report gave 167 hold cells behind 115 of the 2,568 SRAM inputs and
+11.0 ps at FF. The top's coverage is 100 % of 925 lines and 359 branches,
and its mutants 28 of 30 (18 of 20 in control logic), with the survivors of
clean-6. The bench step noted 50 s for its twelve runs on the shared
machine, above the 40 s after which gate-level and mutant runs slow down.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, clean-7
   * - ``build/flow/gemm_tile/12_droute.def``
     - ``13b4c29104b04f4d`` (as release 1.0.1)
   * - ``build/flow/gemm_tile/gemm_tile.gds``
     - ``6e69e005bdb8c8ea`` (as release 1.0.1)
   * - ``build/flow/gemm_unit/13_eco.def``
     - ``097ee0f11ddd59d4`` (top-38)
   * - ``build/flow/gemm_unit/gemm_unit.gds``
     - ``1cde822b09d0903d``

The ``make handoff`` that followed is handoff-9 (``handoff.rst``), run on
the same clone once it had been brought to bd5f61c, whose view scripts count
each input's checks with the driving cells (``view_residue.rst``).

Clean-8: release 1.4 (1b80dd3)
------------------------------

Clean-8 is ``make signoff`` on a clone of 1b80dd3, which reads the core's
activity as high while either of its last two ``pclk`` stages is high, adds
the bench test ``apb_reset_start`` and buffers long nets near the slew limit
in the top's ECO stage (top-40, ``apb_start.rst``). It took 39 min 14 s and
exited 0, while a bench run shared the machine for its first minutes. The
clone stood beside the work tree, so the sign-off command found the locked
limits and its lock check passed at both levels. The tile's GDS and routed
DEF have the SHA-256 of release 1.0.1, and the top's routed DEF is top-40's::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gemm_unit: setup_slack_ns=0.000659 hold_slack_ns=0.005815 power_mw=309.06 synth_cells=41300 cell_area_um2=8784.6

The project's checks on the same databases, as ``make signoff`` printed
them::

    PASS route_gate gemm_unit: 0 router violations, 0 unrouted nets, setup WNS 4.1 ps, hold WNS 10.1 ps
    PASS equiv gemm_unit 13_eco: equivalent (4 s)
    PASS slvt_share gemm_unit 13_eco: SLVT 20791 of 63107 cells, share 0.329, limit 0.35
    PASS stage_balance: spread 58.4 ps between F2 (slack 7.1) and F1 (slack 65.5), limit 100 ps
    PASS clone_slack gemm_unit 13_eco: 24 groups of 6 families, 280 copies, extracted wires; every copy meets setup and is faster than the single register
    PASS flat_timing: setup and hold slack not negative at slow, fast
    PASS flat_clock: insertion 545.1 ps (limit 640), skew 110.7 ps (limit 120) at slow, SRAM clock pins included
    PASS ir_sum: VDD 0.260 % (gemm_tile) + 2.246 % (gemm_unit) = 2.505 %, limit 3 %
    pass  utilization 0.637 (cells 7751 um2 over rows 12169 um2) within 0.04 of the 0.62 target (0.58 to 0.66)

Every project check passed, and ``signoff/pending`` stays empty. The SRAM
hold report gave 190 hold cells behind 132 of the 2,568 SRAM inputs and
+10.4 ps at FF. The top's coverage is 100 % of 925 lines and 359 branches,
and its mutants 28 of 30 (18 of 20 in control logic), with the survivors of
clean-7. The bench step noted 41 s for its twelve runs, above the 40 s after
which gate-level and mutant runs slow down.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, clean-8
   * - ``build/flow/gemm_tile/12_droute.def``
     - ``13b4c29104b04f4d`` (as release 1.0.1)
   * - ``build/flow/gemm_tile/gemm_tile.gds``
     - ``6e69e005bdb8c8ea`` (as release 1.0.1)
   * - ``build/flow/gemm_unit/13_eco.def``
     - ``b0648b8ac8b22269`` (top-40)
   * - ``build/flow/gemm_unit/gemm_unit.gds``
     - ``f4aca908e0dfcbe7``

The ``make handoff`` that followed on the same clone is handoff-10
(``handoff.rst``).

Not run
-------

- No clean ``make signoff`` was run on the commits after 1b80dd3. They
  change documents and run records.
- The sign-off command samples the top's DRC windows (185 of 925 in
  clean-2), and the kit has no LVS deck.
