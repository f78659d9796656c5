Interface
=========

This note gives what is seen at the ports and registers of ``gemm_unit`` and
``gemm_tile``. A testbench can be written from it and from the number formats
in the specification (sections Number formats and Computation). Times are in cycles of the clock
that owns the port.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 680 ps, enters at the northeast corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, as ``rst_n``
   * - ``act_in_valid``
     - in
     - 1
     - clk
     - activation beat offered
   * - ``act_in_ready``
     - out
     - 1
     - clk
     - activation beat accepted when high with ``act_in_valid``
   * - ``act_in_data``
     - in
     - 256
     - clk
     - two activation rows, row ``2i`` in bits 127:0, row ``2i+1`` in
       bits 255:128
   * - ``wgt_in_valid``
     - in
     - 1
     - clk
     - weight beat offered
   * - ``wgt_in_ready``
     - out
     - 1
     - clk
     - weight beat accepted when high with ``wgt_in_valid``
   * - ``wgt_in_data``
     - in
     - 128
     - clk
     - one 16-deep weight column
   * - ``res_out_valid``
     - out
     - 1
     - clk
     - result beat offered
   * - ``res_out_ready``
     - in
     - 1
     - clk
     - result beat taken when high with ``res_out_valid``
   * - ``res_out_data``
     - out
     - 128
     - clk
     - eight BF16 results
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid in the cycle that completes a read
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer completes in a cycle with ``apb_psel``, ``apb_penable`` and
       ``apb_pready`` high
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error response, valid with ``apb_pready``
   * - ``done``
     - out
     - 1
     - pclk
     - level, equal to ``STATUS.DONE``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - held high in every test mode, low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - clk, pclk
     - scan chains 0 to 7 and 8 on ``clk``, chain 9 on ``pclk``

``scan_en`` and ``test_mode`` are low in function and self-test. Chains 0 to 7
each pass through one tile (chain ``i`` through ``u_tile<i>``).

Operand transfers
-----------------

A beat is taken on a rising edge of ``clk`` where both ``valid`` and ``ready``
are high. ``ready`` may rise and fall in any cycle and does not wait for
``valid``. A source must hold ``valid`` and the data until the beat is taken.

The activation and weight ports are separate streams. Each carries the
operands of accepted jobs in the order in which the jobs were started, and the
blocks of a job in order. For a job of ``M`` rows and ``B`` blocks:

- the activation port carries, for each block ``b = 0 .. B-1``, ``M/2`` beats,
  beat ``i`` holding rows ``2i`` and ``2i+1`` of that block;
- the weight port carries, for each block, 32 beats, beat ``j`` holding
  column ``j`` (byte ``k`` of the beat is element ``k`` of the column).

Byte ``k`` of an activation row is element ``k`` of the row's 16-element slice
of block ``b``. Element ``k`` of column ``j`` multiplies element ``k`` of every
row of the same block.

``act_in_ready`` is high only while all of the following hold:

- the core is out of reset and no self-test runs;
- a job whose configuration has reached the core (running or pending) still
  expects activation beats;
- the activation bank that takes that job's next block is empty or is being
  filled with that block.

``wgt_in_ready`` follows the same rules for weights. A bank is closed when it
holds one whole block, that is ``M/2`` activation beats or 32 weight beats, so
beats of two jobs never share a bank. A bank is freed once the feeder (or the
weight loader) has read its last row (or column). Beats offered before the
job's start write has reached the core wait with ``ready`` low.

Results
-------

After the last block of a job, the drain sends ``M`` rows of 32 results, four
beats a row, rows in order ``0 .. M-1``. Beat ``q`` of a row holds columns
``8q .. 8q+7``, column ``8q+i`` in bits ``16i+15 .. 16i``, each a BF16 value.
``res_out_valid`` stays high and ``res_out_data`` stays stable until the beat
is taken. ``res_out_ready`` low stalls the drain for as long as it is low, and
no result is lost or repeated.

Registers
---------

