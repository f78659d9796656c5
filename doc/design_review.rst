Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below came
with a concrete failing case worked through the plan. A second reading of the
plan added the cases R1 to R6, and a reading of the plan's changes at the RTL
freeze added R7 and the cases 12 and 13. R1 to R5 were fixed in the
specification before the RTL was written, R6 and R7 in the RTL after the
freeze. R8 came from a reading, by a reader with no part in it, of the SRAM
wrapper's rewrite after release 1.0.1 (``runs/top_area.rst``). The last column names the test or run that covers the case. Bench runs
are named by their plusargs (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Top utilization. With the SRAMs in bands along the north and south
       edges, about 32,400 um2 stayed free for about 5,000 um2 of cells, so
       the top reached 15% against the 62% target, and 43% even with no
       channels.
     - serious
     - SRAMs in one spine between the two tile rows. The outline is derived
       from the macro rows and the free-area sum, and utilization counts cells
       over the area left free by macros and halos.
     - top trial placement and the floorplan check (``make check-floorplan``)
   * - 2
     - One-cycle accumulate. Exponent fan-out, max and subtract, a five-level
       shift, a 25-bit add and a 32-lane OR in one stage came to about 830 ps
       against about 620 ps available.
     - serious
     - The exponent store is read two edges before the sums, so ``X'`` and
       ``X' - X`` are registered ahead. The old-sum shift moves onto the SRAM
       read (A1), A2 keeps the add and the lane flags, and the row OR and the
       rescale go into A3.
     - top placed timing at SS and the stage-balance script
   * - 3
     - Stage balance. Stages that were only wires (broadcast, tile input,
       partial hop) sat 300 ps below the critical stage, against 100 ps
       allowed.
     - serious
     - Fewer, full stages. The feeder's last stage drives the tile input
       registers directly, the tile has two stages, and the partial hop is
       folded into the accumulate. Latency 7.
     - stage-balance script at placement and at sign-off
   * - 4
     - A reset of one domain alone starts a job. With a toggle synchronizer a
       core reset mid-job cleared the core's copy while the APB toggle stayed
       set, so the job restarted. An APB reset flipped it the other way.
     - serious
     - Four-phase request and acknowledge, dropped on core-in-reset. Neither
       reset alone starts work or sets ``DONE``.
     - bench run with each reset alone mid-job
   * - 5
     - Transfer on the first edge of a reset. A ready output from a
       synchronously reset flop stayed high for one edge after ``rst_n`` fell,
       so the NoC counted a beat that the bank dropped.
     - serious
     - ``act_in_ready``, ``wgt_in_ready`` and ``res_out_valid`` are gated by
       the synchronizer output, which falls at once. Clock gates are enabled
       in reset.
     - bench run with a reset in mid-traffic on every port
   * - 6
     - Job and self-test both accepted. Busy came back from the core about
       20 ns after a start, so a second start of the other kind was accepted
       and the self-test took the SRAMs mid-job.
     - serious
     - Busy is set in the APB domain by the accepted start write itself.
     - bench run with back-to-back start writes of both kinds
   * - 7
     - Self-test during south traffic. Beats taken during the test were
       dropped, and March C- left zeros in banks still marked full, so the
       next job computed on zeros.
     - serious
     - Readies low during a self-test, every bank marked empty after it, start
       refused while a drain is pending, contents stated as destroyed.
     - bench run with south traffic offered during a self-test
   * - 8
     - Forwarding can never fire. Blocks start at least 32 edges apart, so a
       row never returns inside the accumulator's read-to-write window, and
       the planned forwarding logic was unreachable.
     - moderate
     - No forwarding at K = 16. The minimum return distance is stated and
       asserted.
     - assertion in the accumulator, bench run with M = 2 over many blocks
   * - 9
     - Block exponent in flight. The largest weight exponent of the next block
       was ready during the current block, so its later rows would align with
       the wrong exponent.
     - moderate
     - Every weight-derived exponent switches with the swap flag and travels
       with the row.
     - bench run with back-to-back blocks of different weight exponent ranges
   * - 10
     - Throughput over back-to-back jobs. Drain and restart left about 48% of
       the peak rate over jobs of 512 rows.
     - moderate
     - A pending job, whose configuration crosses and whose first weight block
       loads during the drain. The datasheet states the per-job overhead, and
       the peak rate is stated for the compute phase.
     - workload run, ``FIGURE macs_per_cycle`` and ``FIGURE b2b_macs_per_cycle``
   * - 11
     - SRAM hold. 50 ps of hold at about 2,560 SRAM input pins would take
       about 12,800 hold buffers, missing from the top's count.
     - moderate
     - SRAM clock pins clocked early in the tree, and the count taken at the
       first placement. Not applied: every early clock tried cost setup, and
       the balanced tree meets the SRAM hold with 148 hold cells (flow notes,
       SRAM hold plan).
     - top placement and clock tree run, cell count by type;
       ``make report-sram-hold`` on the routed top
   * - R1
     - After an APB reset alone during job A, busy read 0, so a new job or a
       self-test was accepted while A still ran and overwrote its
       configuration or its sums.
     - serious
     - ``BUSY`` also follows the core-active level, which the APB side sees
       two ``pclk`` stages after it rises and three after it falls, the
       stages of the end count, and starts are refused while the core reports
       work. The end of a job that survived an APB reset sets ``DONE``.
     - bench run with an APB reset mid-job and starts during it;
       ``+test=crossings``, phases ``apb_reset_restart_job`` and
       ``apb_reset_restart_release``: starts written back to back across the
       end of such a job; phases ``apb_reset_start_job`` and
       ``apb_reset_start_selftest``: an APB reset inside the ``pclk`` cycle
       after an accepted start, and ``BUSY`` 1 from the first access after
       the release
   * - R2
     - A short core reset between two ``pclk`` edges restarted a job whose
       request was still high, or was never seen by the APB side, which left
       busy set for ever.
     - serious
     - ``CORE_RESET`` comes from a ``pclk`` synchronizer that ``rst_n`` clears
       asynchronously, followed by two plain ``pclk`` flops, so every pulse is
       seen, at ``pclk`` edges, for at least three ``pclk`` edges. The core
       takes a request only after it has seen the request low since its
       reset, and the request sent to it is cleared by ``rst_n`` itself.
     - bench run with a 3 ns core reset just after a start write
   * - R3
     - The pending job could not be submitted, because a start while busy was
       refused. Exempting it left busy cleared by the first job's end while
       the second ran, so a self-test was accepted in mid-job.
     - serious
     - One job start is accepted while one job runs and becomes the pending
       job. ``BUSY`` counts every job in flight, and each job sets ``DONE``.
     - bench run with back-to-back job starts
   * - R4
     - No rule said when a partly filled bank passes to compute. Beats of two
       jobs could share a bank, or beats sent before the start write could not
       be counted.
     - serious
     - Ready stays low until a running or pending job's configuration has
       crossed. A bank holds one block of one job and closes when that block
       is complete.
     - bench run with two jobs' beats back to back and beats sent before the
       start
   * - R5
     - APB writes completed while the APB logic was in reset, and job starts
       written during a core reset completed with a good response and then
       vanished.
     - serious
     - ``apb_pready`` is gated by the ``pclk`` reset synchronizer output.
       Starts are refused with ``apb_pslverr`` while ``CORE_RESET`` is 1. A
       start that completes in the two ``pclk`` edges before ``CORE_RESET``
       rises is still accepted and then dropped with no ``DONE``, because
       ``CORE_RESET`` changes only at ``pclk`` edges (Interface, Resets).
     - bench run with APB accesses during each reset
   * - 12
     - Paths whose ends sit under opposite halves of the clock H-tree share
       only the trunk (A3's row overflow over both accumulator groups, F2
       from mid-spine to all eight tiles, the weight fill, the drain reading
       both groups). With about 250 ps of trunk and about 265 ps unshared on
       each side, the 5 % derates still cost 23 to 26 ps, so these paths miss
       by 7 to 11 ps even with a designed tree.
     - serious
     - Budget these paths with the derate from the trunk's root and give them
       room in the logic (each accumulator group ORs its lane flags at the end
       of A2). Take the tile insertion from a trial tree.
     - top's routed timing with the designed trunk and H-tree
       (``runs/top_clock_design.rst``): top-27 meets setup at sign-off, and
       top-33 on the bump-fed grid (``runs/top_grid_closure.rst``). The paths
       named here met with the tile pins clocked by a lag per tile, without
       the A3 change in the logic, which was not made
   * - 13
     - The tile's supply pins read as ideal. The tile's 0.5 % was read with
       its M6 straps as sources along their whole length, while the top
       feeds them only where its via stacks land, so the drop along a strap
       between landings counted at neither level (about 10 mV at a 50 um
       landing pitch).
     - serious
     - The tile is read with feed points at the top's landings on its M6
       straps, and the top with feed points on a 50 um bump grid of each
       rail (flow notes, Power grid plan).
     - tile and top sign-off ``ir`` with ``[power] sources`` (ir-2 and ir-1
       in ``runs/power_grid.rst``) and ``make check-ir-sum``, which fails a
       level read over its own pins. On the bump-fed grid the top reads
       2.247 % and 2.205 % at its bump pads, and the summed drop is 2.507 %
       (top-31, ``runs/top_grid_closure.rst``)
   * - R6
     - Faults inside one word. March C- with all-zero and all-one words never
       sets two bits of one word to different values, so a short or a
       coupling between two bits of a word (bits 5 and 6 of an accumulator
       word, say) leaves the macro passing.
     - serious
     - The six elements run once for each of eight data backgrounds (solid
       and alternating runs of 1 to 64 bits), so every pair of bits in a word
       differs in one pass. The self-test grows to 20,492 cycles, stated in
       the Interface document.
     - ``+test=selftest_faults``, through ``tb/run.sh``, whose SRAM models
       take a short or a coupling inside one word, a stuck-at bit or an
       address fault in one macro, and which expects that macro alone to fail
   * - R7
     - APB reset during the longer self-test. With busy cleared by an APB
       reset, a job start 5 us into the self-test was accepted, and either
       the self-test's end set ``DONE`` for a job that had not run, or the
       job took the macros from the engine.
     - moderate
     - ``BUSY`` follows the core-active level, which an APB reset does not
       clear, and starts are refused while it is high. The end of a
       self-test with no self-test start outstanding at the APB side sets
       nothing.
     - ``+test=apb_reset``, phase ``apb_reset_selftest``: an APB reset
       6,830 cycles into a self-test, a job start and a self-test start
       refused while it runs, and no ``DONE``, ``SELFTEST_VALID`` or result
       at its end; ``+test=crossings``, phase ``apb_reset_restart_selftest``:
       a self-test start written back to back across such an end runs with
       ``SELFTEST_RUN`` 1 and sets ``DONE`` and ``SELFTEST_VALID`` only at
       its own end
   * - R8
     - Self-test logic of the SRAM wrappers. The wrapper of release 1.0.1
       builds a per-bit background word and a per-bit expected word, 58.1 um2
       of logic in each 128-bit wrapper. The rewrite forms one value for each
       low class (bit ``i mod 8``) and high class (bit ``i div 8``) and
       compares the read word by class reductions. It equals the old wrapper
       while the select is one-hot or zero, but synthesized alone its read
       data reach ``m4_fail_q`` with 55.1 ps of slack in place of 101.7 ps,
       and ``m2_on_q`` reaches the write data with 71.5 ps in place of
       142.4 ps. A compare that never flags a high class expected at 0 still
       passes every bench run.
     - moderate
     - The rewrite is kept. In the routed top (top-36) the worst compare
       endpoint has +4.3 ps and the worst write data pin +20.0 ps in the
       self-test mode at SS, and the design's worst paths lie in the
       accumulator. The one-hot assertion also covers the compare after the
       last read. The bench, locked since release 1.0, has no fault that
       needs the high class compare at 0, which stays a listed weakness.
     - ``make check-sram-wrapper`` (SAT proof against release 1.0.1's wrapper
       at both widths, and ``check-sram-wrapper-case``), ``+test=selftest``
       and ``+test=selftest_faults``, sign-off of the top in every mode
