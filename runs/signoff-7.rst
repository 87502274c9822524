signoff-7: the ECO stage in rounds, to sign-off
===============================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=10`` on commit d494fe0, in
``build/release/r13``: a copy of signoff-6's release folder, so the stages
up to routing were kept by their content stamps (built at 40612e6, as in
signoff-5 and signoff-6), and the ECO stage, whose files changed, ran from
the routing stage's database (``5_route_pre_eco.odb``).

This run is not one unbroken ``make signoff``: when its flow step ended,
the run was stopped at the start of its sign-off step and ``make signoff``
was started again in the same folder on a later commit, which only empties
``signoff/pending`` (on d494fe0 it still listed the hold row that signoff-6
had closed, and the setup row). The flow step was resumed by its stamps
with nothing built again; the summary names both commits.

ECO stage
---------

Round 1, on the routing stage's database::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -22.9 ps, 0 slew misses
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 145 endpoints with hold violations.
    eco: 166 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1178 nets to route again
    detailed route: 5,170, 491, 307, 14, 0 violations; 67 min at 10 threads, peak 39.2 GB

Setup was repaired by one Vt swap to +13.0 ps in the repair's own reading,
in place of signoff-6's pin swap. Round 2, on round 1's result::

    eco before: setup 12.2 ps, TNS 0.0 ps, hold -3.5 ps, 0 slew misses
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    eco: 6 cells placed, resized or moved; 30 more nets cross them below M3
    eco: 52 nets to route again
    detailed route: 397, 85, 78, 11, 11, 0 violations; 60 min at 10 threads, peak 39.5 GB

Setup held once routed (+12.2 ps against +13.0 ps in the repair). The hold
miss of round 2 is ``scan_in[13]`` to
``u_copy_engine.line_high_q[11]$_DFFE_PP_/SI`` at FF, which the flow's one
mode times with the scan inputs' extra 20 ps of hold (the flow's
constraints repair them 20 ps beyond sign-off, run hold-1), so round 2
repaired a path that sign-off's modes pass by about 16 ps; it read the
same -3.46 ps in signoff-6, where sign-off passed hold. Round 3 found
nothing to repair::

    eco before: setup 11.9 ps, TNS 0.0 ps, hold 9.0 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged
    eco after: setup 11.9 ps, TNS 0.0 ps, hold 9.0 ps, 0 slew misses

Each round's detailed route visits the whole die twice whatever the size
of the change (about 25 minutes an iteration at 10 threads), since every
net keeps its guide.

Sign-off
--------

``SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``, in both modes, with nothing pending:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-6 (one round)
     - signoff-7 (two rounds)
   * - Setup, worst (SS, func)
     - -5.5 ps, ``u_lsym1/u_macro/rd_out[116]`` to ``u_lcm/u_macro/addr_in[1]``
     - +11.9 ps, ``hl_read_sel[1]`` to ``u_header_loader/match_first[2]``
   * - Hold at FF (func / shift)
     - +6.9 / +6.4 ps
     - +6.7 / +6.7 ps
   * - Hold at TT, SS
     - +16.3, +20.6 ps
     - +16.3, +20.5 ps
   * - Clock skew (sign-off), port skew at FF
     - 53.3 ps, 31.3 ps
     - 54.7 ps, 31.8 ps
   * - Clock slew at TT, worst data slew
     - 19.9 ps, under 320 ps
     - 19.9 ps, 313.7 ps at SS
   * - IR drop VSS / VDD
     - 1.59% / 1.49%
     - 1.59% / 1.49%
   * - Power on the workload
     - 83.4 mW
     - 83.4 mW

DRC, LVS, routing, grid, equivalence, ``rtl`` on the final netlist,
gate-level runs, crossings, electrical and the rest pass.
``runs/signoff.csv`` is this run's record (``SIGNOFF_RECORD=1``).

Own scripts
-----------

All pass, on the same layout, after sign-off in the same run: scan shift
through 16 chains of 8,266 flops, the four-state reset run, reset while
idle on the final netlist (zeros, ones, random), skew 64.5 / 53.5 /
51.1 ps at SS / TT / FF over 8,279 clock pins (``lite_clk`` alone 7.0 /
5.9 / 5.3 ps), SLVT 14.7% of 74,744 placed cells, utilization 48.28% at
the floorplan stage (49.99% as placed), idle power 5.2% of the workload's
(1.073 of 20.728 mW, standard cells at TT), throughput 0.6098 bytes a
cycle.

Toward an ECO trigger in sign-off's terms (not kept)
----------------------------------------------------

