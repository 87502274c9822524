signoff-12: the mended RTL laid out in the base outline
=======================================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` in a new folder
(``build/release/r19``), from a clean clone of commit 6317075, the RTL with
the dictionary port's reset mend and the copy engine's six-line buffer at
``COPY_BYTES`` 16. The netlist differs from the one signed off before, so the
run writes a new record. It started at 23:25 UTC on a machine with an empty
build cache, and went on twice in the same folder, each time at a later
commit, every stage whose inputs were unchanged kept by its content stamp:

* 0427745: the base ECO round's detailed route stopped on DRT-1231
  (``u_copy_engine.raw_beat\[119\]$_DFFE_PP_/SE`` without an access point),
  so the base rounds now take the narrowed rounds' rule and run again with
  that pin's net routed too. The tests and the workload of a81f72d came in
  with it.
* 0494b11: the own skew script read 83.6 ps at SS against 80, and the clock
  stage below was added.

Base flow
---------

Synthesis gives 70,874 cells (70,807 before the mends). The tree stage
balanced 752 leaves to 53.4 ps, and the global route to 27.7 ps, with
+32.2 ps setup and +10.0 ps hold on its estimates and no overflow. The
detailed route read 22,788, 4,887, 3,909, 96, 2 and 0 violations (42 min,
peak 38.0 GB). The ECO stage's one round::

    eco before: setup 17.5 ps, TNS 0.0 ps, hold -13.1 ps, 0 slew misses
    eco: 67 cells placed, resized or moved; 284 more nets cross them below M3
    eco: 528 nets to route again
    eco_access: net net12448 on pin u_copy_engine.raw_beat\[119\]$_DFFE_PP_/SE routed again
    eco before: setup 17.3 ps, TNS 0.0 ps, hold 5.6 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

The retry's detailed route read 1,865, 161, 125 and 0 violations.

Clock stage
-----------

Sign-off passed on that first layout (26 checks, goals open), but the own
skew script read 83.6 ps at SS (69.5 ps TT, 60.7 ps FF). One leaf stood
alone at the late end: the 12 sinks of ``clkbuf_leaf_195_clk_ce`` at
608 ps, 21 ps behind the next leaf, with 98% of the sinks between 538 and
574 ps. Its branch leaves ``clkbuf_0_clk_ce`` through ``clock_balance_340``
(BUFx12), whose single load is the far end of a 49 fF wire (117 ps to the
next buffer), and then a chain of ten BUFx2 balance buffers. The tree was
balanced on the global route, and that wire read slower once routed and
extracted.

The new stage (``flow/scripts/clock_vt.tcl``) swaps buffers private to the
latest branch from the L or R flavour to SL, latest sink first, until the
spread at SS is within 70 ps. A flavour keeps the footprint and the pins,
so no wire moves::

    clock_vt: before: spread 83.6 ps at SS, latest u_copy_engine.u_line_buffer.slot_data[0][70]$_DFFE_PP_/CLK
    clock_vt: clkbuf_leaf_195_clk_ce BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    clock_vt: clock_balance_grt_386 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    clock_vt: clock_balance_grt_291 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    clock_vt: clock_balance_1020 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    clock_vt: clock_balance_1019 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    clock_vt: after: spread 67.7 ps at SS, latest u_copy_engine.u_line_buffer.slot_data[0][70]$_DFFE_PP_/CLK, 5 buffers swapped
    clock_vt: setup 17.3 ps, hold 24.3 ps at SS
    eco after: setup 17.3 ps, TNS 0.0 ps, hold 5.6 ps, 0 slew misses

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With the clock stage
   * - Setup at SS
     - +17.3 ps
     - +17.3 ps
   * - Hold at FF, TT, SS
     - +5.5 ps
     - +5.5, +13.3, +18.3 ps
   * - Skew, own script, SS, TT, FF
     - 83.6, 69.5, 60.7 ps
     - 67.7, 60.1, 55.7 ps
   * - Sign-off's clock skew
     - not read
     - 67.7 ps
   * - Power on the workload
     - 83.874 mW
     - 83.876 mW
   * - Static IR drop, VSS and VDD
     - pass
     - 1.26%, 1.16%
   * - SLVT share
     - 14.6% (11,005 of 75,191)
     - 14.6% (11,010 of 75,191)

The sign-off of the layout with the clock stage (944 s)::

    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_bytes_per_cycle: 0.4404 (at least 0.5) [open: ...]
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bdec (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check but the goals passes: DRC, LVS, routing, grid, equivalence,
``rtl`` on the final netlist, gate-level runs, crossings, constraints,
timing at every corner in both modes, slews (data 292.9 ps worst at SS,
clock 19.25 ps at TT) and IR. The open goal is the sustained workload on
real web text (run throughput-1). ``runs/signoff.csv`` holds this run's
base rows; the narrowed rows of the earlier netlist are dropped, so the
narrowed block's first sign-off on this netlist writes its own.

Own scripts on the base: scan shift through all 16 chains (8,266 flops),
the four-state reset at RTL, reset while idle at gate level, SLVT 14.6%,
utilization 48.25% at the floorplan stage (50.05% as placed), aspect ratio
2.202:1, skew as above, and the base views built. The throughput step
failed on a missing case file, because the idle-power step, started beside
it, rebuilt the workload folder (``make target_idle_power`` depended on
``make workload``, which empties it; fixed after the run). The script run
by hand in the same clone gives every job's rate and fails on the target,
as run throughput-1 did::

    lowest 0.4404 bytes a cycle (at least 0.5), aggregate 0.5825, 343757 cycles in all
    THROUGHPUT FAIL below target: gperf.html q5, gperf.html q11, halfpipe.html q11

Idle power on the new workload (the gperf job's window, standard cells at
TT)::

    PASS idle_power idle 0.985 mW is 4.6% of workload 21.230 mW (standard cells, typical), at most 15%

Narrowed block
--------------

On the first layout the strip step derived the narrowed outline from the
new netlist (27,698.9 um2 at the base floorplan, core 317.682 um at 54.00%,
die 321.754 by 165.624 um), and ``narrow_grt`` passed in 2,079 s: 742
leaves balanced to 33.4 ps, no overflow, +38.9 ps setup and +10.0 ps hold
on the global route's estimates. The clock stage changed the base database
that the strip step reads, so the narrowed stages start again from the
strip. ``narrow_grt`` then ran again from the strip (2,195 s) and repeated every
figure above. The narrowed detailed route started at about 03:55 UTC and
had read 28,709, 8,707 and 7,252 violations after its first three
iterations when this record was written, at 04:40 UTC; the run was cut at
the session's end. The narrowed block was closed in the same folder by run
signoff-13.

Not run or not met
------------------

* The sustained-workload goal is open (signoff/pending).
* The narrowed block is not yet signed off on this netlist.
* The own throughput step of the whole run failed for the race above; its
  figures come from the run by hand.
