Leola-GEMM specification
========================

Leola-GEMM is one GEMM unit of the NPU, hardened as an ASAP7 macro that runs at
1.47 GHz (680 ps) at SS, 0.63 V, 100 C. It multiplies a block of FP8
activations by a block of stationary FP8 weights and accumulates the products
in SRAM, 32 output columns wide and up to 512 rows deep. Operands are turned
into a sign and an 8-bit magnitude with a shared exponent before they reach the
multipliers, so the array is integer logic. During the compute phase of a job
the unit performs 32 x K multiply-accumulates every cycle, with K = 16.

Ports, registers and the outcome of requests that meet are given in
the Interface document. Floorplan, clocking and power are derived in the
Physical design flow notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - holds
   * - tile
     - ``gemm_tile``
     - 8, ``u_tile0`` to ``u_tile7``
     - four stationary weight columns with shadow copies, 4 x K multipliers,
       column reduction
   * - top
     - ``gemm_unit``
     - 1
     - feeder, weight loader, accumulator, drain, control, APB, self-test
       engine, 20 SRAM macros

The tile is a hardened partition with its own sign-off. The top instantiates it
eight times with no parameter override. K is ``gemm_pkg::K``.

K is 16. At this depth the trial synthesis gave 22,432 cells for the tile and
32,693 for the top's own logic, and placement gave 25,986 instances for the
tile and 68,890 for the top, about 277,000 in all with eight tiles. At K = 8
the total would be about 175,000, further from the 320,000 that the
requirements plan for.

Computation
-----------

A job computes ``C = A x W`` where ``A`` has ``M`` rows and ``16B`` columns and
``W`` has ``16B`` rows and 32 columns. Block ``b`` is the slice of depth 16
that starts at ``16b``. For every row ``r``, column ``c`` and block ``b`` the
tile column forms one partial over the 16 elements of the block, and the
accumulator adds the partials of all blocks into the row's sums. ``M`` is even,
from 2 to 512, and ``B`` is from 1 to 64. Software pads an odd ``M`` with a
zero row.

Number formats
--------------

Each job sets the format of its activations and of its weights apart.

.. list-table::
   :header-rows: 1

   * - format
     - fields
     - bias
     - special values
   * - E4M3
     - sign, 4-bit exponent, 3-bit mantissa
     - 7
     - exponent 15 with mantissa 7 is NaN, there is no infinity
   * - E5M2
     - sign, 5-bit exponent, 2-bit mantissa
     - 15
     - exponent 31 is infinity (mantissa 0) or NaN

Exponents are rebased to the E5M2 scale, so one datapath serves both formats:

- E4M3: ``x = f + 8`` for ``f >= 1``, and ``x = 9`` for a subnormal (``f = 0``).
- E5M2: ``x = f`` for ``f >= 1``, and ``x = 1`` for a subnormal.

The significand ``s`` is the mantissa with its implicit bit, left-aligned in
8 bits: ``{1, m, 0000}`` for E4M3 and ``{1, m, 00000}`` for E5M2, with a 0 in
place of the implicit bit for a subnormal. An element's value is then
``(-1)^sign x s x 2^(x - 22)``.

A NaN or an infinity is taken as zero (``s = 0``) and sets the job's NaN flag
(``STATUS.NAN_SEEN`` at the end of the job). An element with ``s = 0`` takes
no part in the maximum below.

Conversion
~~~~~~~~~~

A group is one activation row (16 elements) or one weight column (16
elements). Its exponent ``G`` is the largest ``x`` among its elements with
``s > 0``, or 0 if there is none. Each element becomes a sign and a magnitude

``mag = s >> (G - x)``

truncating, with every bit shifted out when ``G - x >= 8``. The sign is kept
even when the magnitude is 0. An element with ``s = 0`` has magnitude 0.

Tile products
~~~~~~~~~~~~~

For a row with exponent ``Ga`` and a column with exponent ``Gw`` the tile
forms the partial

``P = sum over k of (-1)^(sa_k xor sw_k) x maga_k x magw_k``

as a 21-bit two's-complement number (``|P| <= 16 x 255 x 255``), and the
combined exponent ``e = Ga + Gw`` (6 bits). The partial stands for
``P x 2^(e - 44)``.

Accumulator
~~~~~~~~~~~

A row holds an exponent ``X`` (8 bits) and 32 sums ``S[c]`` of 24 bits in
two's complement. The row stands for ``S[c] x 2^(X - 44)``.

