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

The trial's second pass was still running when this was recorded. Padding is
not adopted.
