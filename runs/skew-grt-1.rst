skew-grt-1: which wire estimate tracks the extracted clock arrival
=================================================================

signoff-2's tree was balanced on wires estimated from placement, with clock
wires on M5, to 43.1 ps of skew at SS; after detailed routing and sign-off's
extraction the same tree spread 108.8 ps. This run asks which of the flow's
estimates places each clock pin's arrival where extraction does, so that
balancing can be done on it.

Each arrival list is ``scripts/targets/skew.tcl`` at the slow corner on one
of signoff-2's databases (commit 31a6830), compared sink by sink with the
list on the final layout and sign-off's SS parasitics
(``scripts/targets/arrivals_compare.py``)::

    make target_skew_slow TARGET_ODB=.../4_cts.odb TARGET_SPEF_SLOW=
    make target_skew_slow TARGET_ODB=.../5_1_grt.odb TARGET_SPEF_SLOW= TARGET_GLOBAL_ROUTE=1
    scripts/targets/arrivals_compare.py ESTIMATE.arrivals EXTRACTED.arrivals

.. list-table::
   :header-rows: 1

   * - Estimate
     - Skew at SS
     - Extracted minus estimate, mean
     - Standard deviation
     - Range
     - Correlation
   * - Placement, clock wires on M5 (``4_cts.odb``)
     - 43.1 ps
     - -34.8 ps
     - 16.8 ps
     - -72.0 to +22.2 ps
     - 0.254
   * - Global route, layer by layer (``5_1_grt.odb``)
     - 98.3 ps
     - -58.0 ps
     - 7.9 ps
     - -90.5 to -36.4 ps
     - 0.895
   * - Extracted (``6_final.odb``)
     - 108.8 ps
     -
     -
     -
     -

Over all 8,361 clock pins. The global route's estimate is late by 58 ps on
average, which cancels in a skew, and places each pin to 7.9 ps; the
placement estimate scatters twice as far and hardly orders the pins at all.
The global route already shows most of the skew (98.3 of 108.8 ps), and the
same pins: latest ``u_copy_engine.u_output_packer.ring[1]``, earliest in
``u_control`` on the sparse ``clk_regs`` leaves.

On the same route, clock slew at TT (``estimate_parasitics
-global_routing``) flagged the same leaves that failed sign-off's clock slew:
every leaf whose clock pins and driver span less than 45 um (half
perimeter) stayed under 25 ps, and every leaf over 30 ps spanned 63 um or
more, up to 98 by 70 um (``clknet_3_6_0_clk_regs``, 185 ps estimated, 130 ps
extracted).

Decided: leaves that span more than 40 um are split at the tree stage
(``flow/scripts/clock_split.tcl``), and the tree is balanced a second time
at the routing stage on the global route's parasitics
(``flow/scripts/pre_grt.tcl``).
