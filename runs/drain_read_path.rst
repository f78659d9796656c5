Drain read path (drain-1 and drain-2)
=====================================

The top placed at -50.8 ps WNS in the CI flow of commit 4073669, against the
-34 ps that placement is allowed. The worst paths all ran from an
accumulator SRAM read into the drain's magnitude logic::

    u_acc_sram5.g_wide.u_macro/rd_out[59]          239.8   (typical view, 10 % derate)
    bank and beat select, AO22 AO211 OR2           +75
    buffers across the spine to the drain          +120
    magnitude, NOR NAND AND chain                  +135
    u_drain.g_lane[5].u_bf16.d1_mag_q[21]/D        668.2   required 617.4, slack -50.8

The drain lies outside the fixed pipeline, so it can take one more stage. The
read word is now registered right after the bank and beat select
(``d1_sums_q``), and the leading-one search moved into the magnitude stage.
The south handshake paths into the sequencer's ready registers were the next
worst (-34.7 ps for ``wgt_in_valid``), so the sequencer now forms the next
ready for both outcomes of the handshake and lets the late valid choose.
Results at the ports are unchanged, and the testbench passes every run.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - SRAM read into the drain
     - -50.8
     - +2.3
   * - drain leading one and normalize
     - -27.3
     - +12.1
   * - ``wgt_in_valid`` to ``wgt_ready_q``
     - -34.7
     - +41.9
   * - ``act_in_valid`` to ``act_ready_q``
     - -26.0
     - +26.6
   * - WNS, TNS
     - -50.8, -3.61 ns
     - -10.9, -0.10 ns
   * - stage balance spread
     - 56.9
     - 37.5

Both runs were placements with ideal clocks, from commit 6908894 and its
parent, with the same tile views. The top grew by 258 synthesized cells and
234 registers. The remaining worst paths are the feeder into the tiles'
broadcast pins (-10.9 ps), the feeder's F1 registers (-9.1 ps), the
``act_in_ready`` output (-8.7 ps) and the self-test compare in one SRAM
wrapper (-8.0 ps). The D1 margin of the drain is small, and the SRAM figures
rest on the macros' typical view, so they are estimates.

Capture beside the macros (drain-2)
-----------------------------------

The clean CI flow of commit 85ff865 placed the same path at -82.9 ps. The new
``d1_sums_q`` now sat in the middle of the spine, and the read, the select and
about 180 um of wire from ``u_acc_sram11`` still had to fit one cycle::

    u_acc_sram11.g_wide.u_macro/rd_out[99]      239.8
    six buffers along the spine                  +187
    AO332 select, OR2 and seven more buffers     +278
    u_drain.d1_sums_q[163]/D                     705.0   required 622.2, slack -82.9

Each pair position of the accumulator macros now has its own 128-bit capture
register (``g_pair[j].d1_word_q``), fed only by the two macros of the pair
and gated by its own clock gate, so it can stand beside them. The beat is
formed in the next cycle as an OR of the captured halves (``d2_sums_q``), and
the conversion follows one cycle later. Two earlier attempts, which chose the
beat with one register or masked the halves with one flag, moved the worst
path to that register's fan-out (-68.1 and -89.5 ps) and were dropped.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - drain read into the capture register
     - -57.9
     - +18.2
   * - beat select
     - none
     - +20.8
   * - magnitude and leading one
     - -49.7
     - +15.2
   * - WNS, TNS of the top
     - -91.4, -18.9 ns
     - -51.1, -4.55 ns
   * - stage balance spread
     - 117.2 (fail)
     - 76.9

Both runs are private placements with ideal clocks of commit 54237d3 and its
parent through the same flow. The top grew by 1,066 synthesized cells and 808
registers. The worst paths left are the feeder into the tiles' broadcast pins
(F2, -51.1 ps), A1 (-34.6 ps) and A2 (-25.9 ps). The feeder's slack moved by
about 40 ps between placements with no change to its RTL, so one placement
says little about it, and the top's placed WNS is still outside the -34 ps
that the trial placement aims at.
