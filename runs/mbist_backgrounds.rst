Self-test data backgrounds and an APB reset during a self-test
===============================================================

Faults inside one word
----------------------

The self-test ran March C- with all-zero and all-one words only, so two bits
of one word always held the same value and a short or a coupling between
them could not show. To see it, we gave the bench its own SRAM models
(``tb/gemm_sram_models.sv``), which take one fault in one macro, and added
the run ``+test=selftest_faults``. Each phase places one fault and expects
``SELFTEST_RESULT`` to hold the bit of that macro alone. On the RTL of
7c0f7ee the stuck-at and address faults were found and the four faults
inside one word were missed (the wide coupling then sat in ``u_acc_sram11``)::

    PHASE fault_stuck PASS
    PHASE fault_address PASS
    PHASE fault_short FAIL, 2 errors, first at 5586.300 ns: STATUS 00000084 after the self-test
    PHASE fault_short_far FAIL, 2 errors, first at 7536.300 ns: STATUS 00000084 after the self-test
    PHASE fault_coupling FAIL, 2 errors, first at 9486.300 ns: STATUS 00000084 after the self-test
    PHASE fault_coupling_narrow FAIL, 2 errors, first at 11436.300 ns: STATUS 00000084 after the self-test

Since b0fd9f5 the engine runs the six elements once for each of eight
backgrounds (solid and alternating runs of 1 to 64 bits). It counts the
background in three bits and sends a registered one-hot run select to the
wrappers, beside the address and data bit. Each wrapper registers the
select, forms bit ``i`` of the background as the OR of the select bits
where ``i`` has a one, and compares the read word with an expected word made from
registers only, so the compare stays inside each wrapper and no word crosses
the spine. A wrapper compares a read in the cycle after it, against the
background of the access behind it, so the engine leaves one cycle without
access, still on the old background, between two passes.

The self-test length follows from the engine: 8 passes of 10 x 256
operations, 7 gap cycles, 4 tail cycles and the start cycle give 20,492
``clk`` cycles, 13.93 us at 680 ps. The bench counts 20,529 or 20,530 cycles
from the completed start write to the ``done`` port in every self-test of
``+test=selftest`` and ``+test=selftest_faults``, which is the engine's
length and the two crossings. It now fails a self-test shorter than 20,492
cycles.

.. list-table::
   :header-rows: 1

   * - item
     - 7c0f7ee
     - b0fd9f5
   * - ``+test=selftest_faults``
     - 3 of 7 phases pass
     - 7 of 7 phases pass
   * - self-test at the ports (``clk`` cycles)
     - 2,618 (through STATUS reads)
     - 20,529 to 20,530 (``done`` port)
   * - registers at synthesis of the top
     - 6,463
     - 6,611
   * - cells at synthesis of the top
     - 34,244
     - 45,168
   * - cell area at synthesis (um2)
     - 30,306.6
     - 31,603.5
   * - one wrapper alone, 128 and 32 bits (cells)
     - 258, 104
     - 637, 189
   * - worst self-test compare (ideal clocks, no wires)
     - +50.0 ps
     - +83.5 ps

The added registers are 12 in the engine (the background count, the gap
flag, a separate access enable and the seven-bit select) and the select
registers of the wrappers, 7 in each of the 18 wide and 5 in each of the two
narrow ones. Synthesized alone, a 128-bit wrapper grows by 379 cells and
58.1 um2 and a 32-bit wrapper by 85 cells and 14.0 um2, so about 7,000 of
the 10,924 added cells and 1,070 um2 of the added area are in the wrappers.
The rest of the difference comes from synthesis of the whole top taking
another course. Its layout estimate of the worst path is 28 ps short both
times, on a sequencer path before and on a loader path after. The compare figures
are from static timing of both synthesized netlists with the flow's
constraints.

APB reset during a self-test
----------------------------

The phase ``apb_reset_selftest`` of ``+test=apb_reset`` pulses ``presetn``
for 30.7 ns 6,830 cycles into a self-test, then writes a job start and a
self-test start while the self-test runs on. Both were refused on b0fd9f5,
since ``BUSY`` follows the core's active level. The end was not, and STATUS
read 0x84 after it::

    PHASE apb_reset_selftest FAIL, 1 errors, first at 16056.300 ns: STATUS 00000084 after the end of the self-test that outlived the APB reset

