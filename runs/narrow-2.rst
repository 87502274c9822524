narrow-2: why the narrowed tree could not be balanced, and a placement held to the base's
==========================================================================================

The narrowed flow (run narrow-1) had not yet been through the tree stage's
balancing on a global route. This run takes it there twice, on the frozen
RTL's layout, and finds why the leaves spread over 230 to 300 ps where the
base's balance to about 33 ps.

Stand-in base: the tree-stage database (``4_1_cts.odb``) and the floorplan
database of the clean build of commit 40612e6 (``make signoff``, run
signoff-5), copied to a scratch folder. The strip step removes every buffer,
so the tree stage's database serves as well as the routed one for the
placement and the tree; the sizes that later repairs give differ. Runs at 3
threads, beside the clean build's detailed route, with a memory guard that
stopped them below 3 GB free (it stopped the first at 16:14, in its routing
stage's global route, after the figures below).

Strip and floorplan::

    narrow_strip: 619 base pins written
    narrow_strip: 9042 fillers, decaps and taps removed
    narrow_strip: 616 unloaded cells removed
    narrow_strip: 16 chains kept, 516 to 517 flops
    narrow_strip: 63147 instances, 27205.7 um2 with the macros
    narrow_strip: base floorplan netlist 27714.3 um2, 48.28% of the base core 355.536 x 161.460 um
    narrow_strip: narrowed core 317.844 um wide at 54.00% (53.01% for the stripped netlist), strip 37.692 um
    narrow_strip: die 0 0 321.916 165.624, core 2.052 2.160 319.896 163.620
    narrow_pins: west 254, north 181, east 147 (moved -37.692 um), south 37
    narrow_macro_place: macros end at x 303.1 um, 16.8 um west of the core edge at 319.9 um

The macro rows end 16.8 um west of the narrowed core's edge, more than the
10 um channel that DR-8's check asks for.

First trial: the narrowed block placed afresh
---------------------------------------------

The committed narrowed flow of 40612e6 (``make narrow_grt``), in
``build/narrow9``. Its tree stage balanced the leaves to 44.2 ps on
estimated wires (the base's: 39.1 ps). On the global route of the next
step the same leaves spread over 231.3 ps, and balancing made it worse::

    before: 739 leaves, 555.3 to 786.6 ps, spread 231.3 ps
      u_bu_clock_gate.u_cell    70 leaves  572.7  591.0  725.1
      u_ce_clock_gate.u_cell   264 leaves  555.3  577.8  786.6
    target 614.9 ps, the 95 th percentile of 739 leaves; 36 leaves above it by up to 171.8 ps
    round 1: 0 leaves moved to an earlier net, 655 buffers ahead of early leaves, 18 taken from ahead of late leaves
    round 2: 739 leaves, 558.3 to 906.6 ps, spread 348.3 ps
    after: 739 leaves, 602.9 to 906.6 ps, spread 303.8 ps

Each incremental route between the rounds ended with ``GRT-0115 Global
routing finished with congestion`` (four times; none in the base's same
step), and the latest leaves of the copy engine and bit unpacker came
later with each. The base's same step on its own placement::

    before: 752 leaves, 571.1 to 693.6 ps, spread 122.5 ps
    after: 752 leaves, 646.6 to 680.0 ps, spread 33.4 ps

The global route was 28% longer than the base's (1,099,457 um against
856,637 um) on the same netlist, so the placement was looked at first.

The placement
-------------

Half-perimeter wirelength of all signal nets, summed by a scratch script
over each ``3_place.odb``: 690,799 um narrowed against 588,705 um in the
base, 17% more. The nets into scan inputs, which the narrowed placer sees
already stitched while the base stitches after placing, take 92,877 um
against 75,631 um, so they explain 17,000 um of the 102,000. The centroid
and spread of each unit's cells show the rest:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base x (um)
     - Narrowed, afresh
     - Narrowed, held (below)
   * - Bit unpacker
     - 90.0 +- 50.5
     - 172.6 +- 99.0
     - 91.4 +- 49.8
   * - Header loader
     - 118.9 +- 30.7
     - 89.6 +- 36.9
     - 118.9 +- 30.7
   * - Symbol decoder
     - 114.3 +- 50.8
     - 109.6 +- 34.4
     - 113.8 +- 49.9
   * - Command decoder
     - 186.6 +- 12.3
     - 208.0 +- 43.6
     - 186.6 +- 12.3
   * - Copy engine
     - 272.9 +- 61.3
     - 220.5 +- 55.9
     - 257.7 +- 51.1
   * - Dictionary port
     - 233.2 +- 17.9
     - 222.6 +- 23.5
     - 233.4 +- 17.8

Placed afresh, the bit unpacker split between its column at the west pins
and a band in the north-east above the history banks, 100 um and more from
the header loader and symbol decoder that it feeds, and the command decoder
moved east after it. Global placement ran 15 routability rounds at a
weighted congestion of 1.16 to 1.22 (the base's: 1.12 to 1.15) and then
diverged in its last timing-driven pass::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.114954, HPWL increase: 38.8921%.
    [WARNING GPL-0999] Revert to iter: 1372 overflow: 0.179 HPWL: 686640774

The base's placement is a good one for the same netlist on the same
macros, and only the cells east of the cut lose their places, so the
narrowed placement should start from it.

Starting from the base's places
-------------------------------

Each attempt seeds every cell at its base place (cells east of the cut at
the narrowed core's edge) and runs the flow's global placement arguments.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - ``-skip_initial_place`` in the flow's own step
     - The flow step always adds ``-force_center_initial_place``, which put
       all 63,740 cells at the core's centre (``Odb location = 0, Core
       center = 63740``): the same result as afresh, 686,396 um at overflow
       0.194 before the last pass. Stopped.
   * - ``-incremental``, strip cells unplaced
     - The placer's incremental mode placed the 7,663 strip cells among the
       held ones, then moved every cell toward a uniform density of 0.4265
       in place of 0.6, so the base's cells, placed at up to 0.6, started at
       an overflow of 0.368; routability rounds reverted 14 times to a
       snapshot from the first iteration, and after 3,800 iterations the
       overflow was still 0.38. Without the routability rounds the
       wirelength rose to 888,198 um at an overflow of 0.21. Stopped.
   * - Own step with ``-skip_initial_place``, every cell free
     - The wirelength term pulled the placement together before the density
       term grew: overflow 0.24 to 0.82 in 80 iterations. With an initial
       density penalty of 0.1, near the penalty at which the first run
       turned, the overflow swung between 0.30 and 0.58 for 400
       iterations at 610,000 to 660,000 um. Stopped.
   * - Own step, base cells held (LOCKED), strip cells free
     - 55,405 cells held, 8,335 placed (the 7,663 strip cells, port and
       repair buffers). Converged at iteration 906, overflow 0.12, 603,741
       um; legalized 609,291 um, 2.3% above the base's 595,396 um, where
       the fresh placement's legalized 698,562 um (17.3% above).

The last is now the narrowed flow's global placement
(``flow/scripts/narrow_place_gp.tcl`` with ``narrow_seed_place.tcl``; the
strip step writes the base places). The held cells are released after
global placement, so detailed placement, repair and the tree stage move
them as they move any cell. Every unit but the copy engine keeps its base
centroid; the copy engine's strip cells went into the column east of the
history banks and the band above them.

Held placement through the tree stage
-------------------------------------

In ``build/narrow10``, from the held placement: detailed placement moved
cells by 0.1 um on average and 19.2 um at most, the tree stage's repair
ended at setup +45.6 ps and hold +9.4 ps on estimated wires, and its
balancing left 58.8 ps of leaf spread (afresh: 44.2 ps; base: 39.1 ps).
The global route that opens the balancing step then needed all 30 of its
extra iterations and stopped::

    M4  ... 2 /  0 /  71
    M5  ... 0 /  3 / 157
    M6  ... 2 /  0 / 215
    M7  ... 0 /  2 /  46
    Total   5 /  5 / 492
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports of its 5th, 10th, 15th and 20th extra iterations
put 1,556 of 1,562, 1,373 of 1,375, all 1,073 and 892 of 895 overflowing
tiles east of x 280 um and below y 60 um: over the easternmost
history bank and the 16.8 um column east of it, on the history banks' read
data nets (``hist_rdata0`` to ``hist_rdata3`` name 4,926 of the 6,338 net
entries of the 20th iteration's report). The held base cells of that
column, the copy engine's, and the strip's copy-engine cells placed beside
them take every read bit from the banks' pin channel across the bank to the
column. The base's own global route clears the same spot in 11 extra
iterations (the spot where run route-2's incremental route stopped), with
55 um of cells east of the bank where the narrowed core has 16.8 um.

Holding only the cells west of the history banks (``build/narrow11``, not
kept): 33,914 cells held west of x 196.2 um, the 21,491 base cells east of
it placed again with the 7,663 strip cells. Global placement diverged in its
last timing-driven pass as the fresh one had::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0718281, HPWL increase: 37.9119%.
    [WARNING GPL-0999] Revert to iter:  904 overflow: 0.193 HPWL: 680850690

so the wirelength came back to the fresh placement's. The cells east of the
history banks' west edge need about 4,400 um2 in about 11,400 um2 of free
area there (39%, under the 0.6 target density), so the divergence is not a
lack of room; it was stopped there and not diagnosed further.

Where this leaves the narrowed flow
-----------------------------------

* The committed narrowed flow holds every cell inside the narrowed core at
  its base place (commit f366be9). Its placement is 2.3% longer than the
  base's where the fresh one was 17.3% longer, but it stops in the tree
  stage's global route on the history banks' read data (GRT-0116), where
  the fresh one routed with no overflow and left a clock it could not
  balance. Neither is a narrowed layout that can be signed off.
* The next step is the region beside the history banks: room for the read
  data east of the easternmost bank (fewer cells packed into its column,
  or that bank's pins facing the column), then the tree stage's route
  again. The fault is the narrowed outline's, since the base routes the
  same spot with 55 um of cells beyond the bank.
* Kept pins: ``make kept_pins`` against the clean build's routed
  ``6_final.odb`` (run signoff-5) and the held placement's ``3_place.odb``::

      base die 359.608 x 165.624 um, narrowed die 321.916 x 165.624 um
      pins compared: west 254, north 181, south 37, east 147
      kept_pins: PASS
