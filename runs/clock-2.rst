clock-2: leaf splitting and routed balancing on the current placement
=====================================================================

The placed database of run signoff-3 (``3_place.odb``, commit b0494f0)
through the tree stage and the routing stage at 3 threads, with the working
tree's clock scripts: leaf splitting (``flow/scripts/clock_split.tcl``) in the
tree stage, then balancing again on a global route in a session of its own
(``flow/scripts/clock_route.tcl``). Skew is ``scripts/targets/skew.tcl`` at
SS on the global route's parasitics (``TARGET_GLOBAL_ROUTE=1``), which placed
each clock arrival to 7.9 ps of extraction on signoff-2 (run skew-grt-1);
slew is the worst clock-pin slew at TT on the same parasitics, from a
script of the session that was not kept.

Tree stage: 13 leaves split, 19 drivers added (all four sparse ``clk_regs``
leaves among them). Balancing on its own estimate held the clock pins
within 38.2 ps; setup +42.6 ps and hold +9.4 ps after its repair.

The rows below start from that database, each with the stage's full global
route (``GLOBAL_ROUTE_ARGS``), in a probe script that ran the balancing
variant and wrote the database for the skew script.

.. list-table::
   :header-rows: 1

   * - Tree and balancing
     - Leaf means, spread
     - Clock skew, SS, global route
     - Worst clock slew, TT, global route
     - Buffers added on the global route
   * - signoff-3's own tree, no splitting (its ``5_1_grt.odb``)
     - not read
     - 96.3 ps
     - 87.1 ps
     - none
   * - Leaves split, tree-stage balancing only
     - 57.9 ps
     - 54.0 ps
     - not read
     - none
   * - Leaves split, then delays only toward the 95th percentile of leaf
       arrivals (``run_routed``)
     - 27.4 ps
     - 27.1 ps
     - 45.1 ps
     - 501

With the 95th percentile the 37 latest leaves stay as they are, at most
5.1 ps over the target; two whole branches moved by one buffer each ahead of
their gates, and 499 buffers went ahead of early leaves in three rounds.

The flow's own step, ``clock_route.tcl`` with ``BDEC_CLOCK_PERCENTILE`` 95,
gave the same figures, and the routing stage then ran from its database with
no EST-0104 (the stop of run clock-1): global route 7 min 16 s with no
overflow, 166 buffers on 92 nets for slew, 9 setup endpoints repaired to the
40 ps margin, and 846 hold endpoints repaired with 1,013 buffers (signoff-3's
own routing stage: 712 endpoints, 306 buffers).

A hold margin of 30 ps on scan inputs alone, run after that repair, found
7,392 of the 8,330 scan inputs under it (worst +9.2 ps), since repair stops
each at 10 ps; buffering them all would add some 10,000 cells, so the step
was stopped and is not in the flow. The 34 scan inputs that missed hold after
extraction in signoff-2 stay open until a build with the tighter tree is
extracted.

Not run: detailed routing and extraction of this tree. Decided: leaf
splitting and routed balancing at the 95th percentile go into the flow.

Whole build
-----------

The clean build of commit 29b9902 (``make signoff`` into
``build/release/r6``, started 19:09 UTC at 12 threads; run signoff-4 once
it ends) reproduced the tree stage and the balancing step to the figure.
Its routing stage then routed globally from scratch and repaired (166 slew
buffers, 1,013 hold buffers). On that stage's own route
(``5_1_grt.odb``, ``TARGET_GLOBAL_ROUTE=1``) the skew at SS is 63.7 ps, not
27.1 ps, and the worst clock-pin slew at TT is 44.8 ps. The copy engine's
pins alone spread from 596.6 to 652.3 ps. So the clock nets' global routes
change between two routes of the same placement by enough to undo half of
the balancing, and balancing needs to run on the route that detailed routing
follows: after the routing stage's repair, on its own route, delays only,
with hold repaired again after it.
