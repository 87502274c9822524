eco-1: timing ECO on the routed database of signoff-2
=====================================================

A scripted ECO on ``5_route.odb`` of signoff-2, in a scratch flow folder
(``build/eco-test``), at 4 to 14 threads. The script extracted parasitics
with the platform's rules and the kit's cut resistances, read the flow-mode
constraints with the tree built, and repaired what it found. It did not
produce a routed result, so the script is not in the repository; this
record keeps what was learned.

Extraction in the ECO session agreed with sign-off to the tenth of a
picosecond::

    ECO before: setup WNS -73.2 ps, TNS -129.4 ps, hold WNS -23.1 ps, 157 slew misses
    sign-off:   setup/func/SS: -0.073151 ns ... hl_read_sel[3]$_SDFF_PN0_/QN to u_header_loader/match_any$_DFFE_PP_/D

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair
     - Routing
     - Outcome
   * - 1
     - ``global_route -start_incremental``, then ``repair_timing -setup``
     - not reached
     - ``RSZ-0074 Failed to build tree from global routes for pin
       'hl_read_sel\[3\]$_SDFF_PN0_/QN' ... found route to 1 pins, expected
       8``: the guides that the database keeps do not reach every pin of
       that net
   * - 2
     - ``estimate_parasitics -placement`` and the SPEF read again before
       repair
     - not reached
     - the same error; rebuffering reads the global router's routes, not
       the parasitics source
   * - 3
     - a full ``global_route`` for fresh guides, then repair_design (28
       buffers), repair_timing (419 hold buffers), 921 nets' wires removed
     - ``detailed_route`` with ``-bottom_routing_layer``
     - ``DRT-0509``: the option is deprecated; removed
   * - 4
     - as 3
     - detailed_route
     - track assignment of all 361,890 vertical wires, then 1,272,087
       violations at 30% of the first iteration and 47 GB; stopped
   * - 5
     - database guides kept; setup by sizing and pin swaps only
       (``-skip_buffering -skip_gate_cloning``): 20 cells resized, setup
       +0.3 ps; 44 hold buffers, hold +10.0 ps (both as repair_timing
       reported them); 811 nets' wires removed
     - ``global_route -end_incremental`` stopped on ``GRT-0116``
       (congestion); with ``-allow_congestion``, detailed_route
     - again every net was routed from its guide over the wires left in
       place: 1,276,968 violations at 30%, 43 GB; stopped

Diagnosis
---------

The detailed router of this OpenROAD build does not keep the existing
wires as fixed routing when it is started in a new session on a routed
database: it routes every net that has a guide, and the wires already
there become shorts. The sign-off help describes ECOs on sky130 that
rerouted only the changed nets, and one that destroyed every wire and kept
the guides, which costs a whole detailed route (97 minutes here). An ECO on
this block therefore costs as much as routing it again.

Fix that followed
-----------------

The margins go into the repair before routing instead: setup 40 ps, hold
30 ps and slew 20%, from the losses that extraction showed in signoff-2
(setup 74 ps on one net, hold 29 ps on scan inputs, slew up to 425 ps on four
high-fanout nets). An ECO stage, if one is still needed after that build,
has to destroy every wire and route again from the guides.
