Tile testbench and the tile's mutants (tile-base, tile-tb)
==========================================================

The tile's sign-off ran its mutants only in the unit testbench, with each
change made in all eight tiles. Six control mutants on the tile's reset and
clock gate enables survived there, which left the control draw at 14 of 20
against a bar of 14. Each of them changes ``ps_valid``, ``ps_sum`` or
``ps_exp`` only in cycles that the top never reads, and the Interface
document did not say what the tile shows in those cycles. Run tile-base
(the command of tile-tb below, on 65fdc16, with ``--out
build/signoff/tile-base -j 2``) repeats that result on the present RTL::

    PASS  mutants      2 of 2 items passed, 264 s
            note: survivor 91 (control): rtl/gemm_tile.sv:105: '!rst_n' inverted, in the logic of col[0].u_column.t2_enable
            note: survivor 92 (control): rtl/gemm_tile.sv:42: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of t0_swap_q
            note: survivor 96 (control): rtl/gemm_tile.sv:103: '!rst_n' stuck at 0, in the logic of col[0].u_column.swap_enable
            note: survivor 102 (control): rtl/gemm_tile.sv:104: '!rst_n' stuck at 1, in the logic of col[0].u_column.t1_enable
            note: survivor 104 (control): rtl/gemm_tile.sv:105: rst_n stuck at 0 in '!rst_n', in the logic of col[0].u_column.t2_enable
            note: survivor 106 (control): rtl/gemm_tile.sv:84: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of t2_valid_q

We first wrote down the tile's behaviour at its ports (Interface document,
sections Tile timing and Tile reset). It names the register that each port
feeds and the edge that loads it, states that ``ps_sum`` and ``ps_exp`` hold
while ``ps_valid`` is low outside reset, and gives a reset edge as one that
drops every row, ignores ``bc_valid``, ``bc_swap``, ``wf_valid`` and
``wf_col``, and loads every register, since every clock gate is enabled in
reset. The tile testbench ``gemm_tile_tb`` (``tb/README.rst``, section Tile
testbench) was then written from that text with its own model, and runs as
an ``extra_bench`` of ``signoff/gemm_tile.toml``. Its outputs are compared in
every cycle, with ``ps_valid`` high or low, and the data ports carry random
values in every cycle, reset cycles included.

Run tile-tb is ``signoff run signoff/gemm_tile.toml --only
design,bench,mutants,coverage --out build/signoff/tile-tb -j 3`` on 4266486.
It drew the same 54 mutants as tile-base, and no survivor is left::

    PASS  coverage     3 of 3 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 166 s
    mutants all 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - tile-base
     - tile-tb
   * - mutants over all modules
     - 30 of 30
     - 30 of 30
   * - control mutants
     - 14 of 20
     - 20 of 20
   * - survivors
     - 91, 92, 96, 102, 104, 106
     - none
   * - lines, branches covered
     - 69 of 69, 10 of 10
     - 69 of 69, 10 of 10
   * - bench items (unit testbench)
     - 14 of 14
     - 14 of 14

Tile-base ran with ``-j 2`` and tile-tb with ``-j 3``, so their times do not
compare. The first mismatch of each former survivor is listed in
``tb/README.rst`` (section Tile results). Two earlier tries of tile-tb
failed on the bench itself:

- with no mutant on, because Verilator carries on after ``$finish`` to the
  end of the block, where the bench then printed ``BENCH FAIL``. The two
  verdicts now sit in separate branches;
- on 5d18b9f the bench did not build in sign-off (``BADVLTPRAGMA``), because
  a comment that begins with the word ``Verilator`` is read as a pragma. The
  comment was reworded in 4266486.

The bench is seen to fail on a bad input: ``make tile-bench-case`` gives the
first row out a wrong expected value on column 0 and passes only when the run
fails with that mismatch, in Verilator and in the simulator::

    PASS tile bench case: the wrong expected value fails the run (MISMATCH ps_sum column 0 57611, expected 57610 (ps_valid 1) at 14.280 ns)
    PASS tile bench case: the wrong expected value fails the run (MISMATCH ps_sum column 0 -75826, expected -75825 (ps_valid 1) at 14.960 ns)

Not checked or not run:

- the sign-off's bench check still runs only the unit testbench, and the
  tile bench counts only for coverage and mutants. Whether the gatesim check
  runs it was not tried, since this worktree has no routed tile;
- the tile bench ran on the synthesized netlist (``make tile-bench-netlist``)
  but not on a routed one;
- ``make ci`` does not call the tile bench's make targets, so its failing
  case runs only by hand;
- ``scan_out`` is not read, and scan shift is not exercised. The scan
  inputs are held low in every run.