Every register is 32 bits wide at a word address. Reads of an unlisted
address return 0 with ``apb_pslverr`` high. Writes to an unlisted or read-only
address are ignored and answered with ``apb_pslverr`` high. Bits not listed
read 0. Outside an APB reset, every access other than a start write that
waits for the handshake (Starting work) completes without wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C47_0010 (K = 16) or 0x4C47_0008 (K = 8). Bits 7:0 give K.
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START`` (write 1 to start a job with ``JOB_*``), bit 1
       ``SELFTEST`` (write 1 to start a self-test). Writing both bits at once
       is refused. A write with both bits 0 does nothing and completes
       without ``apb_pslverr``. Reads 0.
   * - 0x008
     - ``STATUS``
     - W1C (bits 2 and 5), the rest RO
     - bit 0 ``BUSY``, bit 1 ``PENDING``, bit 2 ``DONE`` (W1C), bit 3
       ``CORE_RESET``, bit 4 ``SELFTEST_RUN``, bit 5 ``NAN_SEEN`` (W1C), bit 6
       ``SELFTEST_FAIL``, bit 7 ``SELFTEST_VALID``. A write to ``STATUS``
       completes without ``apb_pslverr``.
   * - 0x00C
     - ``JOB_ROWS``
     - RW
     - bits 9:0 ``M``, rows of the job, even, 2 to 512 (0 encodes 512 is not
       used: 0 and odd values are refused at the start write)
   * - 0x010
     - ``JOB_BLOCKS``
     - RW
     - bits 6:0 ``B``, blocks of the job, 1 to 64 (0 and values over 64 are
       refused at the start write)
   * - 0x014
     - ``JOB_FORMAT``
     - RW
     - bit 0 activation format, bit 1 weight format (0 E4M3, 1 E5M2)
   * - 0x018
     - ``SELFTEST_RESULT``
     - RO
     - bits 19:0, one fail bit a macro, in the order of the memory table in
       the specification (0 to 3 activations, 4 and 5 weights, 6 to 17
       accumulators, 18 and 19 row exponents). Valid when
       ``STATUS.SELFTEST_VALID`` is 1.

``JOB_ROWS``, ``JOB_BLOCKS`` and ``JOB_FORMAT`` reset to 2, 1 and 0.

Status bits
~~~~~~~~~~~

- ``BUSY`` is 1 while any job or self-test that was accepted has not ended, and
  while the core reports itself active (see APB reset alone). It is set by the
  accepted start write itself.
- ``PENDING`` is 1 while two accepted jobs have not ended at the APB side
  (Starting work gives when an end reaches it).
- ``DONE`` is set when a job or a self-test ends, and cleared by writing 1. A
  write of 1 to ``DONE`` in the same cycle as an end event leaves it set.
- ``CORE_RESET`` is the APB side's copy of the core reset and changes only
  at ``pclk`` edges. It rises at the second ``pclk`` edge after ``rst_n``
  falls (the third when its synchronizer resolves late), however short the
  pulse, so a transfer that completes at the third edge (the fourth when
  late) or later reads it 1 and sees starts refused. It falls at the fifth
  ``pclk`` edge after ``rst_n`` rises (the sixth when late). A start that
  completes before it rises is given under Resets.
- ``SELFTEST_RUN`` is 1 while an accepted self-test has not ended.
- ``NAN_SEEN`` is set at the end of a job in which any operand was a NaN or an
  infinity, and cleared by writing 1. A write of 1 in the same cycle as such
  an end leaves it set.
- ``SELFTEST_FAIL`` is the OR of ``SELFTEST_RESULT``. ``SELFTEST_VALID`` is set
  at the end of a self-test and cleared by the accepted ``SELFTEST`` write of
  the next one.

Starting work
-------------

A write of ``CTRL.START = 1`` is accepted when:

- ``CORE_RESET`` is 0, no self-test is in flight, ``JOB_ROWS`` and
  ``JOB_BLOCKS`` hold legal values, and
- either no job is in flight and the core is idle, or exactly one job is in
  flight (it then becomes the pending job).

A write of ``CTRL.SELFTEST = 1`` is accepted when ``CORE_RESET`` and ``BUSY``
are 0. Any other start write is refused: it completes with ``apb_pslverr``
high and changes nothing.

An accepted start copies ``JOB_*`` into a held configuration that crosses to
the core with a four-phase request and acknowledge. While an earlier request
is still being acknowledged, a start write waits with ``apb_pready`` low until
the handshake is idle (at most about six ``pclk`` cycles plus four ``clk``
cycles), and is then accepted or refused by the rules above. Software may
change ``JOB_*`` as soon as the start write has completed.

