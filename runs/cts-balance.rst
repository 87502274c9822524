cts-balance: clock balancing trials on the place-5 database
===========================================================

Six trials of ``flow/scripts/clock_balance.tcl`` (cts-exp3 to cts-exp8),
each the whole clock-tree stage on the placed database of place-5 at
4 threads, in a scratch flow folder. cts-1 had left 179 ps between the
earliest and latest leaf at SS. Each leaf is a clock net that reaches a flop
or an SRAM clock pin, and its arrival is the mean late arrival of its sinks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Late leaves
     - Early leaves
     - Spread after (ps)
     - Outcome
   * - cts-exp3
     - every leaf later than the ungated flops moved a level up
     - padded
     - 1,081
     - 350 leaves moved in one round; the nets above them came 900 ps late
   * - cts-exp4
     - a level up, one leaf for each net a round
     - padded
     - 213
     - long wires to far leaves made the upper nets late, with every leaf
       below them
   * - cts-exp5
     - to the earliest fitting net of the branch, by arrival and distance
     - padded
     - 286
     - the same effect; the copy engine's median moved from 522 to 642 ps
   * - cts-exp6
     - as exp5, through a tap buffer beside the new net's driver
     - padded
     - 117
     - converged except the loop SRAMs, which no inner net could serve
   * - cts-exp7
     - as exp6, the root gate's own net allowed
     - padded
     - 92
     - the gate's one-unit drive slowed the whole ``clk_sd`` branch by 65 ps
   * - cts-exp8
     - as exp6, then the target raised to the late leaves (at most 80 ps)
     - padded, and whole branches moved at their gates
     - 44
     - adopted

cts-exp8 in its own report (``clock_balance.rpt``)::

    before: 771 leaves, 436.7 to 615.8 ps, spread 179.1 ps
    target 520.7 ps (the latest branch median)
    ...
    target raised to 576.9 ps
    after: 771 leaves, 565.6 to 609.7 ps, spread 44.2 ps
    484 balancing buffers in all

and then in ``scripts/targets/skew.tcl``, one corner a session, on its
``4_cts.odb`` with parasitics estimated from placement::

    PASS skew clk slow 41.3 ps over 8241 sinks, at most 80 ps
    PASS skew clk typical 45.4 ps over 8241 sinks, at most 80 ps
    PASS skew clk fast 49.7 ps over 8241 sinks, at most 80 ps
    PASS skew lite_clk slow 6.4 ps over 120 sinks, at most 80 ps

After repair, setup was +0.2 ps and hold +9.7 ps (margin 10 ps). The
balancing adds 484 buffers and about 80 ps of insertion delay over cts-1.
These figures rest on estimated wires; the routed figure comes from the
extracted parasitics of the full pass.
