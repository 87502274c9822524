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
     - 70,440 cells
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

Started at 07:25 UTC at 8 threads. The first pass took 42 minutes and left
nearly the same count as route-1 on the earlier floorplan, again mostly on
M2::

    [INFO DRT-0199]   Number of violations = 33365.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    224      0    107      0     39      0    149      0
    EOL                  0   2210      0    373      0    157      0     12      0     49      0      0
    Metal Spacing      201    765      0   1406      0    256      0     25      0    294      0     38
    Recheck             11   4720      0   2768      0    676      0    272      0    205      0     81
    Short                0   2806     95    571     14    298     17    104      0    246     40    180
    eolKeepOut           0  11973      0   1224      0    639      0     61      0     38      0     21
    [INFO DRT-0267] cpu time = 05:19:53, elapsed time = 00:42:09, memory = 30527.93 (MB), peak = 32254.24 (MB)

So the wider channels, which halved global routing's extra iterations, do
not touch detailed routing's problem, which is pin access on M2 across the
placed cells. The run was stopped at 08:15 UTC, early in the second pass,
for two reasons: the second pass of route-1 had taken over an hour without
ending, so the GDS and the whole sign-off run could not have finished in this
session, and the padded placement of run pad-1 needed the memory for its own
first pass, which decides the next build.

Found on the way: the netlist of this build cannot be simulated. The tap
buffer that feeds each SRAM's clock buffer and its net had the same name, and
the netlist writer gives both one identifier, so Verilator stopped
(``Instance has the same name as variable: 'sram_clock_tap_u_cds2__u_macro'``,
in the idle-power run on ``5_1_grt.odb``). Sign-off's gate-level runs would
have failed the same way. Fixed in commit 6e3bb86 and checked on a clock-tree
database of the next placement (the gate-level reset bench built and passed
from all three starts).

Not reached: a routed database, the GDS, the sign-off command and the own
scripts that need the final layout (scan shift and reset on the final
netlist, skew, idle power and loop timing with extracted parasitics).
