narrow-3: the narrowed history row derived again, and the tree stage's route clear
=================================================================================

Run narrow-2 left the narrowed placement, held at the base's places, with a
global route that overflowed at the tree stage (GRT-0116, 492) over the
easternmost history bank. This run finds why and changes the narrowed
history row.

Base: signoff-5's routed database (``6_final.odb``) and floorplan database,
``make narrow_place`` then ``make narrow_cts`` with ``NARROW_DIR`` in scratch
folders, 3 threads, beside other runs.

Cause
-----

A scratch script listed the sink pins of the four banks' read data
(``hist_rdata0`` to ``hist_rdata3``, 1,024 pins) by place, on each
``3_place.odb``::

    base:            sinks 1024   x 300 to 310 um: 708, x 310 to 320 um: 316, all below y 86 um
    narrowed (held): sinks 1024   x 300 to 310 um: 718, x 310 to 320 um: 306, all below y 86 um

Every sink stands in the column east of the easternmost bank, in the base as
in the narrowed placement, where the copy engine takes the read data. That
bank faces west (R0), so all four banks' read data cross it eastward, and
above a bank only M6 runs horizontally. The base's column is 52.5 um wide;
the narrowed one is 16.8 um, and the removed strip's cells are placed into
it. The overflow sat exactly there (220 overflowed edges of the tree
stage's route at x 290 to 303 um and y under 60 um, read from its
congestion report).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement (legalized HPWL)
     - Tree stage's global route
   * - Held placement, base rows (narrow-2)
     - 603,274 um
     - GRT-0116, overflow 492
   * - Soft blockage over the column beside the bank, so that the strip's
       cells go elsewhere (``build/narrow12``)
     - 656,076 um
     - GRT-0116, overflow 373 (M4 59, M5 113, M6 119, M7 82); 1,463
       overflowed edges after 5 extra iterations, 637 after 15, all at
       x 280 to 320 um, y under 60 um
   * - History row derived again (below, ``build/narrow13``)
     - 577,002 um
     - no overflow (usage 20.9%, against 25.4% with the blockage)

The row as committed
--------------------

``flow/scripts/narrow_macro_place.tcl`` places the history row again after
the base rows: it starts one channel east of the centre row (189.1 um, as
far west as DR-8's channel allows), the first three banks keep the base's
arrangement (a shared 20 um channel between the first two), and the
easternmost bank faces east (MY) with its pins in the column beside the
sinks, while its neighbour keeps a 10 um pin channel of its own::

    narrow_macro_place: history row from x 189.1 um, the easternmost bank facing east
    narrow_macro_place: macros end at x 286.0 um, 33.9 um west of the core edge at 319.9 um
    narrow_seed_place: 54735 cells held at their base places, 7664 whose places the cut removed
      and 669 whose places a macro took to be placed again, 0 without a base place

The seed step now also frees a cell whose base place a moved macro covers.
``place_macro`` counts a placed macro's own box as an overlap (MPL-0041), so
the banks are unplaced before they are placed again, and the base row's
channel blockages are removed with it.

The tree stage then balanced on its global route as the base's does::

    narrowed: before: 748 leaves, 559.2 to 629.8 ps, spread 70.6 ps
              after:  748 leaves, 596.9 to 629.5 ps, spread 32.6 ps
    base:     before: 752 leaves, 571.1 to 693.6 ps, spread 122.5 ps
              after:  752 leaves, 646.6 to 680.0 ps, spread 33.4 ps

The legalized wirelength is 3.1% below the base's 595,396 um. The narrowed
block's routing, sign-off and views have not run on this row yet.
