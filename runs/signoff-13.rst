signoff-13: the narrowed block closed on the mended RTL
=======================================================

Run signoff-12 laid out the RTL of commit 6317075 in the base outline and
was cut in the narrowed detailed route. This run goes on in the same folder
(``build/release/r19``), at commit f82a6a6, which differs from signoff-12's
last commit (0494b11) only in the Makefile's idle-power rule and in
documents. Every base stage and the narrowed stages up to the global route
were kept by their content stamps.

The narrowed stages from the detailed route on were run first on their own
(``make narrow_final NUM_CORES=12`` in the clone), then the whole sign-off,
``SIGNOFF_RECORD=1 make signoff RELEASE_DIR=build/release/r19
NUM_CORES=12``, from 06:43 to 07:48 UTC. It kept every layout stage, ran
both sign-offs with ``--record``, every own script on both layouts, the
kept-pin check and the views of both outlines.

Narrowed flow
-------------

The strip step and the global route are signoff-12's (die 321.754 by
165.624 um, core 317.682 um at 54.00%; 742 leaves balanced to 33.4 ps, no
overflow). The detailed route read 38,051, 9,042, 7,572, 514, 52, 20, 15,
5 and 0 violations, in 64 minutes at a peak of 35.9 GB. The ECO stage
(``flow/scripts/narrow_eco.tcl``) took two rounds::

    eco before: setup 15.4 ps, TNS 0.0 ps, hold -13.2 ps, 0 slew misses
    eco: 153 cells placed, resized or moved; 322 more nets cross them below M3
    eco: 848 nets to route again
    eco before: setup 15.4 ps, TNS 0.0 ps, hold 8.1 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

The first round's detailed route read 2,683, 207, 138, 5 and 0
violations; no pin lost its access point, so the DRT-1231 retry was not
needed.

Sign-off
--------

Both configurations read ``SIGNOFF OPEN``: every check passes but the
goals, where the sustained workload on real web text (run throughput-1)
stays open in ``signoff/pending``::

    SIGNOFF OPEN bdec (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bdec_narrow (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The base's recorded figures equal signoff-12's row for row. The narrowed
rows in ``runs/signoff.csv`` are written afresh by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-12's layout)
     - Narrowed
   * - Setup at SS, func
     - +17.3 ps
     - +15.4 ps (``u_lsym1`` read data to ``u_lcm`` address)
   * - Hold at FF, TT, SS
     - +5.5, +13.3, +18.3 ps
     - +9.8, +16.9, +28.6 ps
   * - Sign-off's clock skew; port skew of ``clk`` at SS
     - 67.7 ps
     - 56.3 ps; 29.2 ps (at most 62.5)
   * - Clock slew at TT; data slew
     - 19.25 ps; 292.9 ps
     - 20.89 ps; 297.3 ps worst at FF (at most 320)
   * - Static IR drop, VSS and VDD
     - 1.26%, 1.16%
     - 1.21%, 0.84%
   * - Power on the workload (SRAMs at 2.5 mW each)
     - 83.876 mW
     - 81.286 mW
   * - Cells as placed
     - 75,191
     - 73,449
   * - Die
     - 359.608 by 165.624 um, 59,559.7 um2
     - 321.754 by 165.624 um, 53,290.2 um2

Own scripts
-----------

Every step of the whole run passed but the throughput step, which fails
on the target as in run throughput-1 (lowest 0.4404 bytes a cycle,
aggregate 0.5825; ``gperf.html`` q5 and q11 and ``halfpipe.html`` q11 below
0.5). The base's steps repeat signoff-12's figures. On the narrowed
layout::

    kept_pins: PASS (west 254, north 181, south 37, east 147 pins compared)
    SCAN PASS 16 chains, 8266 flops, 64 bits checked on each
    GATESIM PASS zeros, ones, random: power-up reset and reset while idle
    PASS vt_mix SLVT 15.0% of 73449 placed standard cells, at most 35%
    PASS utilization floorplan stage 54.00% (70016 cells and 13 macros, 27699 um2), 54.0% +- 0.5; as placed 55.35%
    PASS aspect_ratio core 317.68 x 161.46 um, 1.968:1, 1.96:1 +- 0.05
    PASS skew clk+lite_clk slow 56.3 ps, typical 43.0 ps, fast 42.8 ps over 8279 sinks, at most 80 ps
    PASS idle_power idle 0.913 mW is 4.9% of workload 18.641 mW (standard cells, typical), at most 15%

The narrowed block needed no clock stage: its tree, built in its own
outline, reads 56.3 ps at SS on sign-off's parasitics.

Views
-----

``make views`` built both outlines' views. The narrowed models, timed in
a top of their own against the narrowed sign-off::

    setup func at SS, 159 input ports: model minus sign-off -188.0 to +55.0 ps, mean +18.9
    setup func at SS, 235 output ports: model minus sign-off -35.0 to -9.4 ps, mean -24.0
    hold func at FF, 323 input ports: model minus sign-off -35.1 to +5.3 ps, mean +0.8
    hold func at FF, 235 output ports: model minus sign-off -17.0 to -2.7 ps, mean -10.7

The optimistic ends are the ones that ``doc/integration.rst`` explains (the
register arrival against the mean, the driving cell, ``scan_in[0]`` on
``lite_clk``).

Not run or not met
------------------

* The sustained-workload goal is open in both outlines, so neither reads
  ``SIGNOFF PASS`` and ``--release`` was not run.
* The lock comparison is not applicable in a clone that has no locked
  copy beside it, as in every whole run.
