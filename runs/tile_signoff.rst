Sign-off of the routed tile, timing and layout (tile-9)
=======================================================

The routed tile of tile-9 was run through sign-off's timing and layout
groups (``signoff run signoff/gemm_tile.toml --only timing,layout``) on
``12_droute.def``. Sign-off wrote its own netlist and extracted the
parasitics itself; no GDS exists yet, so the decks were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, SS
     - +13.3 ps
     - +4.33 ns
   * - setup slack, TT
     - +64.1 ps
     - +4.38 ns
   * - setup slack, FF
     - +80.7 ps
     - +4.40 ns
   * - hold slack, SS
     - +24.6 ps
     - +24.6 ps
   * - hold slack, FF
     - +8.8 ps
     - +8.8 ps

Other figures: clock latency 220 ps at SS, skew 31 ps, clock slew 30 ps,
port skew 19 ps, power 15.1 mW on the top testbench's workload, static drop
0.19 % (1.3 mV) against the 0.5 % limit, 157,000 um of signal wire.

Every check of the two groups passed but one; the pending rows that covered
them were removed. ``electrical`` failed on three inputs that drive logic with
no buffer between::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_swap, bc_valid, rst_n

The flow now buffers every input port before global placement
(``buffer_ports -inputs``), and the tile is being laid out again with it.
Not run: the function and logic groups, the decks, and the fast corner's
drop.

Tile-10 is the same tile with the input buffers (305 of them). It routed with
no router violation, at -9.3 ps by the flow's extraction. Sign-off's
electrical and slack groups then passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - tile-9
     - +13.3
     - +80.7
     - +24.6
     - +8.8
   * - tile-10
     - +0.6
     - +75.1
     - +27.3
     - +9.4

The input buffers cost 12.7 ps of setup at SS, which leaves the tile without
margin. The other groups of tile-10 were not run again.
