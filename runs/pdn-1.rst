pdn-1: M6 and M7 straps in the power grid
=========================================

signoff-2's DRC deck flagged 572 M6.W.2 markers (M6 taller than 640 nm) and
114 V7.M7.EN.1 markers (V7 enclosure), and its ir check put VSS at 2.29%
against 2%, worst at ``u_code_limits`` in the south-west corner. The grid
went from the M5 straps (0.12 um) straight to the M8 straps (1.6 um) through
stacked vias, so pdngen drew M6 and M7 pads as large as the crossing, 0.12 by
1.6 um, and every SRAM fed its M4 pins through single M5 straps into M8.

The new grid adds the platform's stock M6 straps (0.288 um at 5.4 um), M7
straps of 0.544 um under the M9 straps of the same net, and one more VSS M7
strap west of the first M9 pair, so that M8 is not trimmed back from the west
edge. Each layer joins the next, with a 0.078 um cut pitch between M6 and
M7. The SRAM grid's M5 straps run at 2.7 um and join the core's M6 straps
over the macro. The M8 and M9 straps, and so the block's pins and the bump
sources, are unchanged.

Checked on the floorplan only: the floorplan stage was run with the old and
the new grid from signoff-2's synthesized netlist, each streamed to GDS, and
the deck's M4 to M9 and V4 to V8 rules run on it, once on the whole die and
once in sign-off-style 10 um windows at the 64 places of signoff-2's
markers.

.. list-table::
   :header-rows: 1

   * - Rule
     - Old, die
     - New, die
     - Old, windows
     - New, windows
   * - M6.W.2
     - 2,385
     - 0
     - 343
     - 0
   * - V7.M7.EN.1
     - 0
     - 0
     - 114
     - 0
   * - V5 to V8 spacing and enclosure
     - 0
     - 0
     - 0
     - 0
   * - V7.M8.AUX.2 (on sign-off's stock list)
     - 47
     - 147
     - 5,586
     - 27,589

The drop was estimated with sign-off's own drop scripts on signoff-2's
layout, its per-instance powers and bump sources, after the old grid was
replaced by each candidate; with the old grid the script gives signoff-2's
figures exactly.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - Old
     - 2.29%
     - 1.22%
   * - M6 and M7 straps at 8 um, each layer joined to the next
     - 2.05%
     - 1.11%
   * - Adopted: plus the west VSS strap and SRAM M5 straps at 2.7 um
     - 1.94%
     - 1.08%

Not checked: sign-off's own drc run on a routed build with this grid, and
the effect of the straps (about 11% of M6 and 14% of M7) on routing. The
VSS margin is 0.06 points, and the worst point is still ``u_code_limits``,
far from the VSS bumps.