The APB side set ``DONE`` on every end event, and ``SELFTEST_VALID`` and the
result on every self-test end, whether or not a self-test was outstanding.
Since 3a6c5b7 a self-test end counts only while ``SELFTEST_RUN`` is set. The
end of a job that outlives an APB reset still sets ``DONE``, as case R1 of
the design review asks. The phase now passes.

Mutants and coverage
--------------------

The top's mutant step on 3a6c5b7 drew new mutants in the engine, the
wrapper and the APB block, proved one more of the draw equivalent, and so
reached a mutant in the feeder's NaN detection (31, the special flag of
element 11 stuck at 0). It survived, which left 26 of 30 caught against a
bar of 26. No job had its only special code at that element, and a special
code counts as zero, so only ``NAN_SEEN`` could show it. The phase
``special_each_element`` of ``+test=special`` (fe25a62) gives every element
of the group a job of its own, and on a private copy of the RTL carrying
the mutant it fails with ``NAN_SEEN`` at 0.

.. list-table::
   :header-rows: 1

   * - top, sign-off function checks
     - before (``tb/README.rst``)
     - 3a6c5b7
     - fe25a62
   * - mutants, all modules
     - 27 of 30
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - survivors
     - 5
     - 6 (31 added)
     - 5
   * - lines covered
     - 869 of 871
     - 891 of 893
     - 891 of 893
   * - branches covered
     - 348 of 349
     - 354 of 355
     - 354 of 355

The five survivors on fe25a62 are the ones described in ``tb/README.rst``:
the fail bit of ``u_acc_sram1`` never set (5), every March C- element run
descending (8), address bit 1 of ``u_acc_sram5`` inverted (26), the reset
register of ``u_tile0`` stuck at 1 (90) and the sequencer's issue-done flag
of the tail slot cleared in every cycle (97, numbered 96 before). The line
and branch not reached are still the wrapper's mismatch, since the sign-off
bench runs the kit's SRAM model without faults. Through ``tb/run.sh``, with
the bench's own models, ``+test=selftest_faults`` fails on private copies of
the RTL carrying 5 (phase ``fault_coupling``, now placed in ``u_acc_sram1``)
or 8 (phase ``fault_address``, since a write that also lands on a higher
address is found only by an ascending element), while ``+test=selftest``
passes on both.

The tile's mutant step on fe25a62 is unchanged: 30 of 30 over all modules,
14 of 20 in control logic against a bar of 14, the same six survivors (91,
92, 96, 102, 104 and 106), and 69 of 69 lines and 10 of 10 branches.

Runs
----

Every run of ``tb/runs.txt`` passes on fe25a62 and on the commit after it in
Verilator (``tb/run.sh``, 48.6 s for the twelve runs) and in the simulator
listed in ``tools/`` (19 to 24 s), with the same figures. The sign-off bench step passes 15 of 15
items with 24.1 s of simulation over its eleven runs (about 12 s before the
longer self-test), against the 40 s that the design file allows.

Open points
-----------

- ``+test=selftest_faults`` runs only through ``tb/run.sh``. The sign-off
  bench takes the kit's SRAM model, which has no fault, so the run is not in
  the design file and the wrappers' mismatch branch is not reached there.
  We tried the other way with a sign-off configuration outside the
  repository, which names the bench's SRAM models as the model of both
  macros and adds the fault run as a twelfth run. The bench step then passed
  16 of 16 items in 37.0 s of simulation, coverage reached 893 of 893 lines
  and 355 of 355 branches, and the top's mutant step caught 29 of 30 and 18
  of 20, leaving 26, 90 and 97. For that run the fault package had to stand
  in the model file itself, since sign-off compiles the model's imports
  ahead of the RTL and ``gemm_bench_pkg.sv`` needs the bench's interfaces.
- After an APB reset alone, ``BUSY`` follows the synchronized core-active
  level only, and ``DONE`` is registered one ``pclk`` cycle after the end
  event. Read from the RTL, a STATUS read in that cycle after the end of a
  job that outlived the reset can show ``BUSY`` and ``DONE`` both at 0. No
  run reads STATUS at that point, so this was not seen in simulation, and
  software that waits for ``DONE`` or the ``done`` port does not meet it.
- The layout was not rebuilt on this RTL. The wrapper's write data and
  compare paths, and the select registers' fan-out of 64 in each wide
  wrapper, have been timed at synthesis only.
- No gate-level simulation of the new netlist was run.
