ir-narrow-1: M5 straps at half pitch for the narrowed block
==========================================================

The narrowed layout of run signoff-9 failed sign-off's static IR drop,
2.27% on VDD and 2.23% on VSS against 2%, and passed every other check
but ``record``. This run finds the cause in that layout and compares two
grids on it, with the same cells, the same wires and the same activity,
under sign-off's own ``ir`` check.

Method
------

``scripts/ir_regrid.tcl`` reads a copy of signoff-9's routed narrowed
layout, rips its grid up, builds it again from a grid script and writes a
scratch layout; ``signoff run signoff/bdec_narrow.toml --only ir -D
flow=DIR`` then judges that layout with the narrowed block's feed points
and its workload's activity. The signal wires are left as they were, so
the scratch layouts serve the drop analysis only. Two grids were built:

* control: ``flow/scripts/pdn.tcl``, the grid of signoff-9. The rebuilt
  grid has 118,543 shapes, as the layout's own, and reads the same drop as
  signoff-9's sign-off, so the method adds nothing of its own.
* half pitch: ``flow/scripts/narrow_pdn.tcl``, the same grid with a second
  M5 strap pair halfway between the core's pairs (199,922 shapes).

Cause
-----

The drop is local. Away from two spots the whole block lies within 3 to
5 mV; the average is 2.9 mV on each rail. At each spot a column of
``BUFx12`` clock cells stands on consecutive 0.27 um rows at a row end
beside a history bank, in the 20 um channel between ``u_hist0`` and
``u_hist1`` where both banks have their pins:

* x 208.0 to 209.7 um, y 71.3 to 73.7 um: twelve cells, the tree's
  ``clkbuf_1_0_0_clk_ce`` and ``clkbuf_1_1_0_clk_ce`` and ten
  ``clock_balance_*`` buffers, beside ``u_hist0``'s halo (x 207.6 um);
* x 221.9 to 223.7 um, y 31.1 to 33.5 um: eleven cells, among them
  ``clkbuf_3_4_0_clk_ce`` and ``clkbuf_3_5_0_clk_ce``, beside ``u_hist1``'s
  halo (x 224.0 um).

(Run signoff-9's record counts four cells in two rows at each spot; those
are the cells on the worst rails, and the columns are as above.)

The rails of a row are 18 nm wide on M1 and M2 and reach the grid only
where an M5 strap crosses them. The core's M5 pairs repeat every 5.4 um
and stop at a macro's 1.8 um halo, so the first strap east of ``u_hist0``
is the VDD strap at x 213.1 um, 4.5 um from the column, and the column's
current runs along that stub of rail, fed from one side only. The pins at
the spots lie 12 mV below their surroundings.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD at the two spots
     - Worst elsewhere (VDD; VSS)
     - Average (VDD; VSS)
   * - control (signoff-9's grid)
     - 2.27% (15.9 mV), ``clock_balance_203``
     - 2.23% (15.6 mV), ``clock_balance_352``
     - 15.9; 15.9 mV
     - 11.5 mV; 10.9 mV
     - 2.93; 2.97 mV
   * - half pitch (``narrow_pdn.tcl``)
     - 1.32% (9.2 mV), ``clock_balance_203``
     - 1.25% (8.8 mV), ``clock_balance_352``
     - 9.2; 7.7 mV
     - 6.7 mV; 8.5 mV
     - 2.81; 2.83 mV

Sign-off's lines, control and half pitch (scratch runs of commit de02091)::

    FAIL  ir           0 of 2 items passed, 546 s
            fail drop/VDD: 2.2687 % (at most 2), 15.9 mV at clock_balance_203 (208.386, 72.63)
            fail drop/VSS: 2.2287 % (at most 2), 15.6 mV at clock_balance_352 (208.386, 72.36)
    PASS  ir           2 of 2 items passed, 549 s
            note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 42 points of power.sources

With half the pitch no rail segment is longer than 2.7 um, the drop at
the spots falls by 6.7 mV and the worst pins keep 0.68% of margin. In
signoff-9's global route M5 carried 15.6% of its capacity (M2 30.7%,
M3 30.1%), so the added pairs and their via stacks cost little routing
room. Spreading the clock columns instead was left aside: it would change
the tree stage, whose scripts the base shares, and a grid that bounds
every rail segment holds wherever the tree puts its cells.

Decision
--------

The narrowed flow builds its grid from ``flow/scripts/narrow_pdn.tcl``
(``PDN_TCL`` in ``flow/narrow.mk``), commit de02091; the base keeps its
signed-off grid and no base stage input changes. The two IR rows of
``signoff/pending`` are removed. These figures come from signoff-9's
placement; the narrowed block built with the new grid places and routes
again, and its own drop is read by its sign-off (run signoff-10).
