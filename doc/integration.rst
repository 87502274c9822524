Integration notes
=================

These notes cover what the chip top must provide around Quarto-BDEC and what
it can assume of the block.

Clocks
------

* ``clk`` enters on the south edge. The block's tree starts at that pin, and
  the port budgets count from the mean clock arrival at the port registers,
  so the top balances its own registers against that arrival.
* ``lite_clk_en`` must be high in exactly those ``clk`` cycles that end with
  an AXI4-Lite clock edge (every second cycle for a 400 MHz ``lite_clk``).
  The block gates ``clk`` with it in ``u_lite_clock_gate`` and the AXI4-Lite
  ports are sampled and launched on that gated clock. The AXI4-Lite master at
  the top must run on the same phase, because the block cannot see it.
* No clock is asynchronous to ``clk``. The block has no synchronizers.

Resets
------

* ``core_rst_n``, ``lite_rst_n`` and ``m_axi_aresetn`` are synchronous,
  active low, and must each be held for at least two cycles of their own
  clock.
* ``m_axi_aresetn`` must be driven by the reset of the shared dictionary
  memory, because it alone clears the count of dictionary beats owed and the
  AR request register. The engine's two resets may then be applied alone or
  together at any time, also while the memory still has reads in flight.
* A core reset never withdraws an ``m_axi_arvalid`` that is not yet
  accepted, as AXI4 requires, and the block takes and drops the beats of
  that burst after the reset.

Dictionary
----------

* ``DICT_BASE`` must be 16-byte aligned. Any alignment is allowed beyond
  that, because bursts are split at 4 KB boundaries inside the block.
* The block reads with one ID, 16-byte beats, INCR bursts of 1 to 3 beats, and
  at most 4 bursts outstanding. It expects the responses in order.
* The throughput figure assumes the first beat of each burst arrives 16
  cycles after the request is accepted. A longer latency lowers the decode
  rate on dictionary-heavy text but never affects the data.

Streams
-------

* Every job's compressed stream ends with ``s_axis_tlast``. The block takes
  and discards beats after the last meta-block up to that beat.
* After an error or an abort the block still takes and discards input up to
  ``s_axis_tlast`` and closes its output with one beat that has ``tkeep``
  zero and ``m_axis_tlast`` set. Every job's output is thus one packet, and
  the next stream may follow at once with no flush.

Power and IR drop
-----------------

* The block's supply pins are its M9 straps. We assume bumps at a 50 um pitch
  for each rail landing directly on those straps, so the whole 2% static drop
  budget is the block's own. If the chip places a grid level between the bumps
  and the block, the budget must be shared out between the levels.
* Each SRAM is counted at 2.5 mW at full access.

Outline change
--------------

The base floorplan keeps every macro and every north or south pin west of the
narrowed outline's edge at 8/9 of the width. Only the east pins move, in the
same order and spacing, when the strip is removed.