For a row of block ``b`` the block exponent is ``E = Ga + Wmax``, where
``Wmax`` is the largest ``Gw`` of the block's 32 columns. Then:

- on the job's first block, ``X' = E`` and the old sums are taken as 0;
- on a later block, ``X' = max(X, E)``.

Each lane forms, in 25 bits,

``T[c] = (S[c] >>> (X' - X)) + (P[c] >>> (X' - e[c]))``

where ``>>>`` is an arithmetic shift (floor), and a shift of 24 or more places
gives 0 for a value at or above zero and -1 for a negative value. If any
``T[c]`` of the row lies outside ``-2^23 .. 2^23 - 1``, every lane of the row
is shifted, ``S'[c] = T[c] >>> 1``, and ``X'`` increases by 1. Otherwise
``S'[c] = T[c]``. One place always suffices, because ``|P| < 2^20``. The row
is then written back with ``X'`` and ``S'``.

With ``B <= 64`` the exponent never leaves 8 bits: ``E <= 60`` and ``X`` grows
by at most one a block beyond the largest ``E``.

Drain
~~~~~

Each sum becomes a BF16 value, round to nearest, ties to even. A sum of 0
gives ``0x0000``. Otherwise, with ``p`` the position of the leading one of
``|S|`` (0 to 23), the BF16 exponent field is ``p + X + 83`` (bias 127), and
the 7 bits below the leading one form the mantissa, rounded by the bits below
them. A carry out of the mantissa increments the exponent. The sign bit is 1
for a negative sum. With ``X <= 124`` the exponent field stays between 83 and
231, so no overflow, infinity or subnormal can occur.

Data flow
---------

Activations arrive from the south as 256-bit beats (two rows) and are written
into the activation bank that is being filled. Weights arrive from the south as
128-bit beats, one column a beat, and are written into the weight bank being
filled. A bank holds one block of one job (``M`` rows, or 32 columns). Blocks
use the two banks of each store in turn, continuing from job to job. After a
reset or a self-test both banks are empty and the next block goes to bank 0.

The weight loader reads one column a cycle from a full weight bank, converts
it and writes it into the shadow registers of one tile column over the 128-bit
fill bus, so a block takes 32 cycles. It also forms ``Wmax`` of the block. It
starts on the next block as soon as the current block has swapped and the next
weight bank is full.

The feeder reads one activation row a cycle, converts it and broadcasts it to
all eight tiles. The align half of the conversion (F2) is built twice from two
copies of the F1 registers, one for each tile row, so that each row's
broadcast starts on its own side of the SRAM spine; both copies give the same
values. The input registers of an activation or weight beat capture bank,
address and data in every cycle, and the store is written only in the cycle
after a transfer. The first row of a block carries the swap flag, which copies
shadow to active registers in every tile. ``Wmax`` and the column exponents
switch with the same flag and travel with the row, so rows of the old block
still in flight keep the old block's values.

A block is issued when its activation bank is full, its weights are in the
shadow registers, and every row of the previous block has been issued. Rows
then go out one a cycle with no gap. Row ``r`` is only issued on an edge of
the same parity as ``r``, so the row parity and the bank parity of the
accumulator follow the edge parity.

After the last block of a job the drain reads each row, converts the 32 sums
to BF16 and sends them north, 8 values a beat, four beats a row.

Pipeline
--------

Edges count from the activation SRAM read. The latency is fixed and there is
no stall. A bubble is a cleared valid bit. Stage names are part of the
register names, so timing reports can be grouped by stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
     - work
   * - 0
     - F0
     - feeder
     - activation SRAM read captured
   * - 1
     - F1
     - feeder
     - SRAM word registered, row half selected
   * - 2
     - F2
     - feeder
     - row exponent, offsets and shifted magnitudes, captured by the eight
       tile input registers; row exponent read captured (X0)
   * - 3
     - T1
     - tile
     - partial products and the first half of the column reduction
   * - 4
     - T2
     - tile
     - rest of the reduction and the final add, partial and combined exponent
       registered at the tile output. ``X'`` and ``X' - X`` registered. Row
       sums read captured (A0)
   * - 5
     - A1
     - accumulator
     - read sums shifted by ``X' - X`` and registered. Partials carried across
       the spine and shifted by ``X' - e``
   * - 6
     - A2
     - accumulator
     - lanes added, lane overflow flags registered
   * - 7
     - A3
     - accumulator
     - row overflow formed across the band, rescale applied at the SRAM
       inputs, sums and exponent write captured

