clock-5: the clock held in place through the routing stage's last repair
=========================================================================

Run clock-4 showed that the hold repair after balancing on the routing
stage's route ends with a legalization and an incremental route that move
clock sinks and reroute their clock nets, so one leaf came out 27 ps late
and four scan inputs missed hold by up to 14.4 ps on that route.

Fix
---

``clock_grt.tcl`` now sets every placed cell on a clock net (clock buffers,
clock gates and every sink) to FIRM before the repair, so that
``detailed_placement`` legalizes the new buffers around them and
``global_route -end_incremental`` has no clock net to reroute; they return
to PLACED afterwards. The repair keeps the flow's 10 ps hold margin: the
20 ps of clock-4 cost 4,631 buffers and 71 minutes on one thread.

Run
---

The tree-stage database of the clean build of the frozen RTL (commit
685096f, ``build/release/r7``, ``4_cts.odb``) through the routing stage at
3 threads with the changed hook (``build/exp7``), then the skew script and
a hold report on the written ``5_1_grt.odb``, each in a session of its own.

::

    clock_balance: before: 758 leaves, 690.7 to 776.2 ps, spread 85.5 ps
    clock_balance: after: 758 leaves, 714.1 to 776.2 ps, spread 62.1 ps
    clock_grt: 11928 clock cells and sinks held in place
    [INFO RSZ-0046] Found 336 endpoints with hold violations.
    worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - On the written global route
     - clock-4 (29b9902's tree, 20 ps, clock free)
     - clock-5 (frozen RTL, 10 ps, clock held)
   * - Leaf spread before and after balancing
     - 68.9 to 47.0 ps
     - 85.5 to 62.1 ps
   * - Buffers of the last hold repair
     - 4,631, 4,270 s
     - 321, 319 s
   * - Worst hold at FF
     - -14.4 ps (four scan inputs)
     - +10.0 ps, the margin
   * - Skew at SS, every clock pin
     - 71.5 ps
     - 61.1 ps

The hold report's worst endpoints all sit at the margin (+10.00 to
+10.08 ps, scan inputs and one ``D``), so the route that detailed routing
receives is the one the repair judged. The skew of 61.1 ps runs from
666.0 ps at ``u_copy_engine.u_literal_queue.storage[68]`` to 727.1 ps at
``u_copy_engine.u_output_packer.ring[449]``; balancing adds delay only, so
the 37 leaves above the 95th percentile target (725.9 ps, up to 50.3 ps
above it) set the late end.

The frozen RTL's tree came to this stage with 85.5 ps between leaf means
where the tree stage's own route had balanced it to 43.0 ps, since the
stage's first repair moves sinks too. Nothing after the global route is
measured here: the database was not routed in detail.
