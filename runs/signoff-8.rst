signoff-8: one unbroken make signoff from a clean checkout
==========================================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` on commit 70e1bfa, in a new
release folder (``build/release/r14``), so the clone and every stage were
built from nothing. Started 04:22 UTC. The base part ran straight through,
RTL to GDS, sign-off, every own script and the base views, in 4 h 47 min.
The narrowed steps that follow are stopped on purpose by a watcher once the
narrowed flow reaches its detailed route, which cannot end within the
session; its earlier stages are kept for the next run by their content
stamps.

Against signoff-7 the run carries two changes. The ECO stage times the scan
inputs on sign-off's hold edge (the flow mode's extra 20 ps covers
global-route estimates, which the stage's extraction replaces), and the
idle-power run goes on beside the throughput bench and the base views.

Flow
----

The stages up to routing repeat signoff-5's at the same thread count (the
detailed route's iterations read 30,640, 4,948 and 3,936 violations, as
there, and end at 0 after 95 min, peak 38.0 GB). The ECO stage then needed
one round::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -16.5 ps, 0 slew misses
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 141 endpoints with hold violations.
    eco: 161 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1163 nets to route again
    detailed route: 5,099, 471, 297, 5, 0 violations (53 min at 12 threads)
    round 2: eco before: setup 12.1 ps, TNS 0.0 ps, hold 8.0 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

In signoff-7 the first round read hold at -22.9 ps, all of it the scan
inputs' extra margin, and a second round of 60 minutes repaired a
``scan_in[13]`` hop that sign-off passed. Here the stage took 64 minutes
in all against about 150, and the flow step 4 h 6 min.

Sign-off
--------

``SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``, both modes, nothing pending (1,475 s).

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-7 (two ECO rounds, resumed)
     - signoff-8 (one round, clean checkout)
   * - Setup, worst (SS)
     - +11.9 ps
     - +12.1 ps
   * - Hold at FF (func / shift)
     - +6.7 / +6.7 ps
     - +6.4 / +5.7 ps
   * - Hold at TT, SS (func)
     - +16.3, +20.5 ps
     - +11.3, +14.1 ps
   * - Clock skew (sign-off), port skew
     - 54.7 ps, 31.8 ps
     - 53.3 ps, 31.3 ps
   * - Clock slew at TT, worst data slew
     - 19.9 ps, 313.7 ps
     - 19.9 ps, 313.7 ps (``_46193_/A`` at SS)
   * - IR drop VSS / VDD
     - 1.59% / 1.49%
     - 1.59% (11.1 mV) / 1.49% (10.4 mV)
   * - Power on the workload
     - 83.4 mW
     - 83.4 mW
   * - Placed cells
     - 74,744
     - 74,732

The hold slack at FF is smaller than signoff-7's because the stage no longer
repairs the scan inputs 20 ps beyond sign-off. Loop stages at SS on
sign-off's extraction (``make report_final``): +14.9, +209.4, +95.4 and
+574.2 ps; the copy path +589.1 ps.
``runs/signoff.csv`` is this run's record.

Own scripts
-----------

All pass on the same layout: scan shift through 16 chains, the four-state
reset run, reset while idle on the final netlist, skew 62.2 / 51.2 /
50.2 ps at SS / TT / FF over 8,279 clock pins (``lite_clk`` alone 7.0 /
5.9 / 5.3 ps), SLVT 14.7% of 74,732 placed cells, utilization 48.28% at the
floorplan stage (49.99% as placed), idle power 5.2% of the workload's
(1.073 of 20.728 mW), throughput 0.6098 bytes a cycle. The base views were
built and read back (608 s).

Release folder summary
----------------------

The base part of ``build/release/r14/summary.txt``::

    sign-off of commit 70e1bfa435cd55b6ff35ee837c7904cda98747e1, 12 threads, started 2026-12-22T04:22:15Z
    == dictionary: make dictionary
       dictionary: PASS in 0 s, log build/release/r14/dictionary.log
    == flow: make final NUM_CORES=12
       flow: PASS in 14755 s, log build/release/r14/flow.log
    == signoff: signoff run signoff/bdec.toml --record
       signoff: PASS in 1475 s, log build/release/r14/signoff.log
    SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    == scan_sim: make scan_sim SCAN_NETLIST=build/flow/results/asap7/bdec/base/6_final.v
       scan_sim: PASS in 56 s, log build/release/r14/scan_sim.log
    == xcheck: make xcheck
       xcheck: PASS in 0 s, log build/release/r14/xcheck.log
    == gatesim: make gatesim GATESIM_NETLIST=build/flow/results/asap7/bdec/base/6_final.v
       gatesim: PASS in 88 s, log build/release/r14/gatesim.log
    == vt_mix: make target_vt_mix
       vt_mix: PASS in 3 s, log build/release/r14/vt_mix.log
    == utilization: make target_utilization
       utilization: PASS in 5 s, log build/release/r14/utilization.log
    == skew_slow: make target_skew_slow TARGET_SPEF_SLOW=build/signoff/bdec/parasitics/SS.spef
       skew_slow: PASS in 58 s, log build/release/r14/skew_slow.log
    == skew_typical: make target_skew_typical TARGET_SPEF_TYPICAL=build/signoff/bdec/parasitics/TT.spef
       skew_typical: PASS in 61 s, log build/release/r14/skew_typical.log
    == skew_fast: make target_skew_fast TARGET_SPEF_FAST=build/signoff/bdec/parasitics/FF.spef
       skew_fast: PASS in 66 s, log build/release/r14/skew_fast.log
    == throughput: scripts/targets/throughput.sh build/targets/throughput
    == idle_power: make target_idle_power TARGET_SPEF_TYPICAL=build/signoff/bdec/parasitics/TT.spef
       throughput: PASS in 72 s, log build/release/r14/throughput.log
    == views_base: make views VIEWS_NAME=base VIEWS_RELEASE=build/release/r14 NUM_CORES=12
       views_base: PASS in 608 s, log build/release/r14/views_base.log
       idle_power: PASS in 876 s, log build/release/r14/idle_power.log

The narrowed part of the same run (strip, floorplan, placement, tree and
global route on this run's signed-off netlist) runs until its detailed
route starts and is then stopped, so the summary has no verdict for it. Its strip step printed the same outline as run narrow-4
(core 317.844 um at 54.00%, die 321.916 x 165.624 um).
