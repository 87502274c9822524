margin-1: repair margins at the clock-tree stage
================================================

A build of commit ad3aef4 in ``build/flow`` (new grid, setup margin 40 ps,
hold margin 30 ps, slew margin 20%, the state-encoding change), stopped in
the clock-tree stage's hold repair at 15:24 UTC so as not to spend the rest
of the session on it. Its core came from the utilization, 0.1 um narrower
than signoff-2's; the outline has been fixed since.

The grid built without error on all 13 SRAMs. Synthesis gave 70,355 cells
(signoff-2: 70,427). Balancing ended at a 39.9 ps leaf spread (signoff-2:
35.3 ps).

The hold margin decided the run::

    repair_timing -setup_margin 40 -hold_margin 30 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 13 endpoints with setup violations.
    [INFO RSZ-0046] Found 9594 endpoints with hold violations.

At 10 ps, signoff-2's tree stage found 1,864 endpoints and inserted 3,090
hold buffers. After extraction only 34 endpoints, all scan inputs, missed
hold at FF, so a 30 ps margin over every endpoint would add thousands of
buffers to a design already 46% over its cell estimate. The hold margin
goes back to 10 ps; the setup margin (13 endpoints to repair) and the slew
margin stay. The scan-input hold misses stay open for a fix aimed at them.
