checks-1: own checks on bad inputs
==================================

Each of the project's own checks below was run once on an input broken on
purpose, to see it fail. The broken inputs were scratch copies under
``build/demo``; nothing committed was changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - Scan shift (``scripts/scan/scan_sim.sh``)
     - The placed scan netlist of place-5 (``3_3_scan.v``) with the 4,001st
       ``SI`` pin tied to 0
     - ``SCAN FAIL chain 15: expected 521 flops, scan_out[15] matches no
       length``, ``SCAN FAIL 1 of 16 chains``, exit 1
   * - Four-state reset (``scripts/xcheck/xcheck.sh``)
     - The RTL with the reset of ``bvalid_q`` and ``irq_enable_q`` in
       ``bdec_regs`` removed
     - ``XCHECK FAIL cycle 10 s_axil_bvalid x``, ``XCHECK FAIL the
       IRQ_ENABLE write got no response``, exit 1
   * - Reset while idle at gate level (``scripts/gatesim/gatesim.sh``)
     - ``3_3_scan.v`` with ``s_axis_tready``'s output buffer tied to 1
     - ``GATESIM FAIL zeros: s_axis beat taken in core reset at cycle 1`` in
       every start, exit 1
   * - The same
     - ``3_3_scan.v`` with the DR-1 fault put back: the reset term of the
       root-gate enable tied to 0 and the port mask removed
     - ``GATESIM FAIL zeros: s_axis beat taken in core reset at cycle 1`` and
       ``GATESIM FAIL random: s_axis beat taken in core reset at cycle 1``;
       the all-ones start alone passes, which is why the bench also starts
       from all zeros (scan flops store the inverse of their output)
   * - The same
     - ``m_axi_arvalid`` and ``s_axil_awready`` output buffers tied to 1
     - ``m_axi_arvalid is 1 in core reset at cycle 1`` and
       ``s_axil_awready is 1 in AXI4-Lite reset at cycle 2`` in every start

On the unbroken ``3_3_scan.v`` the gate-level reset bench passes from all
three starts (193 cycles each, about two minutes, nearly all of it the
Verilator build)::

    GATESIM PASS zeros: 193 cycles, power-up reset and reset while idle, no beat taken, port outputs at their reset values
    GATESIM PASS ones: 193 cycles, power-up reset and reset while idle, no beat taken, port outputs at their reset values
    GATESIM PASS random: 193 cycles, power-up reset and reset while idle, no beat taken, port outputs at their reset values

Weaknesses found while writing the gate-level reset bench, not yet settled:

* The interface document lets a beat handshaken at the first edge that
  samples the reset be dropped, so that edge is not checked. From a random
  start ``s_axis_tready`` can be 1 before it, and a source offering data at
  power-up loses that beat.
* The owed-beat counter clears only when both resets are low in the same
  cycle. The bench overlaps the two resets at power-up; a power-up with only
  the core reset is not covered.
* The bench is two-state with zero delay; unknowns are covered at RTL only
  (``scripts/xcheck``).

The skew, Vt-mix, utilization and idle-power checks were seen to fail in run
targets-1. The throughput script is seen to fail only when the bench cannot
run (no dictionary); no slower design was built to push it under
0.5 bytes a cycle.