Each accepted job and self-test ends exactly once with one end event, which
sets ``DONE``. A job ends when its last result beat has been taken. A
self-test ends when its last read has been compared. The core's end count
moves two ``clk`` edges after the edge that takes the job's last result beat,
or the self-test's result. ``DONE`` and the ``done`` pin rise at the fourth
``pclk`` edge after the count moves (the fifth when a synchronizer resolves
late), and at the same edge ``PENDING`` falls, or ``BUSY`` when no other
work is in flight.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - start while one job runs
     - accepted as the pending job. Its configuration crosses at once and its
       operands are taken as soon as banks are free. ``BUSY`` stays 1 until
       both jobs end. ``DONE`` is set at each end.
   * - start while two jobs are in flight
     - refused with ``apb_pslverr``
   * - job start and self-test start in back-to-back writes
     - the first accepted write makes ``BUSY`` 1, so the second is refused
   * - self-test start while a job runs, is pending or is draining
     - refused
   * - start or self-test start while ``CORE_RESET`` is 1
     - refused
   * - start or self-test start that completes after ``rst_n`` falls but
       before ``CORE_RESET`` rises
     - may be accepted, and is then dropped with no ``DONE`` (Resets, Core
       reset alone)
   * - APB access while the core is in reset
     - answered normally, registers keep their values, starts are refused
       once ``CORE_RESET`` reads 1
   * - south beats for a bank that compute reads
     - not taken (``ready`` low) until the feeder or loader frees the bank
   * - south beats of the next job during a drain
     - taken into free banks, and the next job's first weight block is loaded
       into the tiles' shadow registers; its compute starts when the drain has
       read every row
   * - south beats offered during a self-test
     - not taken, both ``ready`` outputs are low for the whole test
   * - write of 1 to ``DONE`` or ``NAN_SEEN`` with an end event in the same
       cycle
     - each bit that the end sets stays 1: ``DONE``, and ``NAN_SEEN`` when
       the job's operands had a NaN or an infinity

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, for any length, and
independently. Each is asserted asynchronously and released through its own
two-stage synchronizer.

Core reset alone (``rst_n``):

- ``act_in_ready``, ``wgt_in_ready`` and ``res_out_valid`` fall as soon as
  ``rst_n`` falls, so no transfer completes on the first edge of the reset,
  and they stay low until the synchronizer releases.
- The running and the pending job are aborted, with no end event and no
  ``DONE``. Every bank is marked empty, so beats taken for the aborted jobs are
  dropped. A self-test in progress is aborted in the same way.
- ``CORE_RESET`` rises and falls at the ``pclk`` edges given under Status
  bits, however short the reset pulse. While it is 1 the APB side refuses
  every start, drops any request, clears every job and self-test in flight
  and drops every end, so ``BUSY`` and ``PENDING`` read 0 once
  ``CORE_RESET`` falls.
- A start write that completes before ``CORE_RESET`` rises (at the first or
  second ``pclk`` edge after ``rst_n`` falls, or the third when late) can
  still be accepted. It is dropped with the other work in flight and sets no
  ``DONE``. Its request never reaches the core, because the request sent to
  the core is cleared by ``rst_n`` itself, through the first stages of the
  ``CORE_RESET`` synchronizer, for the whole reset however short.
- A job whose end has not reached the APB side by the edge at which
  ``CORE_RESET`` rises sets no ``DONE`` and no ``NAN_SEEN``, like an aborted
  job, although all its results were taken. The end reaches the APB side at
  the fourth ``pclk`` edge after the end count moves (the fifth when late,
  Starting work), so this happens when ``rst_n`` falls less than about two
  ``pclk`` cycles (20 ns) after the count moves.
- After its reset, the core accepts a request only after it has seen the
  request low, so a request raised before the reset never starts work.
- APB keeps answering, and the registers keep their values. The core reset
  reaches the APB side only through ``CORE_RESET``, so ``apb_pready``,
  ``apb_pslverr`` and ``apb_prdata`` change only after a rising ``pclk``
  edge or together with the APB inputs.

APB reset alone (``presetn``):

