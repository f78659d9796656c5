Equivalence checks
==================

Both levels of Leola-GEMM are proved equal to their RTL by the equivalence
checker. The compute tile ``gemm_tile`` is proved alone. The top ``gemm_unit``
is proved with the eight tile macros and the 20 SRAM macros as black boxes, so
the top's proof compares what reaches their pins and never looks inside them.
The inside of the tile is covered by the tile's own proof.

CI proves the last netlist that its flow writes. This is the repaired placement
(``9_repair``) now, and will be the routed netlist (``12_droute``) once CI
routes.

What is proved
--------------

The reference is the RTL of the level's design files, written by the synthesis
tool as one flat module of word-level cells with nothing optimised. The
netlist is the synthesized one at ``1_synth``. At a layout stage it is a
Verilog netlist written from the stage's database, without the taps, decaps
and fill, which have power pins alone.

We prove that every power-up state of the netlist behaves as some power-up
state of the RTL, cycle by cycle, at every output port and at every pin of a
black box, for any input sequence under the held inputs below. Registers are
paired by behaviour and not by name, because the reference names a register by
word and the netlist by bit. An unknown value in the RTL must be matched
whatever it holds, so an ``x`` in the RTL never lets the netlist pass. The
top's reference holds three, in the default arms of selects in the drain and
the core control, and the proof holds with them free.

.. list-table::
   :header-rows: 1

   * - level
     - clocks
     - held inputs
     - removed ports
     - black boxes
   * - ``gemm_tile``
     - ``clk``
     - ``scan_en`` = 0
     - ``scan_out``
     - none
   * - ``gemm_unit``
     - ``clk``, ``pclk``
     - ``scan_en`` = 0
     - ``scan_out``
     - ``gemm_tile`` (8), ``fakeram_256x128`` (18), ``fakeram7_256x32`` (2)

Holding ``scan_en`` low keeps the scan flops and the clock gates in function.
From ``7_stitch`` on, the chains drive ``scan_out``, which the RTL ties low
or takes from the tiles' last scan outputs, so the port is taken off the
reference and off a copy of the netlist. The top's stitch leaves every tile
input as synthesis drove it, since each top segment follows its tile's last
scan output (Physical design flow, section Scan), so the tile pins are
compared like any other macro input. The tile boxes keep their pins, since
the synthesis stages serve as hints only where the boxes match.
``test_mode`` stays a free input. The clock gates are kit cells in the RTL as
well, so they are compared as cells.

The stage folder of the level's synthesis is given to the checker as hints.
They guide the search, and nothing in them is taken as proved.

What is not covered
-------------------

- Scan mode. With ``scan_en`` held low, neither the shift path, nor
  ``scan_out``, nor the tiles' scan inputs at the top is proved. The scan
  shift check covers the chains (Design checks, section Scan shift).
- Glitches and clock crossings at the top. With two clocks the control rule is
  off, so this step does not check glitches on clocks, clock gates and resets,
  nor the crossings between ``clk`` and ``pclk``. At the tile the rule is a
  best-effort guard and no crossing sign-off either.
- The form of the RTL's controls. The reference holds word-level cells, whose
  clock, enable and reset logic is not judged for its form or for logic that
  cancels.
- The inside of the black boxes. The SRAM macros are compared at their pins
  alone.
- Timing and the layout, which sign-off covers.

Running
-------

The targets are in ``scripts/equiv.mk`` and the tool command lines in
``tools/equiv.mk``. They read what the flow has built and start no flow stage,
so they are run after the stage they judge. ``EQUIV_STAGE`` selects the stage
(default the placed one, ``9_repair``, or ``1_synth`` for the synthesized
netlist).

.. list-table::
   :header-rows: 1

   * - target
     - proves
   * - ``equiv-tile``
     - ``gemm_tile`` at ``EQUIV_STAGE``
   * - ``equiv-top``
     - ``gemm_unit`` at ``EQUIV_STAGE``
   * - ``equiv``
     - both levels
   * - ``equiv-case``
     - the failing case below, which must be found unequal

