pad-1: cell padding against the M2 violations of detailed routing
=================================================================

route-1 and signoff-1 left about 33,500 violations after the first pass of
detailed routing, most of them on M2 (end-of-line keep-out, shorts,
spacing), and the flow sets no cell padding. This trial tested whether
spreading the cells' pins apart cures it: a build of the same commit in its
own folder with

    CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1 PLACE_DENSITY=0.68

(one free site on each side of every cell, and a density target raised to
hold the padded cells), at 4 threads to global route and 12 for detailed
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - pad-1
   * - Clock-tree leaf spread after balancing (ps, estimated)
     - 35.3
     - 42.8
   * - Setup / hold after the tree (ps)
     - +1.75 / +9.9
     - +2.9 / +9.2
   * - Global route extra iterations, routing time
     - 16, 12.7 min
     - 15, 13.5 min
   * - Setup / hold after global route (ps), hold buffers
     - +0.7 / +10.0, 220
     - +0.7 / +10.0, 412
   * - Violations after the first detailed pass
     - 33,365
     - 33,691
   * - M2 end-of-line keep-out, shorts, rechecks
     - 11,973, 2,806, 4,720
     - 11,976, 2,742, 5,134
   * - First pass time, peak memory
     - 42 min (8 threads), 32.3 GB
     - 26 min (12 threads), 33.6 GB

Padding changed nothing. The M2 end-of-line keep-out count is the same to
within 0.1% in route-1, signoff-1 and pad-1, over three placements and two
floorplans, so it follows the cells rather than where they sit: a cell type
whose pins M2 cannot reach cleanly, repeated some 12,000 times, is the
likely cause. The 8,348 scan flops and 9,042 tap cells are the first
suspects. The next step is to read the first pass's marker list by cell type
(``-output_drc`` with a report step of 1) on a small design of those cells,
before the next clean build.

Padding is not adopted.

Second pass
-----------

To see whether the routing converges at all, the global-routed database of
signoff-1 was routed again in a scratch folder at 14 threads, stopping after
the second pass (``DETAILED_ROUTE_END_ITERATION=1``, which writes the marker
list). The second pass took 30 minutes and cut the count by a factor of six::

    [INFO DRT-0199]   Number of violations = 5684.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    522      0     71      0     36      0      2      0      3      0      0
    Metal Spacing      127    127      0    675      0     58      0      4      0    114      0      1
    Short                0    304      6    158      0     76      0      1      0     27      0      0
    eolKeepOut           0   2451      0    250      0    190      0     12      0      0      0      0
    [INFO DRT-0267] cpu time = 06:19:15, elapsed time = 00:30:22, memory = 32189.02 (MB), peak = 37015.80 (MB)

Of the 2,451 M2 end-of-line keep-out markers left, the cell under each lies
in complex gates with many pins in a short width: ``AO221`` (756), ``OA211``
(303), ``OA222`` (285), ``AO21`` (195), ``AO32`` (147), ``AO222`` (132).
Scan flops carry 108. So the routing converges, and the first pass's count
says little. The remaining markers are what later passes must clear, and
keeping those gates off the hardest spots (or out of the netlist) is the
lever if they do not. The earlier slow second pass of route-1 ran at 6
threads beside another build.