- ``apb_pready`` falls at once with ``presetn`` and is low until the
  synchronizer releases, so no APB transfer completes while the registers
  are being reset. A transfer in its access phase when ``presetn`` falls
  completes after the release, with its effect on the reset registers.
- Every register returns to its reset value and ``DONE`` is 0.
- A running job and a pending job continue. Their end events still set
  ``DONE`` (and ``NAN_SEEN`` when the job's operands had a NaN or an
  infinity). The APB side keeps its count of seen ends through the reset, so
  an end that reaches it during the reset raises its event at the first
  ``pclk`` edge after the synchronizer releases, the edge at which the first
  transfer can complete (a read completing there still returns ``DONE`` 0).
- While the core reports a job or a self-test in flight, ``BUSY`` reads 1
  from the first access after the release, as long as the core holds work,
  and every start is refused. ``PENDING`` reads 0 after the release until a
  start is accepted.
- ``BUSY`` then falls at the third or fourth ``pclk`` edge after the core's
  end count moves (the fifth when a synchronizer resolves late), never before
  the APB side sees that end. A start accepted from then on is counted after
  the end, so a second ``START`` is accepted as the pending job, and a new
  self-test reads ``SELFTEST_RUN`` 1 until its own end.

Neither reset alone ever starts a job or a self-test, and neither sets
``DONE`` by itself. The first transfer after a reset ends may come in the
first cycle in which ``ready`` (or ``apb_pready``) is high again.

Self-test
---------

A self-test runs March C- over all 20 macros in parallel at core speed (the
reference document on BIST and memory self-test, section on memory BIST and
its March C- table). Its six elements are run once for each of eight data
backgrounds. In a pass, March C- writes and reads the background where the
table writes 0 and its complement where the table writes 1. The background
of pass ``p`` is given below for bit ``i`` of a word.

.. list-table::
   :header-rows: 1

   * - pass ``p``
     - background
     - bit ``i`` of the background
   * - 0
     - solid
     - 0
   * - 1 to 7
     - alternating runs of ``2^(p-1)`` bits (1, 2, 4, 8, 16, 32, 64)
     - bit ``p-1`` of ``i``

Any two bits of one word differ in at least one pass, so a short or a
coupling between two bits of a word is found as well as stuck-at, transition
and address faults. The 32-bit row exponent macros see the runs of 32 and 64
bits as a solid word, which repeats pass 0 on them.

A pass takes 10 x 256 operations, one a cycle. One cycle without access
parts two passes, and the start and the tail that waits for the last compare
add 5 cycles. From the cycle in which the core starts the self-test to the
cycle in which it ends, a self-test therefore takes 8 x 2,560 + 7 + 5 =
20,492 ``clk`` cycles, 13.93 us at 680 ps. At the ports, the start write and
the ``done`` port lie about 50 cycles further apart because of the two
crossings (20,544 or 20,545 cycles in ``+test=selftest``).

``SELFTEST_RESULT`` bit ``m`` is 1 when any read of macro ``m`` returned a
word other than the one expected.

A self-test destroys every stored operand and sum. Every bank is marked empty
after it.

A self-test goes on through an APB reset alone. ``BUSY`` reads 1 until it
ends, and every start is refused in that time. ``SELFTEST_RUN`` reads 0,
because the start that the APB side knew of was reset. The end then has no
self-test start outstanding to answer, so it sets neither ``DONE`` nor
``SELFTEST_VALID`` and leaves ``SELFTEST_RESULT`` at 0. The end of a job
that outlives an APB reset still sets ``DONE`` (see APB reset alone).

Tile ports
----------