Each proof prints one verdict line, ``PASS equiv LEVEL STAGE`` or
``FAIL equiv LEVEL STAGE``. Only a proof passes. A difference, no answer
within the budget, a refused job and a missing netlist, database or synthesis
stage folder all fail. Each proof runs on four threads within 300 s and 8 GB
(``EQUIV_BUDGET_S``, ``EQUIV_MEMORY_GB``).

The checker refuses a path through a symbolic link and inputs in its working
folder. Since ``build`` is a link, each proof runs in the resolved folder of
``build/equiv/LEVEL/STAGE`` with its inputs in ``in/`` below it. The verdict of
the checker is in ``proof.log`` there and its report in ``report.json``.

Failing case
------------

``tests/cases/equiv_and_or.py`` copies the tile netlist and turns one AND2 gate
into the OR2 of the same drive and threshold. The gate is the AND2 that drives
the data pin of the first ``t1_data_q`` register, by name, that has one, so the
fault lies on a bit of the T1 sum. ``equiv-case`` passes only when the proof
ends in a difference. No answer or a refused job fails the case, since neither
says anything of the fault.

At ``9_repair`` the gate was ``_37226_`` (``AND2x2_ASAP7_75t_L``), feeding
``col[1].u_column.t1_group[2].t1_data_q[93]``. The proof found the netlists
unequal in 31 s, first at ``ps_sum[38]``, with 76 points that differ.

Results
-------

The figures below come from the RTL of commit 29ba21f (unchanged since
7c246e8) and the netlists and databases that the flow of that commit built.
Cells are the instances of the proved netlist, without taps, decaps and fill.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - result
     - proof (s)
     - peak memory (MB)
   * - ``gemm_tile``
     - ``1_synth``
     - 22,432
     - equivalent
     - 9.6
     - 763
   * - ``gemm_unit``
     - ``1_synth``
     - 32,017
     - equivalent
     - 12.2
     - 939
   * - ``gemm_tile``
     - ``9_repair``
     - 23,017
     - equivalent
     - 12.5
     - 786
   * - ``gemm_unit``
     - ``9_repair``
     - 49,679
     - equivalent
     - 13.6
     - 905
   * - ``gemm_tile`` with the AND made an OR
     - ``9_repair``
     - 23,017
     - not equivalent
     - 31.2
     - 748

``make equiv equiv-case`` took between 68 s and 79 s in three runs on the
shared machine, including the netlists, the references and the copies of the
stage folders, so both levels stay far inside the 10 minutes that CI allows. The whole top fits in one
proof, so it is not split by unit.

One failure was seen on a real design. A top netlist synthesized before the
loader change of commit 7c246e8 was checked against the changed RTL. The proof
found 743 registers without a partner, among them the loader's ``w1_word_q``,
and a difference at the tile pins ``wf_sign`` and ``wf_exp``. Against the RTL
of commit 44adc8f, from which it was synthesized, the same netlist was proved
equal in 12 s. A netlist older than its RTL therefore fails the check.

The routed netlist has not been proved yet, because the flow does not reach
``12_droute`` so far.

SRAM wrapper
------------

The self-test logic of the SRAM wrapper was rewritten after release 1.0.1 to
save area (``runs/top_area.rst``). ``make check-sram-wrapper`` proves the
wrapper of ``rtl/`` equal to release 1.0.1's, kept under
``tests/reference``, at both widths. Yosys reads both, cuts every register
into its state and its next state and the macro into its pins and its read
data, and its SAT solver proves one step of both equal from the same state
and inputs: the macro's write data and controls, the compare and the fail
register's next state, and every other output. The proof holds while the
background select is one-hot or zero, which the wrapper's assertions state
for every self-test cycle, and outside a self-test for any select. Equal
steps from equal states make the two wrappers equal cycle by cycle.

``make check-sram-wrapper-case`` proves three wrappers that must fail: one
high class compared against the wrong value, one low class written with the
wrong value, and the wrapper of ``rtl/`` without the one-hot assumption.
Each ends with a counterexample at both widths.
