rtl-1: sign-off's rtl check with the moved registers listed
===========================================================

Sign-off's ``rtl`` check alone on the final layout of run signoff-3
(commit b0494f0)::

    signoff run CONFIG --only rtl -D flow=build/release/r5/src/build/flow --out build/signoff-rtl-r5

where CONFIG included ``signoff/bdec.toml`` and added one entry, not
committed::

    [[retimed]]
    registers = ["u_symbol_decoder.tree*", "u_symbol_decoder.symbol_q*", "u_header_loader.dec_sym*",
                 "u_command_decoder.word_length*", "u_dict_port.fill_index*", "u_dict_port.fill_beat*",
                 "u_dict_port.words_ready*", "u_copy_engine.s2_position*", "u_copy_engine.s3_last_lane*",
                 "u_copy_engine.s3_before_lane*", "u_command_decoder.insert_bits*",
                 "u_command_decoder.copy_bits*", "u_command_decoder.dextra_bits*", "cfg_window_size*",
                 "m_axis_tkeep*"]
    reason = "Yosys turns constant case tables into ROMs and moves the index registers ahead of them
              into the read ports, and merges registers with equal next states"

The first four are the index registers of the case tables whose outputs are
registers only in the netlist (``row_base`` and ``cds_select`` from
``tree``, ``count_code`` from ``symbol_q``, ``bc_offset`` and ``bc_bits``
from ``dec_sym``, ``word_bits`` from ``word_length``); the rest are the RTL
registers that the check of signoff-3 found no partner for.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-3
     - With the entry
   * - outputs
     - 1 without partner (``m_axis_tkeep[15]``)
     - pass
   * - registers
     - 1,579 without partner, 2 differ
     - 282 differ
   * - macros
     - 36 SRAM inputs without partner
     - 36 differ (``u_cds0`` to ``u_cds3`` addresses)
   * - undecided
     - 21
     - 52
   * - registers of the netlist without partner
     - 125
     - 55: ``count_code`` (17), ``bc_offset`` (13), ``row_base`` (6),
       ``bc_bits`` (4), ``word_bits`` (4), ``cds_select`` (2) and nine
       unnamed registers in ``u_header_loader`` (``_23822_`` to ``_23831_``)

The check still finds every remaining difference behind those 55 registers,
and says of ``u_header_loader.out_addr_q`` that no listed register reaches
it. So the entry is not complete: the source of the unnamed
``u_header_loader`` registers is not yet traced, and the table outputs still
count as unpartnered although their index registers are listed. The entry is
not committed; ``rtl`` stays open.

A second try added the netlist's own names of the table outputs to the
entry; the check refused it before comparing anything: ``[[retimed]]
registers: 'u_symbol_decoder.count_code*' matches no register of the RTL``.
The entry names RTL registers only, and each of the fifteen patterns above
matched one. What is left is to keep synthesis from making registers that
the RTL does not have: keep the case tables out of ROM inference, so that
the index registers keep their names, and then trace the unnamed
``u_header_loader`` registers. That is an RTL attribute change and needs a
rebuild.
