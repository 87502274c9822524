signoff-5: the frozen RTL's second build to GDS, with the ECO stage stopped
=========================================================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` from a clean clone of
commit 40612e6 in ``build/release/r11/src``, started 14:06 UTC on an empty
build folder. It is the first build with the fixes of runs hold-1, clock-6,
slew-1, route-2 and ir-1 and with the ECO stage in ``make final``.

This run is not one unbroken ``make signoff``:

* When the routing stage ended (16:53), the build was stopped and
  ``make signoff`` started again on commit f366be9, which changes only the
  ECO stage's trigger (it now repairs only where the extracted layout misses
  a target) and the narrowed outline's placement. The stages up to routing
  were kept by their content stamps (the summary reads "resuming the
  build ..., begun at commit 40612e6").
* The ECO stage found misses and repaired them, but its detailed route went
  from 0 violations at 20% of its first iteration to 1,123,122 at 30% and
  1,796,706 at 60%, at 40.8 GB with 2.5 GB of the machine left, and was
  stopped at 17:19 (run eco-4). Its routed database had not been written:
  ``5_route.odb`` was still the routing stage's (``cmp`` against
  ``5_route_pre_eco.odb``: identical). The ECO stage's stamp was then set by
  hand and ``make signoff`` started a third time, so finishing, sign-off and
  the own scripts ran on the routing stage's layout with no ECO.
* The narrowed outline's stages were stopped before they began: on this
  commit its held placement stops in the tree stage's global route
  (run narrow-2).

So the figures below are those of the routed layout before any ECO.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3.7 min
     - 70,807 cells with macros
   * - Floorplan, macros, taps, grid
     - 1.5 min
     - 48.28% at the floorplan stage
   * - Global placement, scan stitch, repair, detailed placement
     - 12.6 min
     - 16 chains of 516 and 517 flops; legalized 595,396 um
   * - Clock tree, balancing, repair
     - 6.6 min
     - 8,279 clock pins, 38.3 ps on estimated wires; leaf spread 245.1 to
       39.1 ps; setup +44.5 ps, hold +9.2 ps
   * - Balancing on the tree stage's global route
     - about 8 min
     - 122.5 to 33.4 ps, no congestion warning
   * - Global route, repair, balancing on that route, hold repair
     - 28 min
     - no overflow; 128.8 to 26.1 ps; setup +34.4 ps, hold +9.93 ps
   * - Detailed route
     - 105 min, 38.3 GB peak
     - 0 violations after 8 iterations (30,640, 4,948, 3,936, 171, 6, 1,
       1, 0)
   * - ECO stage (stopped, see above)
     - 26 min
     - before: setup -7.5 ps, hold -22.9 ps, no slew miss on its own
       extraction; 145 hold endpoints, 17 hold buffers, 1 pin swap
   * - Fill, final report, GDS
     - 8.2 min
     - 74,572 standard cells as placed

Up to the routing stage every figure equals the one of the earlier clean
build of eceecb9 that run route-2 followed (setup +34.42 ps, hold +9.93 ps,
30,640 violations after the first iteration): the flow repeats exactly at a
fixed thread count. This build ran synthesis to global route in 60
minutes, on a machine with an empty build cache.

Sign-off
--------

``signoff run signoff/bdec.toml --record`` in both modes, signoff 1.6d,
26 minutes::

    SIGNOFF FAIL bdec (not signed off): 25 passed; failed: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - setup/func/SS -7.5 ps, 1 of 18,582 endpoints,
       ``u_lsym1/u_macro/rd_out[116]`` to ``u_lcm/u_macro/addr_in[1]``;
       hold/func/FF -16.5 ps on 31 endpoints (``hl_tbl_wdata[111]`` to
       ``u_lsym1/u_macro/wd_in[111]``), TT -13.3 ps on 2, SS -2.9 ps on 1
       (``ring[79]`` to ``s3_lanes[51]/SI``); shift alike
     - the misses that the ECO stage repairs; it did not finish here
   * - electrical
     - ``fail pending/slew/*: nothing fails under the pending row
       bdec:electrical:slew/*: remove the row``
     - data slew now passes at every corner: the 30% repair margin of run
       slew-1 holds the 55-load net. The row is removed.

Every other check passes, among them clocks (clock skew 54.3 ps and clock
slew 19.9 ps in sign-off's own figures, port skew 31.4 ps), ir (VSS 1.59%
at ``clock_balance_202`` (154.9, 96.7), VDD 1.49%), drc, lvs, routing,
equiv, rtl on the final netlist, gatesim, crossings, power (83.4 mW) and
mutants. Sign-off recorded its figures in runs/signoff.csv.

Own scripts
-----------

From ``build/release/r11/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Skew, sign-off's parasitics
     - PASS: 63.8 ps slow, 52.7 ps typical, 49.9 ps fast over 8,279 clock
       pins of ``clk`` and ``lite_clk``, at most 80 ps
   * - Vt mix
     - PASS: SLVT 14.8% of 74,572 placed standard cells
   * - Utilization
     - PASS: 48.28% at the floorplan stage, 49.97% as placed; core 2.202:1
   * - Scan shift, final netlist
     - PASS: 16 chains, 8,266 flops, 64 bits on each
   * - Four-state reset and reset while idle, final netlist
     - PASS: zeros, ones and random starts
   * - Idle power, sign-off's typical parasitics
     - PASS: idle 1.073 mW is 5.2% of the workload's 20.727 mW (standard
       cells, typical), at most 15%
   * - Throughput, web-text workload at RTL
     - PASS: 20,000 bytes in 32,799 cycles, 0.6098 bytes a cycle; literals
       10.00% of bytes

Against signoff-4
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (cdad950)
     - signoff-5 (no ECO)
   * - Setup at SS
     - +4.3 ps
     - -7.5 ps on 1 endpoint
   * - Hold at FF
     - -24.3 ps on 29 endpoints
     - -16.5 ps on 31 endpoints
   * - Skew, own script, slow / typical / fast
     - 88.4 / 75.7 / 72.0 ps
     - 63.8 / 52.7 / 49.9 ps
   * - Data slew at SS
     - 330.3 ps on 18 pins
     - passes
   * - IR drop, VSS / VDD
     - 1.97% / 1.54%
     - 1.59% / 1.49%
   * - Standard cells as placed, SLVT share
     - 76,599, 14.4%
     - 74,572, 14.8%
   * - Wire length
     - not read
     - 719,682 um
   * - Detailed route
     - 160 min, 7 iterations
     - 105 min, 8 iterations

Skew, slew and drop are closed at their causes. Without the ECO stage the
worst hold miss at FF fell from -24.3 to -16.5 ps, on 31 endpoints where
signoff-4 had 29; of the ten worst at FF, six are scan hops and four the
literal symbol SRAM's write data (``wd_in[111]``, ``[120]``, ``[45]``,
``[84]``), where signoff-4 missed at no SRAM input.

Literal loop (DR-11)
--------------------

``make report_final`` with sign-off's slow-corner parasitics of this
layout, in the flow's mode::

    1 symbol data to context-map address          -7.5  u_lsym1/u_macro/rd_out[116] -> u_lcm/u_macro/addr_in[1]
    2 context-map row to limits and bases address 208.4  u_lcm/u_macro/rd_out[107] -> u_code_bases/u_macro/addr_in[3]
    3 limits and bases to code length and index    96.6  u_code_limits/u_macro/rd_out[108] -> u_header_loader/match_first[2]$_DFFE_PP_/D
    4 symbol row address                          574.2  u_symbol_decoder/tree[1]$_DFFE_PP_/QN -> u_lsym0/u_macro/addr_in[5]

Stage 1 is the one setup miss of the block. On the global route it read
+34.4 ps as the block's worst path; after detailed routing and extraction
it lost 42 ps. The ECO stage's setup repair (one pin swap) is what would
have taken it.
