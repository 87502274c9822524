signoff-3: second build to GDS, first recorded sign-off run
===========================================================

``make signoff`` on commit b0494f0 at 12 threads, from a clean clone in
``build/release/r5/src``. It started at 16:07 UTC; the flow reached the GDS
after 3 h 15 min and the sign-off command took 35 minutes more. Up to 3
more threads of experiments ran beside it for most of the build (runs
skew-grt-1, clock-1, clock-2), so the stage times are longer than the
design alone would take. The build judges the grid of run pdn-1, the repair
margins for setup (40 ps) and slew (20%), the state registers kept in
binary and the fixed outline.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5.8 min
     - 70,342 cells
   * - Floorplan, macros, taps, grid
     - 2.3 min
     - 48.03% at the floorplan stage
   * - Global placement, scan stitch
     - 17 min
     -
   * - Repair and detailed placement
     - 3.9 min
     -
   * - Clock tree, balancing, repair
     - 11.4 min
     - leaf spread 38.8 ps (estimated); 1,981 hold endpoints, 3,249 hold
       buffers
   * - Global route and repair
     - 29.6 min
     - no overflow; 712 hold endpoints, 306 hold buffers
   * - Detailed route
     - 113 min, 37.3 GB peak
     - 0 violations after 17 iterations
   * - Fill, final report, GDS
     - about 15 min
     - 74,112 cells as placed

Detailed routing went 33,202, 5,877, 4,326, 118, then held one violation
for eleven short iterations before it cleared.

Sign-off
--------

``signoff run signoff/bdec.toml --record`` in both modes, signoff 1.6d::

    SIGNOFF FAIL bdec (not signed off): 21 passed; failed: ir, drc, slack,
    electrical, record; open: rtl, clocks

``ir``, ``drc``, ``electrical`` and ``record`` failed only because their
pending rows had nothing left under them: the drop is 1.95% on VSS
(13.6 mV at ``u_code_limits``) and 1.86% on VDD, against 2%; the deck finds
no M6.W.2 or V7.M7.EN.1 marker; no pin is over the slew limit; and this run
wrote ``runs/signoff.csv``. Setup passes at every corner, +50.2 ps at SS in
func. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - hold/func/FF -17.4 ps, 40 of 18,710 endpoints; SS -8.6 ps and TT
       -3.8 ps on 2 and 3 endpoints; shift alike
     - at FF, scan inputs (``SI``, among them ``u_regs`` on ``lite_clk``)
       and the data inputs of ``u_lsym1``; at SS and TT the path from
       ``scan_in[6]`` to ``u_symbol_decoder/lit_data_q[2]/SI``. The flow's
       last figure was +10.0 ps on global-route parasitics
   * - clocks
     - slew at TT 69.8 ps against 60 ps, 10 of 8,330 clock pins
       (``u_control.irq_q`` and the other ``clk_regs`` leaves); port skew
       passes, 51.8 ps against 62.5 ps
     - the same sparse ``clk_regs`` leaves as in signoff-2, now somewhat
       shorter; leaf splitting (run clock-2) is built from commit 29b9902 on
   * - rtl
     - 1 output (``m_axis_tkeep[15]``), 1,579 registers and 36 SRAM inputs
       have no partner; 2 registers differ
       (``u_copy_engine.s3_before_lane``, ``s3_last_lane``); 21 undecided
     - no state register is recoded any more (the synthesis log extracts no
       state machine). The registers without a partner sit behind
       registers that synthesis moved: Yosys made ROMs of the constant case
       tables and moved the index registers ahead of them into the ROMs'
       read ports, so ``row_base``, ``cds_select``, ``count_code``,
       ``bc_offset``, ``bc_bits`` and ``word_bits`` are registers in the
       netlist and not in the RTL; and it merged registers with equal next
       states

Passed: size, placement, structure, design, bench, grid, equiv, coverage,
macros, parasitics, corners, crossings, gatesim, mutants, lvs, power
(82.7 mW on the workload), exceptions, constrained, sdc, routing, goals.

Own scripts
-----------

From ``summary.txt``::

    scan_sim: PASS       (16 chains on 6_final.v)
    xcheck: PASS
    gatesim: PASS        (6_final.v, all-ones, all-zeros and random starts)
    vt_mix: PASS         SLVT 13.5% of 74,112 placed standard cells
    utilization: PASS    48.03% at the floorplan stage, 49.75% as placed;
                         aspect 2.202:1
    FAIL skew clk+lite_clk slow 100.2 ps over 8343 sinks, at most 80 ps
    FAIL skew clk+lite_clk typical 93.4 ps over 8343 sinks, at most 80 ps
    FAIL skew clk+lite_clk fast 87.0 ps over 8343 sinks, at most 80 ps
    PASS idle_power idle 0.831 mW is 4.2% of workload 19.967 mW (standard cells, typical), at most 15%
    THROUGHPUT PASS      20000 bytes in 32799 cycles, 0.6098 bytes a cycle, literals 10.00%

The skew at SS is 100.2 ps after extraction against 96.3 ps on the global
route's parasitics of the same build, which bears out run skew-grt-1. The
earliest pins are on the ``clk_regs`` leaves (``u_control.dict_base_q``),
the latest in the copy engine's output packer.
