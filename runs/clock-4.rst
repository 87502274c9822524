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
endpoints were under the margin, mostly scan inputs:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Worst hold (ps)
     - Time
   * - After the stage's own repair (10 ps margin)
     - 74,134
     - +10.3
     - 930 s
   * - After balancing (178 buffers)
     - 74,312
     - -1.3
     - about 6 min
   * - After the 20 ps repair (4,631 buffers)
     - 78,943
     - +16.1, one SRAM address input held at +10.8
     - 4,270 s, one thread
   * - After its legalization and incremental route
     - 78,943
     - -14.4 at FF
     -

The repair's cost is high: 71 minutes on one thread and 6% more cells. Its
own report ends with ``Inserted 8 hold buffers`` although the cell count
rose by 4,631, so that line counts only the repair's last pass.

The last row is a separate session on the written ``5_1_grt.odb``
(``load_design``, then a global-route estimate). Four scan inputs miss, all
in ``u_symbol_decoder``::

    u_symbol_decoder/code_index[6]$_DFFE_PP_/SI  -14.37 (VIOLATED)
    u_symbol_decoder/code_index[5]$_DFFE_PP_/SI  -13.48 (VIOLATED)
    u_symbol_decoder/code_index[2]$_DFFE_PP_/SI   -9.74 (VIOLATED)
    u_symbol_decoder/code_index[0]$_DFFE_PP_/SI   -0.34 (VIOLATED)
    u_lsym1/u_macro/wd_in[126]                    15.14 (MET)

On the worst one the capture clock arrives at 433.2 ps against 327.8 ps at
the launching ``direct_symbol[6]``, 71.6 ps apart after 33.8 ps of
reconvergence credit. The repair had left these endpoints above 16 ps, so
the legalization after it and the incremental route of the nets it moved
shifted that leaf's clock by about 30 ps. Balancing and repair that end
with an incremental route that touches clock nets are measured on a tree
that is not the one that goes to detailed routing.

On the written database the clock skew at SS is 71.5 ps over 8,343 clock
pins of both clocks (``make target_skew_slow`` with
``TARGET_GLOBAL_ROUTE``), from 607.9 ps at
``u_copy_engine.u_line_buffer.slot_data[1][122]`` to 679.5 ps at
``u_symbol_decoder/code_index[2]``. The same measure on the stage's database
without this hook gave 63.7 ps (run clock-2, 588.5 to 652.3 ps). Balancing
raised the early end by 19 ps as intended, and the late end moved 27 ps
later on the ``code_index`` leaf, after balancing.

Detailed routing
----------------

The database went on to detailed routing at 12 threads, beside up to 3
threads of other runs. Each iteration took longer than in signoff-3, with
about 4,800 more cells:

.. list-table::
   :header-rows: 1

   * - Iteration
     - clock-4
     - signoff-3
   * - 0
     - 33,164 violations, 56 min
     - 33,202, 32 min
   * - 1
     - 5,922, 55 min
     - 5,877, 37 min
   * - 2
     - stopped at 40% (5,583)
     - 4,326, 20 min

It was stopped in iteration 2, because it could not finish and be signed
off within the session. Peak memory was 37.0 GB. Nothing after the global
route is measured in this run.

Decided
-------

* The cause of EST-0104 is known and removed; balancing on the routing
  stage's route stays in the flow.
* The 20 ps hold repair on the global route is too slow for what it buys:
  the misses that matter come from clock nets that move after it. The next
  step is to keep the clock nets fixed from balancing on (route them once
  and leave them out of later incremental routes), so that the tree that is
  balanced and the one that reaches detailed routing are the same. Run
  clock-5 does so by holding the clock cells in place, and the margin goes
  back to 10 ps.
