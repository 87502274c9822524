skew-2: a tree buffer of their own for the far loads of a tree net (tried, not kept)
====================================================================================

Run route-2 found, on the frozen RTL's second placement, leaf buffers 40 to
56 um from their driver whose stage took 123 ps where a near one took 29 ps,
a lateness that balancing by added delay cannot take back. This run tried a
change of the tree's structure there: before the tree stage's balancing on
a global route, every inner clock net that drives only buffers (at least
four), and whose far loads' inputs arrive more than 40 ps after its first
load's, gives those far loads a BUFx12 of their own at their centre.

It ran on the tree stage database of ``make signoff`` on eceecb9
(``build/release/r10``, ``4_1_cts.odb``) in a scratch folder at 3 threads,
``flow/scripts/clock_route.tcl`` with the change against the same script
without it (the clean build's own run). Leaf arrivals are the mean late
arrival at each leaf's sinks, slow corner, on the global route's parasitics.

Three nets were split, all in the copy engine's branch::

    split clknet_3_5_0_clk_ce: 2 of 7 loads from 507.0 to 507.0 ps, after the first at 450.6 ps
    split clknet_5_18__leaf_clk_ce: 11 of 12 loads from 568.3 to 571.7 ps, after the first at 525.1 ps
    split clknet_5_16__leaf_clk_ce: 9 of 10 loads from 576.5 to 579.7 ps, after the first at 530.1 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage's balancing
     - Without (the clean build)
     - With the split
   * - Leaves, earliest to latest
     - 646.6 to 680.0 ps
     - 627.4 to 669.6 ps
   * - Spread
     - 33.4 ps
     - 42.2 ps
   * - Copy engine branch, latest leaf
     - 677.7 ps
     - 669.6 ps
   * - Balancing buffers
     - 565
     - 369

On this placement the far loads came only 45 ps after the first, so the new
buffer's own delay took back most of what it saved: the latest leaf moved in
by 10 ps, the target percentile moved in with it, and the spread grew by
8.8 ps. The change was not kept. The clean build's own tree on this
placement ends the stage at 33.4 ps; the placement of route-2, where the
tree ended at 71.2 ps, is the one this change was meant for, and it was not
tried there.
