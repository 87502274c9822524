signoff-1: first whole pass from a clean checkout
=================================================

``make signoff`` (``scripts/signoff.sh``) on commit 859323c: a clone of the
commit into ``build/release/r3/src`` with a build folder of its own, the flow
from the RTL at 8 threads, then the sign-off command and the project's own
scripts. It started at 06:19 UTC.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - 
   * - Floorplan, macros, taps, grid
     - 2 min
     - core 355.5 x 161.5 um, 48.06% at the floorplan stage
   * - Global placement, scan stitch
     - 11 min
     - 8,348 flops in 16 chains of 521 and 522
   * - Repair and detailed placement
     - 3 min
     - no setup violation (ideal clocks)
   * - Clock tree, balancing, repair
     - 9 min
     - leaf spread 207 ps before balancing, 35.3 ps after (estimated);
       setup +1.75 ps and hold +9.9 ps after repair
   * - Global route and repair
     - 32 min
     - no overflow after 16 extra iterations (12.7 minutes of routing);
       setup from 12 failing endpoints to +0.7 ps, 220 hold buffers, hold
       +10.0 ps; no antenna violation

The clock-tree stage in its own words::

    clock_balance: after: 755 leaves, 557.3 to 592.6 ps, spread 35.3 ps
    post_cts: after repair: 8361 clock pins, arrival 416.7 to 466.8 ps, spread 50.0 ps
    worst slack max 1.75
    worst slack min 9.90

Global routing needed 16 extra iterations where grt-1, with 10 um channels,
needed 28, and its runtime fell from 25 to 13 minutes. The fifth
iteration's report still has 476 congested cells, now at the pin edges of
``u_hist3`` and ``u_lsym1`` rather than in their channels.

Own checks on the global-routed database
----------------------------------------

Run by hand on ``5_1_grt.odb`` of this build while it routed, with
parasitics estimated from placement and clock wires on M5 (the extracted
figures come from the whole run)::

    PASS skew clk+lite_clk slow 43.1 ps over 8361 sinks, at most 80 ps
    PASS skew clk+lite_clk typical 52.5 ps over 8361 sinks, at most 80 ps
    PASS skew clk+lite_clk fast 55.3 ps over 8361 sinks, at most 80 ps
    PASS vt_mix SLVT 12.9% of 73222 placed standard cells, at most 35%
    PASS utilization floorplan stage 48.06% (69597 cells and 13 macros, 27591 um2), 48.0% +- 0.5; as placed 49.60% (82277 instances, 28472 um2); core 57405 um2
    PASS aspect_ratio core 355.54 x 161.46 um, 2.202:1, 2.2:1 +- 0.05
    SCAN PASS 16 chains, 8348 flops, 64 bits checked on each   (3_3_scan.v)

The spread at every corner is set by ``u_control.start_q`` (earliest, on the
ungated part of ``clk``) and ``u_copy_engine.raw_beat[69]`` (latest).

Detailed routing
----------------

Started at 07:25 UTC.
