cts-1: SRAMs off the tree, one clock through every gate
=======================================================

The clock-tree stage of the designed flow, first run, on the placed database
of place-5 (``make cts NUM_CORES=8``; the stages before it were not rerun,
so the database was placed with the earlier constraints, in which the flow
mode still had ``lite_clk`` and a multicycle on ``scan_en``).

What changed against cts-trial-2:

* ``flow/scripts/pre_cts.tcl``: clock wires estimated on M5
  (``set_wire_rc -clock -layer M5``), ``lite_clk`` removed before the tree,
  and the 13 SRAM clock pins taken off the tree.
* ``flow/scripts/post_cts.tcl``: each SRAM clock pin hung on its unit's
  register tree by a buffer of its own, driven from the net above the nearest
  leaf driver, placed at the SRAM's pin; the constraints read again with
  ``::clock_tree_built``; repair.
* ``CTS_BUF_LIST`` is ``BUFx12_ASAP7_75t_L`` alone.

Result
------

The stage took 4 minutes. Hold repair converged where cts-trial-2 stalled::

    post_cts: before repair: 8361 clock pins, arrival 331.8 to 484.4 ps, spread 152.6 ps
    worst slack max 25.75
    worst slack min -109.85
    [INFO RSZ-0046] Found 2385 endpoints with hold violations.
    ...
    worst slack max 19.37
    worst slack min 9.32

(Both corners are loaded in the flow, so those arrivals mix them.) Setup
after the tree is +19.4 ps and hold +9.3 ps, against a hold margin of
10 ps.

Skew
----

``scripts/targets/skew.tcl`` on ``4_cts.odb``, one corner a session, with
parasitics estimated from placement and clock wires on M5::

    FAIL skew clk slow 178.7 ps over 8241 sinks, at most 80 ps
      (408.6 ps at u_copy_engine.u_line_buffer.slot_line[2][1]$_DFFE_PP_/CLK,
       587.3 ps at u_lcm/u_macro/clk)
    PASS skew lite_clk slow 6.4 ps over 120 sinks

By group (``scripts/targets/skew_branches.py``), in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Earliest
     - Mean
     - Latest
   * - Loop SRAMs (``u_lcm``, ``u_lsym0/1``, ``u_code_limits/bases``)
     - 557.7
     - 574.6
     - 587.3
   * - ``u_symbol_decoder``
     - 478.3
     - 488.9
     - 556.1
   * - ``u_copy_engine``
     - 408.6
     - 443.8
     - 532.7
   * - ``u_bit_unpacker``
     - 478.5
     - 489.4
     - 497.2
   * - ``u_command_decoder``
     - 466.8
     - 473.2
     - 479.1
   * - ``u_header_loader``
     - 438.1
     - 448.3
     - 455.2
   * - ``u_dict_port``
     - 441.4
     - 448.1
     - 491.8
   * - History SRAMs
     - 429.5
     - 434.5
     - 439.4

Diagnosis
---------

Three causes, each of which the next run addresses
(``flow/scripts/clock_balance.tcl``):

* The branch medians lie 40 ps apart: the builder's latency balancing at the
  root gates is coarse.
* A few leaves of ``clk_ce`` and ``clk_sd`` lie far from the rest of their
  branch (in the west for ``clk_ce``), up to 90 ps late or 40 ps early.
* The loop SRAMs' buffers sat at the SRAM pins, 90 to 125 um from the nearest
  ``clk_sd`` leaf, so the long input wire loaded the net above them and made
  that net and its flops late too.

Global routing of this database is run ``grt-1``.
