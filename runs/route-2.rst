route-2: the clean build that stopped in the tree stage's balancing route
=========================================================================

``make signoff`` on 7917c2f (12 threads, ``build/release/r9``), the first
clean build with the hold, skew and grid fixes of runs hold-1, clock-6 and
ir-1, stopped 46 minutes in, in the tree stage's balancing on a global route
(``flow/scripts/clock_route.tcl``)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 13/30
    Total ... 18.33% ... 0 / 0 / 0
    clock_balance: before: 746 leaves, 582.9 to 721.1 ps, spread 138.1 ps
    clock_balance: round 1: 746 leaves, 585.2 to 721.1 ps, spread 135.9 ps
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: clock_route.tcl, 38 GRT-0116

Every later step of the run had no layout to read and failed, as the
script's summary says; nothing of it is recorded.

Cause
-----

The whole route cleared its overflow in 13 extra iterations. Its
intermediate reports (``congestion_clock_route-10.rpt``) put the last
overflow, 1 on a capacity of 6 in 36 gcells, between the history SRAMs'
read-data pins (``hist_rdata0`` to ``hist_rdata3``, x = 288 to 302 um,
y = 4 and 48 um). The first incremental route after a balancing round, which
reroutes only the round's edited nets, did not clear it and stopped the
script. The routes between rounds only feed the parasitic estimate, and the
routing stage routes every net again from scratch.

Fix
---

* ``flow/scripts/clock_route.tcl``: the incremental routes between
  balancing rounds allow congestion (``-allow_congestion``).
* ``flow/scripts/clock_grt.tcl``: the same between the routing stage's
  rounds; its last incremental route, the one that detailed routing
  follows, must still end without overflow, and where it does not, every
  net is routed again, and that route must end clean.

Check (exp11): the same tree stage database (``4_1_cts.odb`` of this build)
through the fixed ``clock_route.tcl`` and the routing stage's global route.
The balancing route ends with a warning (GRT-0115) and goes on::

    clock_balance: round 3: 746 leaves, 633.0 to 702.7 ps, spread 69.7 ps
    clock_balance: after: 746 leaves, 631.5 to 702.7 ps, spread 71.2 ps

A new placement, a worse tree
-----------------------------

On this build's placement the tree stage leaves 138.1 ps of spread on the
global route's parasitics, where signoff-4's placement left 83.8 ps, and
balancing ends at 71.2 ps where it ended at 58.2 ps. The late leaves are in
the copy engine's branch (241 leaves, 585 to 721 ps before balancing): 12
leaf buffers in the south-east (x = 321 to 339 um, y = 22 to 39 um) hang on
one BUFx12 (``clkbuf_5_16__f_clk_ce`` at x = 283 um) whose net spans 79 um
with 46.5 fF, and each such leaf buffer's stage reads 123 ps where a near
one reads 29 ps.

The next clean build, with the fix
----------------------------------

``make signoff`` on eceecb9 (12 threads, ``build/release/r10``), which also
carries the 30% slew margin of run slew-1 and so has a placement of its own,
went through the tree stage and the routing stage's global route:

.. list-table::
   :header-rows: 1

   * - Leaf spread, slow corner, global route's parasitics
     - signoff-4 (cdad950)
     - route-2's placement (exp11)
     - eceecb9 (r10)
   * - Tree stage, before its balancing on a global route
     - 83.8 ps
     - 138.1 ps
     - 122.5 ps
   * - Tree stage, after it
     - 58.2 ps
     - 71.2 ps
     - 33.4 ps
   * - Routing stage, after its balancing
     - 62.1 ps
     - 52.1 ps
     - 26.1 ps (668.5 to 694.5 ps)

At the end of r10's routing-stage global route, setup read +34.4 ps and hold
+9.93 ps (the flow's 10 ps margin), after 584 and 170 hold endpoints were
repaired in its two rounds; its last incremental route ended without
overflow. The run was stopped there, at 13:04 UTC, while an ECO trial held
35 GB beside it, and started again from the same stage at 13:07 once the
trial was stopped, so that its detailed route (160 minutes on signoff-4,
peak 37.5 GB) has the memory to itself.
