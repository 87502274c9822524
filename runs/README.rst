Runs
====

Every run of the flow that decided something is listed here, with its
record beside this file. Timing is at the slow corner (SS, 0.63 V, 100 C)
in mode ``func``, with 5% derates, 10% on the SRAMs and the specification's
uncertainty. Before the clock tree is built the clocks are ideal and the
parasitics are estimated from placement, and the SRAMs have a typical view
only, so every figure here is an estimate.
Area is the standard-cell area without taps, as placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `place-1 <place-1.rst>`_
     - Detailed placement
     - -22.8
     - -44.7
     - -10.9 (ideal clocks)
     - 0 (global route)
     - not routed
     - 71,063
     - 9,649
   * - `place-2 <place-2.rst>`_
     - Detailed placement
     - 0.3
     - 0
     - -11.0 (ideal clocks)
     - 0 (global route)
     - not routed
     - 71,425
     - 9,682
   * - `cts-trial-1 <cts-trial-1.rst>`_
     - Clock tree, stopped in hold repair
     - 0.6
     - 0
     - -705 (``lite_clk`` not balanced)
     - not routed
     - not routed
     - not counted
     - not counted
   * - `copy-bytes-1 <copy-bytes-1.rst>`_
     - Synthesis at each copy width
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 70,440 (synthesized, width 8)
     - 8,117 (synthesized, width 8)
   * - `throughput-1 <throughput-1.rst>`_
     - Bench workload on real web text, RTL only
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not counted
     - not counted
   * - `ci-1 <ci-1.rst>`_
     - Global placement, CI settings
     - 5.0
     - 0
     - -9.8 (ideal clocks)
     - not routed
     - not routed
     - 71,448
     - 9,682
   * - `place-3 <place-3.rst>`_
     - Detailed placement with setup repair
     - 15.3
     - 0
     - -9.8 (ideal clocks)
     - not routed
     - not routed
     - 71,422
     - 9,685
   * - `place-4 <place-4.rst>`_
     - Detailed placement with setup repair
     - 47.7
     - 0
     - -10.7 (ideal clocks)
     - not routed
     - not routed
     - 66,834
     - 8,881
   * - `targets-1 <targets-1.rst>`_
     - Own target checks on a stock clock tree of place-1
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 72,109
     - not counted
   * - `place-5 <place-5.rst>`_
     - Detailed placement, scan stitched, setup repair
     - -1.7
     - -3.1
     - -10.4 (ideal clocks)
     - not routed
     - not routed
     - 67,306
     - 9,022
   * - `ci-2 <ci-2.rst>`_
     - Global placement, CI settings, whole CI command
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not counted
     - not counted
   * - `cts-trial-2 <cts-trial-2.rst>`_
     - Clock tree with one clock through every gate, stopped in hold repair
     - 6.6
     - 0
     - -281 (scan inputs)
     - not routed
     - not routed
     - not counted
     - not counted
   * - `cts-1 <cts-1.rst>`_
     - Clock tree with SRAM clocks off the tree, repair after it
     - 19.4
     - 0
     - 9.3 (propagated clocks)
     - not routed
     - not routed
     - not counted
     - not counted
   * - `grt-1 <grt-1.rst>`_
     - Global route of cts-1, repair with global-route parasitics
     - 6.1
     - 0
     - 10.0
     - 0 (after 28 extra iterations)
     - not routed
     - not counted
     - not counted
   * - `cts-balance <cts-balance.rst>`_
     - Clock tree with balancing, six trials on place-5
     - 0.2 (cts-exp8)
     - not read
     - 9.7 (cts-exp8)
     - not routed
     - not routed
     - not counted
     - not counted
   * - `checks-1 <checks-1.rst>`_
     - Own checks on broken inputs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - `ci-3 <ci-3.rst>`_
     - Global placement, CI settings, whole CI command
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not counted
     - not counted
   * - `route-1 <route-1.rst>`_
     - Detailed routing of grt-1, stopped in the second pass
     - not read
     - not read
     - not read
     - 0 (global route)
     - 33,685 after the first pass
     - not counted
     - not counted
   * - `signoff-1 <signoff-1.rst>`_
     - Clean build; stopped in the second pass of detailed routing
     - 0.7 (global route)
     - not read
     - 10.0 (global route)
     - 0 (after 16 extra iterations)
     - 33,365 after the first pass
     - 73,222
     - 9,911 with taps
   * - `pad-1 <pad-1.rst>`_
     - Cell padding trial to the first detailed-routing pass
     - 0.7 (global route)
     - not read
     - 10.0 (global route)
     - 0 (after 15 extra iterations)
     - 33,691 after the first pass
     - not counted
     - not counted
   * - `signoff-2 <signoff-2.rst>`_
     - Clean build to GDS and the whole sign-off run
     - -73.2 (extracted)
     - -129.4 (extracted, 6 endpoints)
     - -18.7 at FF (extracted)
     - 0
     - 0 after 9 iterations; sign-off's deck: M6.W.2 572, V7.M7.EN.1 114
     - 73,222
     - 9,647
   * - `eco-1 <eco-1.rst>`_
     - Timing ECO on signoff-2's routed database, stopped in detailed routing
     - +0.3 (repair's estimate)
     - not read
     - +10.0 (repair's estimate)
     - not read
     - over 1.27 million at 30%, every net rerouted over the old wires
     - not counted
     - not counted
   * - `pdn-1 <pdn-1.rst>`_
     - Floorplan with M6 and M7 straps, deck and drop estimate
     - not timed
     - not timed
     - not timed
     - not routed
     - M6.W.2 and V7.M7.EN.1 0 on the floorplan
     - not placed
     - not placed
   * - `margin-1 <margin-1.rst>`_
     - New grid and margins, stopped in the tree stage's hold repair
     - not read
     - not read
     - 9,594 endpoints under the 30 ps margin
     - not routed
     - not routed
     - 70,355 (synthesized)
     - not counted
   * - `skew-grt-1 <skew-grt-1.rst>`_
     - Clock arrival on signoff-2's databases, each estimate against extraction
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - 73,222
     - not counted
   * - `signoff-3 <signoff-3.rst>`_
     - Clean build to GDS and the whole sign-off run, recorded
     - +50.2 (extracted)
     - 0 (extracted)
     - -17.4 at FF (extracted, 40 endpoints)
     - 0
     - 0 after 17 iterations; no marker outside the stock list
     - 74,112
     - 9,736
   * - `clock-1 <clock-1.rst>`_
     - signoff-2's placement: leaf splitting, balancing in full on a global route; stopped in the routing stage's repair (EST-0104)
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `clock-2 <clock-2.rst>`_
     - signoff-3's placement: leaf splitting and routed balancing, through the routing stage's repair
     - +40.0 (global route, repair's margin)
     - not read
     - +10.0 (global route, repair's margin)
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `rtl-1 <rtl-1.rst>`_
     - Sign-off's rtl check on signoff-3 with the moved registers listed
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - 74,112
     - not counted
   * - `clock-3 <clock-3.rst>`_
     - Build of 29b9902 from its tree stage: balancing again after the routing stage's repair; stopped in hold repair (EST-0104)
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `rtl-2 <rtl-2.rst>`_
     - Synthesis and floorplan of e48a77b with no register merged into a table; sign-off's rtl check passes on that netlist and on the placed netlist of the frozen RTL (685096f)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,265 flip-flops
     - not counted
   * - `clock-4 <clock-4.rst>`_
     - Build of 29b9902 from its tree stage through the routing stage's global route with balancing and a 20 ps hold repair on that route (commit 685096f); detailed routing stopped in its third iteration
     - +38.9 (global route)
     - not read
     - -14.4 at FF (global route, after the repair's incremental route)
     - 0 (global route)
     - not routed
     - 78,943
     - not counted
   * - `clock-5 <clock-5.rst>`_
     - Frozen RTL (685096f) from its tree stage through the routing stage's global route, clock cells held through the last hold repair
     - +39.9 (global route)
     - not read
     - +10.0 at FF (global route)
     - 0 (global route)
     - not routed
     - 76,599
     - not counted
   * - `cells-1 <cells-1.rst>`_
     - Synthesis of the frozen RTL (cdad950), cells and area by unit
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 70,807 (synthesized)
     - 8,639 (synthesized)
   * - `views-1 <views-1.rst>`_
     - Hand-off views of signoff-3's routed base, read back and timed in a top of their own
     - +50.2 (extracted, as sign-off)
     - not read
     - -17.4 at FF (extracted, as sign-off)
     - not read
     - not read
     - not counted
     - not counted
   * - `ir-1 <ir-1.rst>`_
     - Power grid rebuilt on signoff-3's routed layout and analysed with the flow's drop analysis; VSS 1.78% to 1.16%, VDD 1.81% to 1.51%
     - not timed
     - not timed
     - not timed
     - not routed
     - Floorplan, M3 to M9: only the old grid's classes (V7.M8.AUX.2 147 to 182)
     - not counted
     - not counted
   * - `narrow-1 <narrow-1.rst>`_
     - Narrowed outline from signoff-3's routed database, through the clock-tree stage
     - +106.0 (placed); +40.3 (tree stage)
     - 0
     - -10.4 (ideal clocks); +9.2 (tree stage)
     - 0 (global route)
     - not routed
     - 67,756
     - 8,962
   * - `pins-1 <pins-1.rst>`_
     - Kept-pin check on narrow-1's floorplan and on bad copies of it
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - `eco-2 <eco-2.rst>`_
     - ECO on signoff-3's routed database, detailed route stopped at 20% of its first iteration (30.9 GB)
     - +50.2 (extracted, before)
     - 0 (before)
     - -18.5 at FF (extracted, before)
     - not read
     - none at 20%
     - not counted
     - not counted
   * - `hold-1 <hold-1.rst>`_
     - Hold misses of signoff-3 read on its global route and extracted; the frozen RTL through the routing stage's global route (exp8)
     - +28.4 (global route)
     - not read
     - +10.05 (global route, FF)
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `clock-6 <clock-6.rst>`_
     - Late leaves on the global route; balancing that takes buffers out (exp8, exp9)
     - +28.4 (global route)
     - not read
     - +10.05 (global route, FF)
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `signoff-4 <signoff-4.rst>`_
     - Clean build of the frozen RTL (cdad950) to GDS, sign-off in both modes
     - +4.3 (extracted, SS)
     - 0
     - -24.3 at FF (extracted), 29 endpoints
     - 0 (global route)
     - 0 (detailed route); deck passes
     - 76,599
     - 10,021
   * - `slew-1 <slew-1.rst>`_
     - signoff-4's slew miss and setup loss read against its global route
     - +4.3 (extracted, SS)
     - 0
     - not read
     - 0 (global route)
     - not routed again
     - not counted
     - not counted
   * - `route-2 <route-2.rst>`_
     - Clean build of 7917c2f stopped in the tree stage's balancing route (GRT-0116); the clean build of eceecb9 through the routing stage's global route
     - +34.4 (global route, eceecb9)
     - not read
     - +9.93 (global route, FF, eceecb9)
     - 0 (global route)
     - not routed
     - not counted
     - not counted
   * - `eco-3 <eco-3.rst>`_
     - ECO on signoff-4's routed database: two iterations of its detailed route (1,137 then 211 violations), then the crossing nets, stopped at 20%
     - +4.3 (extracted, before)
     - 0 (before)
     - -33.0 at FF (extracted, flow mode, before)
     - not read
     - 211 after iteration 1
     - not counted
     - not counted
   * - `skew-2 <skew-2.rst>`_
     - A tree buffer for the far loads of a tree net, on eceecb9's tree stage (not kept)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not counted
     - not counted
   * - `narrow-2 <narrow-2.rst>`_
     - Narrowed outline on the frozen RTL's layout: placed afresh through the tree stage's balancing route (leaf spread 231 to 304 ps), then held at the base's places through placement and the tree stage, stopped by GRT-0116
     - +45.6 (tree stage, held, estimated wires)
     - not read
     - +9.4 (tree stage, held, estimated wires)
     - 492 (held, tree stage's route)
     - not routed
     - not counted
     - not counted
   * - `signoff-5 <signoff-5.rst>`_
     - Clean build of 40612e6 resumed on f366be9 to GDS with the ECO stage stopped; sign-off in both modes and every own script
     - -7.5 (extracted, SS)
     - -7.5
     - -16.5 at FF (extracted)
     - 0 (global route)
     - 0
     - 74,572
     - 9,862
   * - `eco-4 <eco-4.rst>`_
     - The ECO stage of signoff-5 and scratch copies of its detailed route: over a million violations in every variant; cause open
     - -7.5 (extracted, before)
     - -7.5 (before)
     - -22.9 at FF (extracted, flow mode, before)
     - not read
     - 2.9 million after the first iteration, then a connectivity break
     - not counted
     - not counted
   * - `eco-5 <eco-5.rst>`_
     - Why the ECO route ran away: extraction rewrites every wire of the database it reads; the stage now extracts in sessions of its own
     - not read
     - not read
     - not read
     - not read
     - 1,177,847 at 30% of the first iteration on an extracted copy, 58 on the routed one
     - not counted
     - not counted
   * - `narrow-3 <narrow-3.rst>`_
     - Narrowed outline on signoff-5's layout: a blockage beside the easternmost history bank (not kept), then the history row derived again, through the tree stage's balancing route
     - not read
     - not read
     - not read
     - 373 with the blockage; 0 with the new row
     - not routed
     - not counted
     - not counted
   * - `signoff-6 <signoff-6.rst>`_
     - signoff-5's build resumed on 8298853: one ECO round routed clean; sign-off in both modes and every own script
     - -5.5 (extracted, SS)
     - -5.5
     - +6.4 at FF (extracted)
     - 0 (global route)
     - 0
     - 74,738
     - 9,874
   * - `narrow-4 <narrow-4.rst>`_
     - Narrowed block from signoff-6's layout with the history row of narrow-3, through the routing stage (detailed route: 34,747 to 0 violations in 8 iterations)
     - +36.8 (global route)
     - not read
     - +10.0 (global route)
     - 0 (global route)
     - 0 (detailed route)
     - not counted
     - not counted
   * - `signoff-7 <signoff-7.rst>`_
     - signoff-5's stages to routing resumed on d494fe0: two ECO rounds routed clean; restarted at sign-off on 776ff32; SIGNOFF PASS in both modes
     - +11.9 (extracted, SS)
     - 0
     - +6.7 at FF (extracted)
     - 0 (global route)
     - 0
     - not counted
     - not counted
   * - `signoff-8 <signoff-8.rst>`_
     - Clean checkout of 70e1bfa, unbroken: one ECO round routed clean, SIGNOFF PASS in both modes, every own script and the base views pass
     - +12.1 (extracted, SS)
     - 0
     - +5.7 at FF (extracted)
     - 0 (global route)
     - 0
     - 74,732
     - not counted
   * - `narrow-5 <narrow-5.rst>`_
     - narrow-4's routed layout: names escaped for the ECO stage's extraction; final stage and a first narrowed sign-off run, before any ECO round (fails hold and the stale die goals)
     - +12.8 (extracted, SS)
     - 0
     - -11.3 at FF (extracted)
     - 0 (global route)
     - 0
     - 73,683
     - not counted
   * - `views-2 <views-2.rst>`_
     - Hand-off views of signoff-7, built by its ``make views`` and read in place
     - +11.9 (extracted, as sign-off)
     - not read
     - +20.5 (extracted, as sign-off); +3.7 at FF in the model session, where sign-off has +6.7
     - not read
     - not read
     - not counted
     - not counted
   * - `signoff-9 <signoff-9.rst>`_
     - Release build on a new machine: base signed off as in signoff-8; narrowed ECO stopped on DRT-1231, then routed clean with the pin's net routed again
     - base +12.1; narrowed +10.2 (ECO extraction)
     - 0.0
     - base +5.7 at FF; narrowed +8.5 (ECO extraction)
     - 0
     - 0
     - 74,732 base
     - not counted
   * - `views-3 <views-3.rst>`_
     - Hand-off views of the b457110 build's routed base, with the derates folded into the timing models
     - +12.1 (extracted, as sign-off)
     - not read
     - +14.1 (extracted, as sign-off)
     - not read
     - not read
     - not counted
     - not counted
   * - `ir-narrow-1 <ir-narrow-1.rst>`_
     - Narrowed grid with M5 straps at half pitch, rebuilt on signoff-9's routed narrowed layout and judged by sign-off's ir check: VDD 2.27% to 1.32%, VSS 2.23% to 1.25%
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked (scratch layouts, drop analysis only)
     - not counted
     - not counted
   * - `signoff-10 <signoff-10.rst>`_
     - Release build of de02091, resumed at 44cfd5c: base signed off as in signoff-8; narrowed ECO stopped on RSZ-0074, then closed at 44cfd5c; SIGNOFF PASS for both, --release passes on both
     - base +12.1; narrowed +16.4
     - 0.0
     - base +5.7 at FF; narrowed +3.1 at FF
     - 0
     - 0
     - 74,732 base; 74,873 narrowed
     - not counted
   * - `views-4 <views-4.rst>`_
     - Hand-off views of signoff-10's routed layouts with a min library beside each timing model; the most optimistic output for hold at FF, model minus sign-off, from +157.2 to -14.3 ps (base) and from +196.6 to -3.9 ps (narrowed)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not counted
     - not counted
   * - `signoff-11 <signoff-11.rst>`_
     - Release run of f0996d1 from a clean checkout: base repeats signoff-10 (SIGNOFF PASS bdec, record 28 of 28, every base own script and views); narrowed global route repeats it; stopped in the narrowed detailed route at the session's end, incomplete
     - base +12.1; narrowed not run
     - 0.0
     - base +5.7 at FF; narrowed not run
     - 0
     - 0
     - 74,732 base
     - not counted
   * - `signoff-12 <signoff-12.rst>`_
     - RTL of 6317075 from a clean clone: base routed, one ECO round (hold) with the DRT-1231 retry, clock stage (five buffers to SL, skew 83.6 to 67.7 ps at SS), SIGNOFF OPEN bdec (26 passed, the throughput goal open); narrowed global route on the first layout, narrowed stages started again
     - base +17.3; narrowed +38.9 (global route)
     - 0.0
     - base +5.5 at FF
     - 0
     - 0
     - 75,191 base
     - 9,903.6 (sign-off's cell area)
   * - `signoff-13 <signoff-13.rst>`_
     - signoff-12's folder at f82a6a6: narrowed detailed route (clean), two ECO rounds (hold -13.2 to +8.1 ps), whole sign-off of both outlines: SIGNOFF OPEN bdec (26 passed) and SIGNOFF OPEN bdec_narrow (27 passed), the throughput goal open in both; every own script but throughput passes on both layouts
     - base +17.3; narrowed +15.4
     - 0.0
     - base +5.5 at FF; narrowed +9.8 at FF
     - 0
     - 0
     - 75,191 base; 73,449 narrowed
     - 9,903.6 base; 9,581.7 narrowed (sign-off's cell area)
   * - `bench-1 <bench-1.rst>`_
     - Bench only: ``irq`` held to the third edge after the last closing handshake, at ``COPY_BYTES`` 8 and 16 and on a design with ``irq`` one edge late; the dictionary memory's edges numbered as the bench's
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not counted
     - not counted