Activation read to accumulator write takes 7 cycles (the requirements allow
16). The sums store is written 3 edges after it is read and the exponent store
5 edges after, both odd, so the bank that is read at an edge is never the bank
that is written.

A row never returns to the accumulator while its earlier update is in flight.
Blocks start at least 38 edges apart, and a block issues each row once. The
loader needs 32 cycles for the next block's columns and starts only after the
swap of the current block. Its pipeline, the tile's fill register and a
three-cycle gap before the next swap add 4 cycles, and a block starts only on
an even edge. The minimum distance between two reads of one row is therefore
38 edges against the 3 that a write needs, so the accumulator has no
forwarding. An assertion in the accumulator checks a distance of at least 8.

Throughput and overhead
~~~~~~~~~~~~~~~~~~~~~~~

With ``M >= 38``, blocks follow one another with no gap and the unit performs
32 x K multiply-accumulates a cycle. A block of fewer rows waits for the
loader, so ``M = 32`` runs at 32/38 of the peak rate. Between jobs the drain takes 4 cycles a row. The next job's
configuration crosses and its first weight block loads during the drain, so
the per-job overhead is the drain (``4M`` cycles), the 7-cycle latency, and
the cycles to load its first block when that could not overlap.

Memories
--------

All SRAMs are ASAP7 fakeram macros behind the wrapper ``gemm_sram``, which adds
the self-test multiplexer and comparator. Their timing view is typical only,
so every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1

   * - index
     - store
     - macro
     - instances
     - organisation
   * - 0 to 3
     - activations
     - fakeram_256x128
     - ``u_act_sram0`` to ``3``
     - banks 0 and 1 of two macros each (0 and 1, 2 and 3), 256 x 256 bits,
       two rows an address, so row ``r`` lies at address ``r >> 1`` in the
       macro for half ``r & 1``
   * - 4, 5
     - weights
     - fakeram_256x128
     - ``u_wgt_sram0``, ``1``
     - one macro a bank, column ``j`` at address ``j``
   * - 6 to 17
     - accumulators
     - fakeram_256x128
     - ``u_acc_sram0`` to ``11``
     - even-row bank 0 to 5, odd-row bank 6 to 11, row ``r`` at address
       ``r >> 1``. Lane ``c`` is bits ``24c+23 .. 24c`` of the 768-bit word,
       and macro ``j`` of a bank holds bits ``128j+127 .. 128j``
   * - 18, 19
     - row exponents
     - fakeram7_256x32
     - ``u_exp_sram0``, ``1``
     - even and odd rows, ``X`` in bits 7:0 of the word at ``r >> 1``

For IR analysis each active macro draws 3 mW. The SRAM inputs need 50 ps of
hold at every corner.

Control and self-test
---------------------

Control sits behind an APB3 slave on ``pclk``. The registers and start rules
are in the Interface document. Starts and ends cross between the domains as follows.

- Start: a four-phase request and acknowledge. The APB side raises the request
  with the held configuration. The core captures the configuration (qualified
  by the synchronized request) while its own acknowledge is low, then raises
  the acknowledge. The APB side drops the request on the acknowledge or on
  ``CORE_RESET``. The request sent to the core is also cleared by ``rst_n``
  itself, through the three-stage synchronizer below, so a start accepted
  after ``rst_n`` falls but before ``CORE_RESET`` rises never reaches the
  core, whatever the length of the reset.
- End: the core counts ended jobs and self-tests in a two-bit Gray counter,
  which moves two ``clk`` edges after the edge that takes a job's last result
  beat or a self-test's result. The count crosses through a two-stage
  synchronizer and one more ``pclk`` register, one stage more than
  ``CORE_RESET``, so a count that a core reset moves is never seen before the
  reset is. Each change is one end event (Interface, Starting work, gives
  when it sets ``DONE``). The self-test result and the job's NaN flag are
  held stable in the core from before the count changes until the next
  start, and are captured by the APB side on the event. The APB side's
  count of seen ends is held through an APB reset, so an end in it raises
  its event after the release, and follows the end count while
  ``CORE_RESET`` is 1, which drops those ends.
