Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults below, each with its failing case.
The plan was fixed for each one. Bench runs are named by their plusargs
(``test=core_reset`` is ``+test=core_reset``).

Every bench run below passes in CI. The gate-level reset run (DR-1) passes
on the placed scan netlist and on the final netlists of runs signoff-2 and
signoff-3, from all-ones, all-zeros and random starts, and fails on the DR-1
fault put back (run checks-1). The clean builds give sign-off's ir check
(DR-9; VSS 1.97% and VDD 1.54% in signoff-4, 1.59% and 1.49% in
signoff-5, signoff-6, signoff-7 and signoff-8), the counts on the final layout (DR-10) and loop
timing after extraction (DR-11). The narrowed floorplan (DR-8) has run on
the layouts of signoff-3 (run narrow-1), signoff-5 (runs narrow-2 and
narrow-3) and signoff-6 (runs narrow-4 and narrow-5). The loop
stages' slack at SS was +48.0, +281.8, +219.8 and +827.2 ps as placed
(run place-5), -10.8, +131.8, +60.3 and +764.0 ps with sign-off's extracted
parasitics of signoff-2, +50.2, +173.1, +145.3 and +748.5 ps with those
of signoff-3, +43.8, +170.7, +159.1 and +699.5 ps with those of
signoff-4, the frozen RTL, -7.5, +208.4, +96.6 and +574.2 ps with those
of signoff-5, built without its ECO stage, -5.5, +209.4, +95.6 and
+574.3 ps with those of signoff-6, after one ECO round, and +13.7, +209.7,
+93.9 and +574.5 ps with those of signoff-7, and +14.9, +209.4, +95.4
and +574.2 ps with those of signoff-8, the clean build that signs the base
off (``make report_final``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At power-up ``core_rst_n`` is low with no job, so gate enables reset
       to 0 and the bit unpacker never sees a reset edge; ``s_axis_tready``
       keeps its power-up value and takes a beat during reset. Between jobs
       a gate that closes with ``tready`` at 1 takes the next stream's first
       beat and loses it.
     - high
     - Every root-gate enable is work OR the registered core reset, each
       reset lasts at least two cycles, and port ready/valid outputs are
       masked low while the unit behind them is gated off.
     - ``test=core_reset`` (reset while idle), ``test=registers`` (beat
       offered between two jobs), ``make gatesim`` (reset while idle on a
       gate-level netlist from all-ones, all-zeros and random starts, run
       checks-1, and on the final netlist in signoff-2), and sign-off's
       gatesim on the synthesized and final netlists (run signoff-2)
   * - DR-2
     - The 5-byte word 819 sits at offset 8191; one burst at base + 8176
       with ARLEN = 1 crosses 8192. Twenty-one words straddle a 4 KB
       boundary with a 4 KB-aligned base.
     - high
     - The dictionary port splits such a fetch into two bursts at the
       boundary; ``DICT_BASE`` is 16-byte aligned.
     - ``test=straddle`` (all 21 words, one of three beats) with the bench's
       AXI4 protocol assertions on every run
   * - DR-3
     - A later meta-block exceeds a limit while four bursts are outstanding;
       the job stops and the next job's first request is paired with the
       old beats. After a core reset the shared memory still returns them.
     - high
     - An owed-beat counter on the free-running clock, kept through a core
       reset and cleared only by the shared memory's reset,
       ``m_axi_aresetn`` (SR-3); done or error is reported only at zero; late
       beats are taken and dropped.
     - ``test=abort`` (abort and error with four bursts out),
       ``test=core_reset`` (reset with bursts out), each followed by a
       checked job
   * - DR-4
     - Type 0 has a one-tree row, type 1 is UTF8 with several trees. Command
       k ends with a dictionary word, command k+1 inserts two literals with
       a block switch to type 1 between them. The second literal forms its
       context before the word's last byte is written and uses the wrong
       tree.
     - high
     - A valid flag for each of the last two bytes; a literal waits only when
       its context mode needs a pending byte; the copy engine's report fills
       only positions still pending, also after uncompressed meta-blocks.
     - ``test=normal`` (``dr4.hex``)
   * - DR-5
     - A simple code with NSYM = 1 has a symbol of length 0 and reads no bits
       (RFC 7932, section 3.4). A limits row with lengths 1 to 15 only makes
       the decoder consume a bit.
     - medium
     - Bit 255 of the limits row marks a one-symbol code and bits 249:240
       hold its symbol, which is returned with no advance.
     - ``test=normal`` cases with NSYM = 1 for literal, command, distance,
       block-type and block-count codes
   * - DR-6
     - With ``core_rst_n`` low for 20 cycles, a START write got OKAY and was
       lost.
     - medium
     - STATUS.CORE_RESET shows the reset; START and ABORT get SLVERR with no
       effect while it lasts; a START in the first cycle after it works.
     - ``test=core_reset``
   * - DR-7
     - With a 16-cycle dictionary, two literals and an 8-byte dictionary word
       take about 33 cycles for 10 bytes (0.30 bytes a cycle); the mix
       reaches 0.5 only with at most 35% dictionary references.
     - medium
     - The transform's suffix gives the last bytes of most words without the
       fetch; waits follow the context mode; the model estimates the cycles
       and the dictionary share of the workload before the RTL.
     - The reference model's estimate on the workload, and
       ``test=workload`` (``FIGURE bytes_per_cycle``, ``FIGURE dict_pct``)
   * - DR-8
     - With every macro pin on the west edge and no shared columns, the
       macro rows needed 310.5 um, more than the narrowed core's 301.3 um.
     - high
     - The 46.8 um macros sit below the north row, facing pairs share
       channels, and the rows end at least 10 um west of the cut line.
     - The floorplan check in CI (orientation, pin sides, nothing in the
       strip; runs ci-2 and ci-3, with the wider channels of run grt-1 the
       rows end 15 um west of the cut line), and the narrowed floorplan,
       whose macro step stops on a row that ends within a channel of the
       narrowed core edge: the rows end 15.2 um west of it (run narrow-1)
       and 16.8 um west of it on the frozen RTL's layout (run narrow-2).
       There the history banks' read data crossed the easternmost bank
       beyond the global route's capacity (run narrow-2), so the narrowed
       history row is derived again: that bank faces east and the row
       starts a channel east of the centre row, ending 33.9 um west of the
       narrowed core edge, and the tree stage's and the routing stage's
       global routes have no overflow (runs narrow-3, narrow-4). The
       narrowed block detail-routes with no violation (run narrow-4), and
       a sign-off run of that layout before its ECO stage passes every
       layout check, with IR drop of 1.46% (VDD) and 1.53% (VSS), and
       fails only hold by up to 11.3 ps (run narrow-5). On the release
       build (run signoff-10) the narrowed block, on the real narrowed
       core with this row, routes clean, its ECO stage closes setup and
       hold, its sign-off gives ``SIGNOFF PASS bdec_narrow`` and passes
       ``--release``, and the kept-pin check passes on both layouts. On
       the mended RTL of 6317075 (run signoff-13) the narrowed block again
       routes clean and passes every check of its sign-off but the open
       throughput goal, and the kept-pin check passes.
   * - DR-9
     - Feeding every M9 strap measures only the drop below M9 and hides the
       drop along it.
     - medium
     - ``power.sources`` at the chip's bump pitch, 50 um for each rail.
     - Sign-off's ir check with those sources: VSS dropped 2.29% at
       ``u_code_limits`` in run signoff-2; with the M6 and M7 straps of run
       pdn-1 both rails pass in run signoff-3, VSS 1.95% and VDD 1.86%.
       The grid of run ir-1 (a VSS M8 strap under the first VSS bump row,
       wider M8 and M9, every rail via kept above the south-west SRAMs)
       takes the flow's own analysis of that layout from 1.78% to 1.16% on
       VSS and from 1.81% to 1.51% on VDD; sign-off's check on the frozen
       RTL's layout with that grid passes with VSS 1.59% at
       ``clock_balance_202`` (154.9, 96.7 um) and VDD 1.49% (run
       signoff-5), 0.41 points under the limit, and the same in the clean
       build of run signoff-8 (VSS 1.59%, 11.1 mV, and VDD 1.49%).
       The narrowed layout of run signoff-9 failed the same check, VDD
       2.27% and VSS 2.23%, at two columns of clock buffers on row ends
       beside the history banks, 4.5 um from the first M5 strap; the
       narrowed grid's M5 straps at half pitch take that layout to 1.32%
       and 1.25% (run ir-narrow-1).
   * - DR-10
     - Hold buffers at SRAM inputs and 8 to 24% growth after the floorplan
       make the as-placed design larger than the floorplan netlist, so a
       ``COPY_BYTES`` chosen at synthesis lands above 50,000 as placed.
     - medium
     - Cells as placed are sign-off's placed_cells on the final layout;
       ``COPY_BYTES`` is chosen against that estimate. Utilization stays the
       floorplan-stage figure of the frozen netlist; the as-placed figure is
       reported beside it. Room for hold buffers is kept near the SRAM pin
       channels.
     - Run signoff-3 on the final layout: 48.03% at the floorplan stage,
       49.75% as placed and 74,112 cells. Every unit measured above the
       first estimate, so the plan is now the measured size, 70,807 cells
       at synthesis and 68,000 to 74,000 as placed (run cells-1)
   * - DR-11
     - The literal loop's 915 ps stage budget ignored clock derates and
       local skew, which take it to about 780 ps.
     - low
     - The loop stages are designed to 780 ps. The tree as built does not
       put the loop on one leaf branch: the loop SRAMs hang on the symbol
       decoder's branch and the loop registers sit in two units' branches,
       and balancing holds every sink within 35 to 55 ps instead on
       estimated wires (runs cts-balance, signoff-1); after extraction the
       spread was 100.2 ps in signoff-3, and balancing on the global route
       is built from commit 29b9902 on (run clock-2).
     - Timing of the loop's four stages at SS as placed (run place-5) and
       after extraction (``make report_final`` on signoff-2 and signoff-3).
       Stage 1, from the literal symbol SRAM to the context-map address,
       missed by 10.8 ps in signoff-2 and passes by 50.2 ps in signoff-3,
       built with the 40 ps setup margin, and by 43.8 ps in signoff-4. In
       signoff-5 it misses by 7.5 ps, the block's one setup miss, which the
       ECO stage's repair finds but which stands because that stage was
       stopped (runs signoff-5, eco-4); in signoff-6, after an ECO round
       whose pin swap gave 2 ps, it misses by 5.5 ps; in signoff-7 the
       ECO stage's Vt swap closes it at +13.7 ps (+14.9 ps in signoff-8), and sign-off passes

Second review
-------------

A second reading of the plan against the requirements found the cases below.
Each was run as a directed bench run on the design as it stood. Three
failed and were fixed in the RTL. SR-1 and SR-5 passed, and the design was
left as it was; the specification now states the rule that each relied on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case
     - Outcome
     - Fix or rule
     - Covered by
   * - SR-1
     - A copy ending in 'xy' is still being written when the next command's
       copy, ending in 'pq', marks both context bytes pending; the older
       report then fills them. Or a one-tree literal shifts a pending byte,
       which must take the report's last byte, not its second-last.
     - held for the plan; passed on the design
     - A report fills only while exactly one mark is open, and a shifted
       position takes the report's last byte. The specification now states
       that every literal's context is the two bytes before it.
     - ``test=context`` (both cases as history copies and dictionary words,
       five settings of back-pressure and dictionary latency), seen to fail
       on both faults put in a scratch copy of the RTL
   * - SR-2
     - After an error, the rest of the stream waits upstream with
       ``s_axis_tready`` low between jobs, so the next job parses it, and an
       output packet cut by the error has no TLAST.
     - failed: the next job read the old stream and ended with WINDOW
     - After an error or ABORT the engine discards input through TLAST and
       closes the output with one TKEEP-zero TLAST beat before STATUS
       changes.
     - ``test=job_end``, ``test=errors``, ``test=abort``, and the TLAST and
       STATUS rules checked in every run
   * - SR-3
     - Both engine resets together cleared the owed-beat count while the
       shared memory, not reset with the engine, still owed beats; the next
       word took them as its data.
     - failed: wrong bytes, then a hang
     - A new input, ``m_axi_aresetn``, driven by the memory's reset, is the
       only reset of the count and of ``m_axi_arvalid``.
     - ``test=dict_reset``
   * - SR-4
     - A core reset withdrew ``m_axi_arvalid`` before ``m_axi_arready``,
       which AXI4 forbids; a slave that commits on ARVALID returned beats
       that were never counted.
     - failed: the next job took the uncounted beats as its word
     - The request is held with its address and length through a core reset
       until ``m_axi_arready``, and its beats are counted and dropped.
     - ``test=dict_reset``, the bench's AR protocol check with no
       core-reset exception
   * - SR-5
     - A STATUS read spanning two core cycles clears a DONE event that was
       set between its capture and its end.
     - did not hold: no read clears anything here, and IRQ_STATUS is RW1C
     - The specification now states that no read has a side effect.
     - ``test=status_poll`` (32 DONE offsets), seen to fail on two scratch
       read-to-clear faults
