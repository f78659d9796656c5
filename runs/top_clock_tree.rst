First clock tree of the top (top-10)
====================================

Top-10 is the top placed against the routed tile's views (``VIEW_STAGE =
12_droute``), whose arcs now hold the tile's own tree of about 240 ps and the
hold cells on its inputs. Placed with ideal clocks it came to -110.0 ps, all
on the broadcast into the tiles: the tile's setup at its ``bc_*`` pins grew
from 73 ps in the placed view to 133 ps::

    660.0 ^ u_tile7/clk (gemm_tile)
   -132.7  527.3   library setup time
            -110.0   slack (VIOLATED)

Three trees were tried on that placement:

.. list-table::
   :header-rows: 1

   * - tree
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold cells
     - setup skew (ps)
   * - SRAM clock pins hung on the nearest leaf buffer input after the tree
     - -233.1
     - -233.0
     - -70.7
     - 3,929
     - 482
   * - one tree, macros as sinks
     - -172.4
     - -123.0
     - +6.1
     - 1,582
     - 258
   * - macro branches of their own and every gated net listed
     - -251.4
     - -153.1
     - -329.0
     - 5,939
     - 455

Hanging the SRAM pins went wrong twice. The first version took a leaf behind
a clock gate (``u_feeder.u_icg_f1``), which would have gated an SRAM's clock
with the feeder's enable; the leaves are now taken only where buffers alone
lead back to the port. The second put the pins on upstream nets with 17 loads
and long wires, and the macros were clocked 200 ps late instead of early::

    472.1 ^ clkbuf_5_2__f_clk/Y (BUFx12_ASAP7_75t_R)
    673.5 ^ u_acc_sram11.g_wide.u_macro/clk (fakeram_256x128)

With separate branches the gated nets were built as trees of their own below
their gates, and gated registers ended 450 ps after the others.

The flow keeps the single tree. Its insertion reaches 560 ps at the far
registers (the cap is 640 ps) and its worst paths are the broadcast into the
tiles, where the tiles are clocked with the top's registers although their
own registers sit 240 ps further down. The plan for the next round:

- clock the tile pins about 200 ps before the top's registers, on a trunk
  along the spine with its buffers placed by script, and rebuild the tile's
  views after that;
- give the tile inputs a minimum delay of 20 ps (the fastest clock to output
  of a top register at FF), which takes most of the hold cells off the
  tile's inputs and their setup cost;
- an early SRAM branch, with a buffer placed at each pair's pin channel
  rather than a wire to an existing leaf.

Not run: the fast corner, where hold is judged by sign-off, and the flat
insertion and skew over both levels.

Global route of top-10
----------------------

Global routing of top-10 failed on congestion at the middle of the die::

    [WARNING GRT-1285] 5582 nets must cross the edge of the area from (175.6, 0.0) to (273.0, 237.1) um,
    but at these settings the router counts 3715 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The tiles block M1 to M6 in their abstract, and M7 is vertical, so every
horizontal wire of the top (the broadcast to eight tiles, the partials to the
accumulator groups, the drain's reads) had to run in the strips or over the
SRAMs on M6. The routed tile used no M6 for signals, so its signals now stop
at M5, and its abstract drops the M6 obstruction: the top routes across the
tile rows on M6 between the tile's supply straps.
