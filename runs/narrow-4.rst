narrow-4: the narrowed block from signoff-6's layout to global routing
=====================================================================

``make narrow_route`` with ``NARROW_DIR=build/narrow14`` (a scratch
folder), 5 threads, on commit 49a40eb's narrowed flow (the history row of
run narrow-3), from signoff-6's routed database (``6_final.odb``, after its
ECO round) and floorplan database. It was first stopped on purpose before
the detailed route, since the base's ECO route of run signoff-7 held 38 GB
of the machine's 47 at the time.

Strip, floorplan and placement::

    narrow_strip: 63147 instances, 27205.8 um2 with the macros
    narrow_strip: base floorplan netlist 27714.3 um2, 48.28% of the base core 355.536 x 161.460 um
    narrow_strip: narrowed core 317.844 um wide at 54.00% (53.01% for the stripped netlist), strip 37.692 um
    narrow_strip: die 0 0 321.916 165.624, core 2.052 2.160 319.896 163.620
    narrow_pins: west 254, north 181, east 147 (moved -37.692 um), south 37
    narrow_macro_place: history row from x 189.1 um, the easternmost bank facing east
    narrow_macro_place: macros end at x 286.0 um, 33.9 um west of the core edge at 319.9 um
    narrow_seed_place: 54735 cells held at their base places, 7664 whose places the cut removed
      and 669 whose places a macro took to be placed again

.. list-table::
   :header-rows: 1

   * - Step
     - Narrowed (this run)
     - Base (signoff-6)
   * - Legalized half-perimeter wirelength
     - 576,056 um
     - 595,396 um
   * - Tree stage: clock pins, spread on estimated wires
     - 8,279, 40.1 ps
     - 8,279, 38.3 ps
   * - Tree stage: balancing on its global route
     - 61.1 to 29.0 ps, no overflow
     - 122.5 to 33.4 ps
   * - Global route: wirelength, overflow
     - 836,204 um, 0 (usage 20.6%)
     - 856,637 um, 0
   * - Global route: balancing, then setup and hold after repair
     - 52.6 to 22.1 ps; setup +36.8 ps, hold +10.0 ps
     - 128.8 to 26.1 ps; setup +34.4 ps, hold +9.93 ps

The narrowed block reaches the routing stage with more slack and less wire
than the base.

Detailed route
--------------

Started again at 01:50 UTC (``make narrow_route``, 11 threads) once the
base's ECO routes of run signoff-7 were done, from the same global route.
Violations after each iteration, against the base's routing stage (signoff-5,
12 threads)::

    narrowed: 34,747 (35 min)   6,853 (38 min)   5,293   336   40   2   2   0 (111 min in all, peak 33.9 GB)
    base:     30,640 (33 min)   4,948 (36 min)   3,936 (18 min)   171   6   1   1   0 (97 min in all)

The narrowed block routes with no violation (``5_2_route.odb`` in the
scratch folder; fill cells followed). Its ECO stage, sign-off
(``signoff/bdec_narrow.toml``), kept-pin check and views have not run.

The globally routed narrowed block (``make picture`` on this run's
``5_1_grt.odb``, ``doc/narrow_placed.png``): the history row in the
south-east with its two pin channels hatched, the easternmost bank facing
the column beside the east edge.