The tile has no reset of its own to synchronize. ``rst_n`` is synchronous
and comes from a register at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``bc_valid``
     - in
     - 1
     - a row is broadcast this cycle
   * - ``bc_swap``
     - in
     - 1
     - high for one cycle, the cycle before the first row of a block is
       driven. The shadow weights and exponents become active at the edge
       that captures that row, so it and every later row use them
   * - ``bc_sign``
     - in
     - 16
     - sign of each activation element
   * - ``bc_mag``
     - in
     - 128
     - 8-bit magnitude of each element, element ``k`` in bits ``8k+7 .. 8k``
   * - ``bc_exp``
     - in
     - 5
     - the row's exponent
   * - ``wf_valid``
     - in
     - 1
     - a weight column is written into the shadow registers
   * - ``wf_col``
     - in
     - 2
     - which of the tile's four columns
   * - ``wf_sign``, ``wf_mag``, ``wf_exp``
     - in
     - 16, 128, 5
     - the column's signs, magnitudes and exponent
   * - ``ps_valid``
     - out
     - 1
     - partials of a row, two cycles after the row was captured
   * - ``ps_sum``
     - out
     - 84
     - four 21-bit two's-complement partials, column ``c`` in bits
       ``21c+20 .. 21c``
   * - ``ps_exp``
     - out
     - 24
     - four 6-bit combined exponents, column ``c`` in bits ``6c+5 .. 6c``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the tile's two scan chains

Tile ``t`` holds output columns ``4t .. 4t+3``. The broadcast inputs are
captured by the tile's input registers in the cycle they are driven. The fill
inputs are registered at the tile's edge and written into the shadow registers
one cycle later. The top keeps at least three cycles between the last
``wf_valid`` of a block and the ``bc_swap`` that makes it active, and sends no
``wf_valid`` for the next block before that swap.

Tile timing
~~~~~~~~~~~

Cycle ``n`` ends at edge ``n``, which captures what the ports show in that
cycle. The tile holds these registers between its ports:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - register
     - loaded at edge ``n``
   * - fill register
     - ``wf_sign``, ``wf_mag`` and ``wf_exp`` of cycle ``n``, at every edge
   * - shadow weights of column ``c``
     - the fill register as it stood before the edge, when edge ``n - 1``
       captured ``wf_valid`` with ``wf_col = c``
   * - active weights of every column
     - its shadow weights as they stood before the edge, when edge ``n - 1``
       captured ``bc_swap``
   * - row register
     - ``bc_sign``, ``bc_mag`` and ``bc_exp`` of cycle ``n``, at every edge
   * - T1
     - the products of the row register with the active weights, when edge
       ``n - 1`` captured ``bc_valid``
   * - T2, which drives ``ps_sum`` and ``ps_exp``
     - the partials and combined exponents of T1, when T1 was loaded for a
       row at edge ``n - 1``

A row captured at edge ``n`` therefore leaves at edge ``n + 2`` with
``ps_valid`` high for one cycle, and is computed with the active weights as
they stand after edge ``n``. Column ``c`` of ``ps_sum`` and ``ps_exp`` holds
the partial ``P`` and the exponent ``e = Ga + Gw`` of the specification
(section Tile products) for that row and the active weights of column ``c``.
Rows may follow one another in every cycle. A swap takes every fill captured
before it, even one in the cycle just before, so the tile itself does not need
the three-cycle gap that the top keeps.

While ``ps_valid`` is low and ``rst_n`` is high, ``ps_sum`` and ``ps_exp``
hold the partials of the last row that left, or the values that the last
reset left. Outside reset they change only at an edge that sets
``ps_valid``.

Tile reset
~~~~~~~~~~

An edge at which ``rst_n`` is low is a reset edge. At a reset edge:

- ``ps_valid`` falls. Every row that the tile holds is dropped, and a row
  comes out only if ``rst_n`` is high at the edge that captures it and at the
  two edges after it;
- ``bc_valid``, ``bc_swap``, ``wf_valid`` and ``wf_col`` are ignored, so none
  of them acts after the reset;
- every register of the table is loaded, whatever the ports capture. The
  shadow weights of all four columns take the fill register, the active
  weights take the shadow weights, T1 takes the products of the row register
  with the active weights and T2 takes the partials of T1, so ``ps_sum`` and
  ``ps_exp`` may change at every reset edge.

This follows from the rule that every clock gate is enabled in reset (the
specification, section Clocks, resets and modes). After four reset edges no
register of the tile depends on its state before the reset. If a reset lasts
at least four cycles and ``bc_*`` and ``wf_*`` are held in the five cycles
that end at its last edge, every column's shadow and active weights hold the
held column afterwards, and ``ps_sum`` and ``ps_exp`` show the partials of the
held row with it until the first row after the reset leaves.

``scan_en``, ``test_mode`` and ``scan_in`` are held low in function.
``scan_out`` is not defined in function, because it carries the last flop of
each chain once the flow has stitched them.
