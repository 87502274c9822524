signoff-2: first build to GDS and first whole sign-off run
==========================================================

``make signoff`` on commit 31a6830 at 14 threads, from a clean clone in
``build/release/r4/src``, with nothing else running. It started at 10:17 UTC;
the flow reached the GDS after 2 h 54 min and the sign-off command took
34 minutes more.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5.4 min
     - 70,427 cells
   * - Floorplan, macros, taps, grid
     - 2.6 min
     - core 355.5 x 161.5 um, 48.06% at the floorplan stage
   * - Global placement, scan stitch
     - 15 min
     - 16 chains of 521 and 522 flops
   * - Repair and detailed placement
     - 3 min
     -
   * - Clock tree, balancing, repair
     - 8.2 min
     - leaf spread 35.3 ps after balancing (estimated), as in signoff-1
   * - Global route and repair
     - 32 min
     - no overflow, 220 hold buffers
   * - Detailed route
     - 97 min, 37.5 GB peak
     - 0 violations after 9 iterations
   * - Fill, final report, GDS
     - 18 min
     - 73,222 cells as placed

Detailed routing converged this time because it was left to run. The
violation count per iteration, with its time::

    iteration   0      1      2     3    4   5   6   7   8
    violations  33,365 5,684  4,571 208  15  8   3   3   0
    minutes     28.4   31.8   19.8  8.4  1.2 0.3 0.2 0.2 1.0

The first two iterations take 60 of the 97 minutes, as in route-1 and
pad-1, and the rest are short. No antenna violation was found after
routing.

Sign-off
--------

``signoff run signoff/bdec.toml`` in both modes, signoff 1.6d::

    SIGNOFF FAIL bdec (not signed off): 20 passed; failed: rtl, structure,
    ir, drc, slack, clocks, electrical, record

Passed: placement, size, design, bench, coverage, grid, equiv, macros,
parasitics, crossings, corners, gatesim (24 runs on the synthesized and the
final netlist), mutants, lvs, power (81.9 mW on the workload), exceptions,
constrained, sdc, routing, goals. Not applicable: lock (the clone has no
locked copy beside it), frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - setup/func/SS -73.2 ps, 6 of 18,746 endpoints, from
       ``hl_read_sel[3]`` to ``u_header_loader/match_any``; hold/func/FF
       -18.7 ps, 34 endpoints, all on scan inputs (``SI``)
     - extracted wires after detailed routing; the flow's last figures were
       +0.7 ps and +10.0 ps on global-route parasitics
   * - electrical
     - 152 pins over the 320 ps slew limit at SS, worst 425 ps
     - four buffered high-fanout nets (``net10324``, ``net8688``,
       ``net8701``, ``net9139``) carry most of them; repaired on estimates at
       global route
   * - clocks
     - slew at TT 132.3 ps against 60 ps, 39 of 8,348 clock pins
     - the leaf nets of the ``clk_regs`` branch (``clknet_3_*_0_clk_regs``),
       whose 7 to 13 flops are spread over up to 98 by 70 um; one leaf of
       ``clk_ce`` spans 129 um. The tree builder sized them for M5 wires
   * - ir
     - drop/VSS 2.29% against 2%, 16 mV at ``u_code_limits``; VDD passes
     - the SRAMs' grid reaches M8 through single M5 straps
   * - drc
     - M6.W.2 (572) and V7.M7.EN.1 (114), rules that stock blocks never break
     - the stacked vias from the M5 straps to the M8 straps leave M6 and M7
       pads as large as the crossing, 0.12 by 1.6 um
   * - structure
     - 17 constant outputs and 6 unread inputs
     - the AXI4 read channel's fixed fields and the AXI4-Lite byte address
       and unused data bits; now listed under ``[[allow]]`` with reasons
   * - rtl
     - 1 output, 1,619 registers and 36 SRAM inputs differ from the RTL;
       50 RTL registers and 125 netlist registers have no partner
     - under diagnosis; equiv against the synthesized netlist passes, and
       the bench passes on both netlists
   * - record
     - ``runs/signoff.csv`` has no row
     - the first run writes it (``--record``); ``scripts/signoff.sh`` now
       does so when the file is missing

Own scripts
-----------

From ``summary.txt``::

    scan_sim: PASS       (16 chains on 6_final.v)
    xcheck: PASS
    gatesim: PASS        (6_final.v, all-ones, all-zeros and random starts)
    vt_mix: PASS         SLVT 12.9% of 73,222 placed cells
    utilization: PASS    48.06% at the floorplan stage, 49.60% as placed;
                         aspect 2.202:1
    throughput: PASS     0.6098 bytes a cycle
    skew_*, idle_power: FAIL, no extracted parasitics found

The skew and idle-power steps looked for ``*slow*.spef`` while sign-off
names its files by the kit's corner (``parasitics/SS.spef``), so they never
ran. The script now maps slow, typical and fast to SS, TT and FF, and the
three scripts that read sign-off's parasitics set its path divider (``|``)
first. Run by hand on this build with sign-off's parasitics::

    FAIL skew clk+lite_clk slow 108.8 ps over 8361 sinks, at most 80 ps (459.5 ps at u_copy_engine.s2_select_ring[0]$_DFF_P_/CLK, 568.3 ps at u_copy_engine.u_output_packer.ring[1]$_DFF_P_/CLK)
    FAIL skew clk+lite_clk typical 94.2 ps over 8361 sinks, at most 80 ps
    FAIL skew clk+lite_clk fast 86.5 ps over 8361 sinks, at most 80 ps
    PASS skew lite_clk slow 4.7 ps over 120 sinks, at most 80 ps
    PASS idle_power idle 0.805 mW is 4.2% of workload 19.207 mW (standard cells, typical), at most 15%

Balancing saw 35 ps on estimated M5 wires. With extraction the clock pins of
each root gate's branch arrive at SS within these windows:

.. list-table::
   :header-rows: 1

   * - Branch
     - Clock pins
     - Earliest (ps)
     - Latest (ps)
   * - ``clk_ce`` (copy engine)
     - 2,959
     - 492.4
     - 611.3
   * - ``clk_hl`` (header loader)
     - 1,785
     - 529.0
     - 570.8
   * - ``clk_dp`` (dictionary port)
     - 1,247
     - 521.6
     - 536.9
   * - ``clk_cd`` (command decoder)
     - 1,007
     - 525.5
     - 537.5
   * - ``clk_bu`` (bit unpacker)
     - 820
     - 540.0
     - 564.0
   * - ``clk_sd`` (symbol decoder)
     - 347
     - 539.2
     - 563.3
   * - ``clk_regs``
     - 61
     - 507.4
     - 547.1

Most pins lie between 520 and 560 ps. The copy engine's branch alone spans
119 ps: its latest leaves (``clknet_leaf_199`` to ``_209``, 14 flops each)
sit near 610 ps, and one of its leaf nets spans 129 um. The balancing script
sets its pads and taps from M5 wire estimates, and the routed leaves and
taps are slower than that where they run long on lower layers.

The loop stages after extraction (``make report_final`` with sign-off's SS
parasitics): stage 1 -10.8 ps, stage 2 +131.8 ps, stage 3 +60.3 ps,
stage 4 +764.0 ps.

What failed or went unchecked
-----------------------------

* The whole run read the bench of 31a6830, before the mutant tests that
  followed it.
* The ``rtl`` failure is not explained yet.
* The run was not recorded, so the ``record`` check has nothing to compare.
