clock-4: balancing on the routing stage's own route, with the cause of EST-0104 removed
=======================================================================================

The tree-stage database of the clean build of commit 29b9902
(``build/release/r6``, ``4_cts.odb``) through the routing stage at 4
threads, with ``flow/scripts/clock_grt.tcl`` as its ``POST_GLOBAL_ROUTE_TCL``
(``build/exp5``).

Cause of EST-0104
-----------------

The estimator keeps a set of nets whose parasitics are out of date, filled
by callbacks on every database edit once an estimate has run. Every repair
opens with a check that the set is empty and stops on EST-0104 if it is not.
A placement estimate rebuilds every net and empties the set; a global-route
estimate rebuilds the nets from the router's routes and leaves the set as it
was. Balancing edits the database directly (``odb::dbInst_create`` and pin
reconnections), so after it the set is never empty, whatever is estimated
next with the global route. That explains clock-1 and clock-3 alike.
``clock_grt.tcl`` therefore runs a placement estimate and then a
global-route estimate before its hold repair. It also writes the route
guides again, since the stage writes them before its hook.

Result
------

The stage's own repair went as in clock-3 (166 slew buffers, 846 hold
endpoints with 1,013 buffers). Balancing took the leaf means from 68.9 ps to
47.0 ps (628.5 to 697.4 ps, then 650.4 to 697.4 ps), and the hold repair
after it ran with no error::

    clock_balance: before: 741 leaves, 628.5 to 697.4 ps, spread 68.9 ps
    clock_balance: after: 741 leaves, 650.4 to 697.4 ps, spread 47.0 ps
    repair_timing -setup_margin 40 -hold_margin 20 -repair_tns 100 -hold -verbose
    [INFO RSZ-0046] Found 4593 endpoints with hold violations.

That repair keeps 20 ps of hold margin where the earlier stages keep 10,
because signoff-3 lost up to 27.4 ps of hold between the global route and
extraction (-17.4 ps at FF on paths repaired to +10 ps). With 20 ps, 4,593
endpoints were under the margin, mostly scan inputs, and the repair adds
buffers at about one an endpoint. The database is then routed, finished and
signed off in the same folder, so that the margin's effect after extraction
can be read.