- Core active: a level from the core, high while it holds a running or
  pending job or a self-test. It rises at the ``clk`` edge at which the core
  captures a start and falls one ``clk`` cycle after the end count moves. It
  crosses through the same stages as the count (a two-stage synchronizer and
  one more ``pclk`` register), and the APB side counts the core as active
  while the synchronizer's output or that register is high. The level is
  therefore seen after two stages when it rises, so a start that the core
  captures before the next ``pclk`` edge reads ``BUSY`` 1 from the first
  access after an APB reset in that cycle, and after three when it falls, so
  the APB side never reads the core idle before it has seen the end. The
  crossing's 600 ps bound on each path keeps the two falling changes in
  order at the synchronizer, since they leave the core 680 ps apart.
  ``BUSY`` and the start rules read it, which matters after an APB reset,
  when the APB side counts no work in flight while the core may still hold
  some.
- Core in reset: ``CORE_RESET`` comes from a three-stage reset synchronizer
  clocked by ``pclk`` and cleared asynchronously by ``rst_n``, so even a
  short pulse between two ``pclk`` edges is caught, followed by two plain
  ``pclk`` flops. It changes only at ``pclk`` edges: it rises at the second
  edge after ``rst_n`` falls and falls at the fifth edge after ``rst_n``
  rises (the third and the sixth when the synchronizer resolves late). It
  refuses starts and clears the request and the jobs in flight. Since it
  changes only at ``pclk`` edges, ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` change only after a rising ``pclk`` edge or together with
  the APB inputs, and only ``presetn`` (the APB reset) drops ``apb_pready``
  at once.

The self-test engine runs the six elements of March C- over all 20 macros in
parallel at core speed, once for each of eight data backgrounds: solid words,
then alternating runs of 1, 2, 4, 8, 16, 32 and 64 bits, each with its
complement (Interface, Self-test). Address, control and a one-hot background
select go out through an equal number of register stages to every wrapper,
and each wrapper keeps a sticky fail bit. Since the select is one-hot or zero,
bit ``i`` of a background depends either on ``i mod 8`` (solid words and runs
of 1 to 4 bits) or on ``i div 8`` (runs of 8 bits and more). A wrapper
therefore forms one value for each of these classes rather than a whole word:
bit ``i`` of the write data is the OR of its two classes' values, of which the
unused one is 0, and the read word is compared class by class, a class
failing when it holds a 0 where 1 is expected or a 1 where 0 is expected.
During a self-test ``act_in_ready`` and ``wgt_in_ready`` are low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 0.68 ns
     - core, enters at the northeast corner. In function and self-test
       ``clk`` must run at least five times as fast as ``pclk``
   * - ``pclk``
     - 10 ns
     - APB, asynchronous to ``clk``

The requirements fix only the periods of the table (a ratio of 14.7), and
the crossings set the bound on the ratio. An APB reset right after a start
clears the held configuration at the next ``pclk`` edge, so one ``pclk``
period must cover the 600 ps crossing bound and the core's synchronizer and
capture edges, about four ``clk`` cycles, which allows a ``clk`` period of
up to about 2.3 ns against a 10 ns ``pclk``. With ``clk`` at 4 or 5 ns
against a 10 ns ``pclk`` the core can capture the cleared configuration,
and with ``clk`` at 100 ns or slower ``CORE_RESET`` can fall before the
core's own reset synchronizer has released.

In scan shift both clocks run at 5 ns (200 MHz). Setup uncertainty is 20 ps
and hold uncertainty 8 ps in every mode, with 5% OCV on cells and nets.

.. list-table::
   :header-rows: 1

   * - mode
     - what is timed
   * - ``func``
     - jobs, with the SRAM inputs on the functional path
   * - ``mbist``
     - the self-test paths into every SRAM at core speed
   * - ``shift``
     - scan shift at 200 MHz, with ``scan_en`` and ``test_mode`` high

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in each domain; ``rst_n`` also clears the three-stage
``pclk`` synchronizer of ``CORE_RESET`` (Control and self-test). All other
flops reset synchronously, because the ASAP7 scan flop has no asynchronous
reset, except the request flop that sends the start request to the core,
which that synchronizer clears. Every clock gate is enabled while its domain
is in reset, so that the reset reaches the flops behind it. The ready and
valid outputs are gated by the synchronizer output, which falls as soon as
the reset is asserted.

Clock gating is used for the weight registers, pipeline stages, accumulator
lanes and the self-test engine. Every gate is the ASAP7 ICG behind the wrapper
``gemm_icg``, with its test enable on ``scan_en``. Full scan replaces every
flop but the synchronizers and the request flop. Chains are per clock
domain, so no lockup latch is needed.
