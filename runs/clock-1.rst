clock-1: leaf splitting, and balancing again on the global route
================================================================

signoff-2's placed database (``3_place.odb``, commit 31a6830) through the
tree stage and the routing stage at 3 threads, with two changes of the
working tree: leaf splitting after the tree (``flow/scripts/clock_split.tcl``)
and, ahead of the routing stage's global route, a global route of its own on
whose parasitics ``clock_balance.tcl`` ran again in full, taps and all.

Leaf splitting cut 15 leaves whose clock pins and driver spanned more than
40 um, among them all eight ``clk_regs`` leaves and ``clknet_leaf_236_clk_ce``
(134 um), and added 27 leaf drivers; four old drivers were left without loads
and removed. The tree stage then balanced as before (39.6 ps between leaf
means on its own estimate).

On the global route the leaf means spread 148.3 ps (566.3 to 714.5 ps).
Balancing in full there did not converge: each round of moving late leaves
by taps made others later (the latest went to 766.6 ps), and it ended by
raising the target by its 80 ps cap and padding nearly every leaf, 1,480
buffers in all, with the leaf means 71.0 ps apart and 100 ps more insertion
delay.

The routing stage then routed again from scratch (22 min 39 s, no overflow)
and stopped in its first repair: ``repair_design`` gave EST-0104,
inconsistent parasitics state. Nothing after it ran; the scan-input hold
step was not reached.

Decided:

* Keep leaf splitting.
* On routed wires, balance by delays only, toward a percentile of the leaf
  arrivals, leaving the few latest leaves as they are (``run_routed``).
* Run that balancing in a session of its own after the tree stage
  (``flow/scripts/clock_route.tcl``, written to ``4_cts.odb``), so that the
  routing stage's own global route and repair start in a fresh session.
* Judged on the global route of the current placement (run clock-2).