Round 2 ran because the stage judges each round in the flow's one mode. A
scratch script timed the round's input database on the round's own
extraction in each of sign-off's modes, one corner a session (with both
corners in one session the generated ``lite_clk`` took a mixed latency and
hold read -214.1 ps on signoff-5's layout), against sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Layout, mode, corner
     - Scratch session: setup, hold (ps)
     - Sign-off (ps)
   * - signoff-5's routed layout, func, slow
     - -7.5, -2.9
     - -7.5, -2.9
   * - signoff-5's routed layout, func, fast (constraints read before the parasitics)
     - +295.8, -16.5
     - hold -16.5
   * - signoff-7's layout, func, slow
     - +11.9, +20.5
     - +11.9, +20.5
   * - signoff-7's layout, func, fast (constraints read before the parasitics)
     - +280.3, +2.9
     - +275.1, +6.7
   * - signoff-7's layout, func, fast (parasitics read first, as sign-off does)
     - +275.1, +6.7
     - +275.1, +6.7
   * - signoff-7's layout, shift, fast (parasitics read first)
     - hold +10.3
     - hold +6.7 (``s_axis_tdata[40]``)

Mode func matches sign-off exactly once the parasitics are read before
the constraints (the port budgets take their reference register from the
clock's arrivals as they are read). Mode shift at the fast corner still
reads 3.6 ps optimistic: sign-off's worst shift hold there is
``s_axis_tdata[40]`` to ``u_bit_unpacker/slot_data[1][40]$_DFFE_PP_/D``
(+6.7 ps, its input delay referenced to
``u_dict_port/beat_data[37]$_DFF_P_/CLK``), and the scratch session finds
no path from that port at all (``No paths found``), for a reason not yet
found. So the script is not part of the stage: a trigger that is
optimistic could leave a miss unrepaired.

Release folder summary
----------------------

The restarted run's ``summary.txt`` (``build/release/r13``), base part; its narrowed
steps were stopped on purpose, since the narrowed block's detailed route
was running in a scratch folder from signoff-6's layout (run narrow-4) and
the machine holds one detailed route at a time; they fail for want of a
narrowed layout::

    note: the working tree has uncommitted changes; they are not in this run
    sign-off of commit 776ff32e7fa40ad0cfad1a00754b5a48e32481fc, 10 threads, started 2026-12-22T01:13:55Z
    resuming the build in build/release/r13/src, begun at commit d494fe0126ff76e31517301aa1d567cd2a9f2650; stages whose inputs changed since are built again
    == dictionary: make dictionary
       dictionary: PASS in 0 s, log build/release/r13/dictionary.log
    == flow: make final NUM_CORES=10
       flow: PASS in 0 s, log build/release/r13/flow.log
    == signoff: signoff run signoff/bdec.toml --record
       signoff: PASS in 1740 s, log build/release/r13/signoff.log
    SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    == scan_sim: make scan_sim SCAN_NETLIST=build/flow/results/asap7/bdec/base/6_final.v
       scan_sim: PASS in 68 s, log build/release/r13/scan_sim.log
    == xcheck: make xcheck
       xcheck: PASS in 0 s, log build/release/r13/xcheck.log
    == gatesim: make gatesim GATESIM_NETLIST=build/flow/results/asap7/bdec/base/6_final.v
       gatesim: PASS in 118 s, log build/release/r13/gatesim.log
    == vt_mix: make target_vt_mix
       vt_mix: PASS in 5 s, log build/release/r13/vt_mix.log
    == utilization: make target_utilization
       utilization: PASS in 5 s, log build/release/r13/utilization.log
    == skew_slow: make target_skew_slow TARGET_SPEF_SLOW=build/signoff/bdec/parasitics/SS.spef
       skew_slow: PASS in 82 s, log build/release/r13/skew_slow.log
    == skew_typical: make target_skew_typical TARGET_SPEF_TYPICAL=build/signoff/bdec/parasitics/TT.spef
       skew_typical: PASS in 101 s, log build/release/r13/skew_typical.log
    == skew_fast: make target_skew_fast TARGET_SPEF_FAST=build/signoff/bdec/parasitics/FF.spef
       skew_fast: PASS in 101 s, log build/release/r13/skew_fast.log
    == idle_power: make target_idle_power TARGET_SPEF_TYPICAL=build/signoff/bdec/parasitics/TT.spef
       idle_power: PASS in 1045 s, log build/release/r13/idle_power.log
    == throughput: scripts/targets/throughput.sh build/targets/throughput
       throughput: PASS in 88 s, log build/release/r13/throughput.log
    == views_base: make views VIEWS_NAME=base VIEWS_RELEASE=/work/main/build/release/r13 NUM_CORES=10
       views_base: PASS in 730 s, log build/release/r13/views_base.log
    == narrow_flow: make narrow_final NUM_CORES=10 NARROW_BASE_ODB=build/flow/results/asap7/bdec/base/6_final.odb NARROW_BASE_FLOORPLAN_ODB=build/flow/results/asap7/bdec/base/2_1_floorplan.odb
       narrow_flow: FAIL (exit 143) in 16 s, log build/release/r13/narrow_flow.log
