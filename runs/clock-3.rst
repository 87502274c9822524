clock-3: balancing on the routing stage's own route
===================================================

The tree-stage database of the clean build of commit 29b9902
(``build/release/r6``, ``4_cts.odb``) through the routing stage at 3
threads, with one more step after the stage's repair, as a
``POST_GLOBAL_ROUTE_TCL`` hook of the working tree: ``run_routed`` of
``clock_balance.tcl`` on that stage's own route (delays only, 95th
percentile), the constraints read again for the port budgets, and hold
repaired again on the same route.

The stage itself ran as in the whole build: 166 slew buffers, 846 hold
endpoints repaired with 1,013 buffers. On its route the leaf means spread
68.9 ps (628.5 to 697.4 ps); the 37 leaves above the target were up to
35.2 ps above it. Balancing moved four branches by one buffer each and
padded early leaves, 178 buffers in all, and ended at 47.0 ps between leaf
means.

The hold repair after it stopped on EST-0104, inconsistent parasitics state,
as the routing stage's repair did in run clock-1. In both runs the
constraints had been read again in a session that had already estimated
global-route parasitics; in clock-1 the stage estimated once more after that
and still stopped. In the tree stage, where the constraints are read again
before a repair on placement estimates, it has never stopped. The cause is
not found. The hook is not in the flow.

Decided: the next try leaves the constraints as the tree stage wrote them
(the pads move the mean arrival by a few ps) and repairs hold the way the
stage's own repair does: estimate, repair, then the incremental route.
