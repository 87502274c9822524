rtl-2: registers keep their RTL names through synthesis
=======================================================

Run rtl-1 traced the rtl check's misses to registers that exist only in the
netlist. Yosys makes ROMs of constant case tables (``proc_rom``) and
memories of register arrays, and its ``memory_dff`` pass then merges the
index register ahead of a read port, or the data register after it, into
the port. A log of the flow's own first ``synth -run :fine`` pass, repeated
by hand on the RTL, lists the merges::

    Checking read port address `$auto$proc_rom.cc:155:do_switch$42'[0] in module `\bdec_symbol_decoder...': merged address FF to cell.
    Checking read port `$auto$proc_rom.cc:155:do_switch$14'[0] in module `\bdec_command_decoder...': merging output FF to cell.
    Checking read port address `$auto$proc_rom.cc:155:do_switch$50'[0] in module `\bdec_header_loader...': merged address FF to cell.
    Checking read port address `\ssym'[0] in module `\bdec_header_loader...': merged address FF to cell.

Nine merges of this kind sit in the symbol decoder, the header loader and
the command decoder, and seven more in register arrays (the command queue,
the dictionary port's slots, the bit unpacker's slots, ``ssym`` and
``mtf``). Sign-off's ``-nordff`` cannot be passed to that pass, because with
``SYNTH_HIERARCHICAL`` the flow runs it without ``SYNTH_ARGS``.

Fix
---

``flow/scripts/synth_canonicalize.tcl`` runs in the flow's canonicalize step
(``SYNTH_CANONICALIZE_TCL``): ``proc``, ``memory -nomap -nordff`` and
``memory_map``, so every memory is logic before the flow's own memory pass
and no register is merged into a port. The [[retimed]] entry of rtl-1 is not
needed and is not used.

Result
------

Synthesis and floorplan of commit e48a77b with the hook, at 2 threads
(``make floorplan FLOW_DIR=build/exp6``), then sign-off's ``rtl`` check on
the floorplan's netlist, which has the scan flops but no chains yet::

    FAIL  rtl          7 of 8 items passed, 756 s
            fail pending/*: nothing fails under the pending row bdec:rtl:*: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 27 of 27174 compare points rest on 20000 random cycles
                  (u_command_decoder.ctx_mark_p1[7], u_command_decoder.ctx_mark_p2[7], u_command_decoder.word_p1[7] and 24 more)

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-3
     - rtl-2
   * - outputs
     - 1 without partner
     - 236 of 236 proved
   * - registers
     - 1,579 without partner, 2 differ
     - 8,348 of 8,375 proved, 27 on random runs, none differ
   * - SRAM inputs
     - 36 without partner
     - 2,059 of 2,059 proved
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - flip-flops at synthesis
     - 8,330
     - 8,265

The pending row for ``rtl`` is removed. The check ran on the floorplan's
netlist, not on a final one; the next clean build gives the final netlist's
figure.

Frozen RTL
----------

The same check on the placed database of the clean build of the frozen RTL
(commit 685096f, ``build/release/r7``, ``3_place.odb``: scan chains
stitched, cells resized and buffered by placement's repair)::

    PASS  rtl          7 of 7 items passed, 795 s
            note: not a full proof: 27 of 27112 compare points rest on 20000 random cycles
                  (u_command_decoder.ctx_mark_p1[7], u_command_decoder.ctx_mark_p2[7], u_command_decoder.word_p1[7] and 24 more)

On the same netlist (``3_3_scan.v``) the project's own scan shift
simulation passes all 16 chains (8,266 flops) and the gate-level reset run
passes from all-zeros, all-ones and random starts, with ``m_axi_aresetn``
asserted at power-up.

