signoff-6: the first whole ECO round, and sign-off with hold closed
=================================================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=10`` on commit 8298853, in
``build/release/r12``: a copy of signoff-5's release folder, so the stages
up to routing were kept by their content stamps (the summary reads
"resuming the build ..., begun at commit f366be9") and the ECO stage, whose
files changed, ran on the routing stage's database (``5_route_pre_eco.odb``)
as in signoff-5. This is the first build in which the ECO stage extracts in
sessions of its own (run eco-5).

ECO stage
---------

::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -22.9 ps, 0 slew misses
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0046] Found 145 endpoints with hold violations.
    eco: 166 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1178 nets to route again

(``RSZ-0032`` reports "17 hold buffers", the last batch; the cells added
are 166, the difference of the router's component counts.) The detailed
route, every guide kept, 10 threads::

    iteration 0: 5,179 violations (about 25 minutes)
    iteration 1: 491
    iteration 2: 303
    iteration 3: 27
    iteration 4: 0
    detailed_route: elapsed 61 min, peak 38.6 GB

On its own extraction, in the stage's third session::

    eco after: setup -5.5 ps, TNS -5.5 ps, hold -3.5 ps, 0 slew misses

Setup at ``u_lcm/u_macro/addr_in[1]`` read -7.5 ps before, +6.9 ps in the
repair after the pin swap, and -5.5 ps once routed. The SPEF read for the
repair keeps each pin's node on its net, so after a swap the parasitics no
longer belong to the pins they are read at, and the swap's gain was
misjudged by about 12 ps.

Sign-off
--------

``SIGNOFF FAIL``, 26 passed; failed only ``slack``:

* setup/func/SS: -5.5 ps, ``u_lsym1/u_macro/rd_out[116]`` to
  ``u_lcm/u_macro/addr_in[1]``, 1 of 18,582 endpoints;
* every hold item passes (worst +6.4 ps at FF in mode shift, +6.9 ps at
  FF in mode func, +16.3 ps at TT, +20.6 ps at SS), so the pending hold row
  had nothing under it ("remove the row").

Electrical, clocks (skew 53.3 ps, port skew 31.3 ps), IR drop (VSS 1.59%,
VDD 1.49%), DRC, LVS, routing, equivalence, ``rtl``, gate-level runs and the
rest pass. Power on the workload 83.4 mW.

The path at SS on the stage's extraction, read in a scratch session: the
launching SRAM's clock arrives at 649.0 ps and the capturing SRAM's at
546.6 ps (601.6 ps with the reconvergence credit), and the path takes
1,113 ps from the launching clock pin to the address pin (240 ps of it the
SRAM's clock-to-output) through 22 cells, 13 of them RVT or LVT.

Own scripts
-----------

All pass: scan shift through 16 chains of 8,266 flops, the four-state reset
run, reset while idle on the final netlist (zeros, ones, random), skew
62.2 / 51.1 / 50.5 ps at SS / TT / FF over 8,279 clock pins, SLVT 14.7% of
74,738 placed cells, utilization 48.28% at the floorplan stage (49.99% as
placed), idle power 5.2% of the workload's (1.073 of 20.728 mW, standard
cells at TT), throughput 0.6098 bytes a cycle. The base views were built
(``make views``) and the narrowed outline's steps were stopped, since this
commit still had the narrowed floorplan of run narrow-2.

Change for the next run
-----------------------

The ECO stage repairs setup by sizing and Vt only (no pin swaps) to a
10 ps margin, and runs up to three rounds, each on the last one's result
(commit d494fe0, run signoff-7).
