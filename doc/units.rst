Units and internal interfaces
=============================

The top module ``bdec`` instantiates the units, the 13 SRAM wrappers, the
clock gates and the port masking. Every unit is one module in one file under
``rtl/``. Signals between units are named here exactly as they appear in the
RTL. Every queue and stall is a valid/ready handshake; a transfer happens on a
clock edge where both are high. No unit's ready depends combinationally on
another unit's valid.

Clocks, resets and job control
------------------------------

``bdec_control`` owns the root clock-gate enables. Each unit runs on its own
gated clock:

.. list-table::
   :header-rows: 1

   * - Gate instance
     - Clock
     - Units
   * - ``u_bu_clock_gate``
     - ``clk_bu``
     - ``u_bit_unpacker``
   * - ``u_hl_clock_gate``
     - ``clk_hl``
     - ``u_header_loader``
   * - ``u_sd_clock_gate``
     - ``clk_sd``
     - ``u_symbol_decoder`` and the nine table SRAMs
   * - ``u_cd_clock_gate``
     - ``clk_cd``
     - ``u_command_decoder``
   * - ``u_ce_clock_gate``
     - ``clk_ce``
     - ``u_copy_engine`` and ``u_hist0`` .. ``u_hist3``
   * - ``u_dp_clock_gate``
     - ``clk_dp``
     - ``u_dict_port`` (all but the owed-beat counter, which is on ``clk``)
   * - ``u_lite_clock_gate``
     - ``lite_clk``
     - ``u_regs``

``bdec_control`` runs on ``clk``. Every gate is a ``bdec_clock_gate`` with its
test enable on ``scan_en``. The gates of the header loader, symbol decoder and
command decoder are open while a job runs (``unit_gate_enable``). The gates of
the bit unpacker and the copy engine (``bu_ce_gate_enable``) also stay open
while a stopped job drains, and the dictionary port's gate stays open while a
beat is owed.

Every unit has these common inputs:

* ``clk`` (its gated clock)
* ``rst_n``: ``core_rst_q_n`` from ``bdec_control``, the core reset
  registered once. It is low for at least two edges of every unit clock,
  because each gate enable is ``work | ~core_rst_q_n``.
* ``job_start``: high at exactly one edge of the unit's clock before the job's
  first transfer. The unit clears all its per-job state (queues, state
  machines, counters, the literal context and distance ring) at that edge,
  exactly as reset does.

Every unit that detects an error drives ``error`` (held high once set, until
``job_start`` or reset) and ``error_code[3:0]`` (codes of the Interface
document). Job control stops the job on the first one.

Port masking: the top drives ``s_axis_tready`` (from the bit unpacker) and
``m_axis_tvalid`` (from the copy engine) as the unit's registered value AND
``port_enable`` from job control, high only while a job runs or drains and the
core is out of reset. ``m_axi_arvalid`` and ``m_axi_rready`` come straight
from flops in the dictionary port, because their port budget assumes a
register output. Once raised, ``m_axi_arvalid`` stays high until the burst is
taken, as AXI4 requires, through an abort, an error or a core reset. Only
``m_axi_aresetn`` clears it. ``m_axi_rready`` is on the free-running clock.
Except during a core reset, it rises in the cycle after a burst is accepted
and stays high for one cycle after the last owed beat is taken.

When several units report an error in one cycle, job control keeps the first
in this order: bit unpacker, header loader, symbol decoder, command decoder,
dictionary port. An error wins over an abort, and an abort over done.

Stopping a job
^^^^^^^^^^^^^^

On an error or ABORT, job control pulses ``job_stop`` and enters its drain.
The decoders' clocks stop at once, so no further symbol is decoded. The two
stream ends run on until each has closed its side of the job:

* The bit unpacker discards the rest of the stream up to and including the
  ``tlast`` beat, as after ``stream_end``, and then raises ``bu_done``.
  A ``tlast`` beat taken before the stop is not waited for again.
* The copy engine issues no further chunk. Once the chunks in flight have
  reached the output packer, the packer marks the end of the output with an
  empty last beat. The line buffer then sends the finished lines it holds and
  one beat with ``tkeep`` all zero and ``tlast`` set, and raises ``ce_done``
  when that beat is taken. The bytes of the unfinished line are dropped. If the
  END command had already reached the packer, the output ends on its own
  ``tlast`` beat and no closing beat follows.
* The dictionary port drops every owed beat of the job.

Job control posts ERROR or ABORTED, and sets IRQ_STATUS.ERROR for an error,
in the cycle in which ``bu_done``, ``ce_done`` and ``beats_owed_zero`` are all
high. Errors and ABORT events that arrive during the drain are ignored. A
drain whose source never sends ``tlast``, or whose sink never takes the last
beat, ends only with a core reset.

Bit unpacker (``bdec_bit_unpacker``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``s_axis_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``
     - in
     - Port inputs, registered at the port
   * - ``s_axis_tready``
     - out
     - From the skid-buffer register (masked at the top)
   * - ``bits_window[31:0]``
     - out
     - The next 32 stream bits, bit 0 first. Bits past the stream end read 0
   * - ``bits_ready``
     - out
     - The window holds 32 bits, or every bit up to the stream end. Low in
       byte mode
   * - ``bits_offset[2:0]``
     - out
     - Bit position of the window within its byte, for byte alignment
   * - ``bits_advance[5:0]``
     - in
     - Bits consumed at this edge, 0 to 32. Must be 0 unless ``bits_ready``.
       The window at the next edge starts after them
   * - ``bits_align``
     - in
     - Skip to the next byte boundary at this edge (with ``bits_advance`` 0)
   * - ``raw_start``, ``raw_length[24:0]``
     - in
     - Start byte mode: deliver the next ``raw_length`` bytes (the position
       is byte aligned) on the raw port, then return to bit mode
   * - ``raw_valid``, ``raw_data[127:0]``, ``raw_count[4:0]``, ``raw_ready``
     - out/out/out/in
     - Up to 16 bytes per beat, byte 0 first, ``raw_count`` 1 to 16
   * - ``raw_busy``
     - out
     - Byte mode active
   * - ``stream_end``
     - in
     - Pulse: the last meta-block has ended. Discard the rest of the stream
       up to and including the ``tlast`` beat
   * - ``job_stop``
     - in
     - Pulse on an error or abort. Discard the rest of the stream as for
       ``stream_end``
   * - ``bu_done``
     - out
     - The ``tlast`` beat has been taken and the stream is finished or
       stopped
   * - ``in_count[31:0]``
     - out
     - Bytes taken from ``s_axis`` in this job
   * - ``error``, ``error_code``
     - out
     - TRUNCATED when more bits are consumed than the stream holds

``bits_advance`` is the OR of ``hl_bits_advance``, ``sd_bits_advance`` and
``cd_bits_advance``; ``bits_align`` comes from the header loader. At most one
of them is non-zero in a cycle, because the header loader, symbol decoder and
command decoder read the stream in turn.

Table memories
--------------

Nine single-port SRAMs hold the prefix-code tables. The header loader writes
them (and reads its scratch); the symbol decoder reads them. The top
multiplexes each memory's ``ce``, ``we``, ``addr`` and ``wdata`` to the header
loader while ``hl_tbl_ce`` is high and the memory is the one selected by
``hl_tbl_sel``, otherwise to the symbol decoder. The header loader accesses
the tables only when it has no decode request outstanding; the symbol decoder
accesses them only while serving a request.

.. list-table::
   :header-rows: 1

   * - ``hl_tbl_sel``
     - Instance
     - Macro
     - Contents
   * - 0
     - ``u_lsym0``
     - ``fakeram_256x128``
     - Literal trees 0 to 15
   * - 1
     - ``u_lsym1``
     - ``fakeram_256x128``
     - Literal trees 16 to 31
   * - 2
     - ``u_cds0``
     - ``fakeram_256x128``
     - Command trees 0, 1; block-type trees L, I
   * - 3
     - ``u_cds1``
     - ``fakeram_256x128``
     - Command trees 2, 3; block-type tree D; block-count trees; code-length
       code; context-map code
   * - 4
     - ``u_cds2``
     - ``fakeram_256x128``
     - Distance trees 0, 1; distance context map
   * - 5
     - ``u_cds3``
     - ``fakeram_256x128``
     - Distance trees 2, 3; code-length scratch
   * - 6
     - ``u_lcm``
     - ``fakeram_256x128``
     - Literal context map
   * - 7
     - ``u_code_limits``
     - ``fakeram7_64x256``
     - Limits row of each tree
   * - 8
     - ``u_code_bases``
     - ``fakeram7_64x256``
     - Bases row of each tree

Read data appears at the edge after the read and is valid for that one cycle
only (the macro returns unknown data in any cycle without ``ce``). A write
replaces the whole row. The header loader sees the selected memory's read data
on ``hl_tbl_rdata[255:0]`` (128-bit memories in bits 127:0), selected by the
``hl_tbl_sel`` of the cycle before.

Tree numbers
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Tree
     - Code
     - Alphabet
     - Symbol table
   * - 0 .. 31
     - Literal codes
     - 256
     - ``u_lsym0`` (0..15) or ``u_lsym1`` (16..31), rows (t mod 16) x 16 + i div 16, byte i mod 16
   * - 32 + k, k = 0..3
     - Command (insert-and-copy) code of block type k
     - 704
     - ``u_cds0`` (k = 0, 1) or ``u_cds1`` (k = 2, 3), rows (k mod 2) x 88 + i div 8
   * - 36 + k, k = 0..3
     - Distance code k
     - 16 + NDIRECT + (48 << NPOSTFIX), at most 520
     - ``u_cds2`` (k = 0, 1) or ``u_cds3`` (k = 2, 3), rows (k mod 2) x 65 + i div 8
   * - 40
     - Block-type code L
     - NBLTYPESL + 2, at most 66
     - ``u_cds0`` rows 176 .. 184
   * - 41
     - Block-type code I
     - NBLTYPESI + 2, at most 6
     - ``u_cds0`` rows 185 .. 217
   * - 42
     - Block-type code D
     - NBLTYPESD + 2, at most 258
     - ``u_cds1`` rows 176 .. 208
   * - 43, 44, 45
     - Block-count codes L, I, D
     - 26
     - ``u_cds1`` rows 209 .. 212, 213 .. 216, 217 .. 220
   * - 46
     - Code-length code
     - 18
     - ``u_cds1`` rows 221 .. 223
   * - 47
     - Context-map code
     - RLEMAX + NTREES, at most 48
     - ``u_cds1`` rows 224 .. 229

In the ``u_cds*`` memories a symbol table entry i is 16 bits, at bits
``16*(i mod 8) +: 16`` of its row, with the symbol in bits 9:0 and bits 15:10
zero. In ``u_lsym*`` entry i is the byte at bits ``8*(i mod 16) +: 8``.

The entries of a tree are its symbols with non-zero code length, sorted by code
length and, within a length, by symbol value (the canonical order of RFC 7932,
section 3.2). Entry i is the symbol whose canonical code is the i-th.

Limits and bases
^^^^^^^^^^^^^^^^

Row t of ``u_code_limits`` and of ``u_code_bases`` describes tree t.

* ``limit[L]`` (L = 1..15) at ``u_code_limits`` bits ``16*(L-1) +: 16``: the
  end of the codes of length up to L, left-aligned to 15 bits. With
  ``count[L]`` codes of length L, ``limit[L] = limit[L-1] + (count[L] << (15 - L))``
  and ``limit[0] = 0``. For a complete code ``limit[15] = 32768``.
* Bit 255 of ``u_code_limits``: the code has a single symbol (RFC 7932 simple
  code with NSYM = 1). Its symbol is in bits 249:240, its length is 0 and no
  bits are read. The limits are then 0.
* ``base[L]`` (L = 1..15) at ``u_code_bases`` bits ``16*(L-1) +: 16``: the
  number of codes shorter than L, which is the entry index of the first code
  of length L. Bits 255:240 are 0.

Decoding: take ``v``, the next 15 stream bits reversed so that the first bit
is the most significant (``v[14] = bits_window[0]``). The code length is the
smallest L with ``v < limit[L]``, and the entry index is
``base[L] + ((v - limit[L-1]) >> (15 - L))``. L bits are consumed.

Other tables
^^^^^^^^^^^^

* Literal context map: ``u_lcm`` row ``type x 4 + context div 16``, byte
  ``context mod 16`` holds the tree (0 to 31) for literal block type ``type``
  (0 to 63) and context ``context`` (0 to 63).
* Distance context map: entry ``e = type x 4 + context`` (type 0 to 255,
  context 0 to 3) at ``u_cds2`` row ``130 + e div 16``, byte ``e mod 16``,
  holding the distance tree 0 to 3.
* Code-length scratch: the header loader keeps the code length of symbol s of
  the code being built at ``u_cds3`` row ``130 + s div 32``, bits
  ``4*(s mod 32) +: 4``. Rows 130 .. 151 cover 704 symbols.

Header loader (``bdec_header_loader``)
--------------------------------------

Parses the stream header and each meta-block header, builds every tree in the
tables, and hands each meta-block to the command decoder.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``bits_window``, ``bits_ready``
     - in
     - From the bit unpacker
   * - ``bits_offset[2:0]``
     - in
     - Bit position of the window within its byte, to check padding bits
   * - ``hl_bits_advance[5:0]``, ``hl_bits_align``
     - out
     - Stream consumption while the header loader holds the stream.
       Combinational from the state and a few window bits
   * - ``hl_dec_valid``, ``hl_dec_tree[5:0]``, ``hl_dec_ready``
     - out/out/in
     - Ask the symbol decoder to decode one symbol of a tree
   * - ``hl_dec_done``, ``hl_dec_symbol[9:0]``
     - in
     - The decoded symbol (one-cycle pulse). The stream then stands after
       the symbol's code
   * - ``hl_tbl_ce``, ``hl_tbl_we``, ``hl_tbl_sel[3:0]``, ``hl_tbl_addr[7:0]``, ``hl_tbl_wdata[255:0]``
     - out
     - Table access
   * - ``hl_tbl_rdata[255:0]``
     - in
     - Table read data
   * - ``meta_start``
     - out
     - Pulse: a meta-block is ready; the command decoder takes the stream
   * - ``meta_raw``, ``meta_length[24:0]``, ``meta_last``
     - out
     - Held from ``meta_start``: uncompressed, MLEN (0 for an empty last
       meta-block), ISLAST
   * - ``meta_done``
     - in
     - Pulse from the command decoder: the meta-block's data is decoded and
       the stream stands after it
   * - ``cfg_nbltypes_l[6:0]``, ``cfg_nbltypes_i[8:0]``, ``cfg_nbltypes_d[8:0]``
     - out
     - Block types per category (1 .. 64, 1 .. 4, 1 .. 256)
   * - ``cfg_count_l[24:0]``, ``cfg_count_i[24:0]``, ``cfg_count_d[24:0]``
     - out
     - First block count of each category (ignored for one type)
   * - ``cfg_context_modes[127:0]``
     - out
     - Context mode of literal block type n at bits ``2n +: 2``
       (0 LSB6, 1 MSB6, 2 UTF8, 3 signed)
   * - ``cfg_one_tree[63:0]``
     - out
     - Bit n: every context of literal type n uses the same tree
   * - ``cfg_npostfix[1:0]``, ``cfg_ndirect[6:0]``
     - out
     - Distance parameters (NDIRECT already shifted by NPOSTFIX)
   * - ``cfg_window_size[14:0]``
     - out
     - ``(1 << WBITS) - 16``
   * - ``stream_end``
     - out
     - Pulse to the bit unpacker after the last meta-block
   * - ``error``, ``error_code``
     - out
     - Limits 1..5 and FORMAT

The ``cfg_*`` outputs are stable from ``meta_start`` until ``meta_done``.
The first meta-block starts with WBITS. Metadata meta-blocks are skipped by
the header loader itself. Every ``meta_start`` is answered by ``meta_done``,
also for an empty last meta-block or a last metadata meta-block, which are
handed over with ``meta_length`` 0 and ``meta_last`` 1. After the last
``meta_done`` the header loader checks that the padding bits are zero and
pulses ``stream_end``.

While it decodes a context map, the header loader also writes the map's raw
rows to ``u_lsym0`` rows 0 to 255 (literal map) and ``u_cds3`` rows 0 to 63
(distance map) as scratch. Those rows belong to trees that are built later in
the same header, or are not used in that meta-block.

A complex prefix code with one non-zero length is a one-symbol code when it is
the code-length code (RFC 7932, section 3.5 asks for a complete code only with
two or more non-zero lengths) and FORMAT otherwise, as in libbrotli. Padding
bits before metadata bytes, before uncompressed data and after the last
meta-block must be zero.

Symbol decoder (``bdec_symbol_decoder``)
----------------------------------------

Owns the prefix-code datapath, the literal loop, the block-switch state of the
three categories and the literal context.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``bits_window``, ``bits_ready``, ``sd_bits_advance[5:0]``
     - in/in/out
     - Stream access
   * - ``hl_dec_*``
     - in/out
     - Decode service for the header loader (above)
   * - ``meta_start``, ``cfg_*``
     - in
     - Load the block-switch state: types 0, last types 1 and 0 (RFC 7932,
       section 6), counts from ``cfg_count_*``
   * - ``sym_req_valid``, ``sym_req_dist``, ``sym_req_dist_ctx[1:0]``, ``sym_req_ready``
     - in/in/in/out
     - Command decoder asks for a command symbol (``sym_req_dist`` 0) or a
       distance symbol (1, with its context). A block switch of the
       category is done first when its count is zero
   * - ``sym_done``, ``sym_symbol[9:0]``
     - out
     - Pulse with the symbol
   * - ``lit_req_valid``, ``lit_req_count[24:0]``, ``lit_req_ready``
     - in/in/out
     - Decode this many literals (at least 1)
   * - ``lit_req_done``
     - out
     - Pulse when the last requested literal is in the literal queue
   * - ``lit_valid``, ``lit_data[7:0]``, ``lit_ready``
     - out/out/in
     - Literal bytes to the copy engine
   * - ``ctx_mark``, ``ctx_mark_p1_known``, ``ctx_mark_p1[7:0]``, ``ctx_mark_p2_known``, ``ctx_mark_p2[7:0]``
     - in
     - From the command decoder when it issues a COPY, DICT or RAW command:
       the last two bytes become pending, except those the transform's suffix
       fixes
   * - ``ctx_report_valid``, ``ctx_report_p1[7:0]``, ``ctx_report_p2[7:0]``
     - in
     - From the copy engine after each COPY, DICT or RAW command: the last
       and second-last byte of all output so far
   * - table read ports ``sd_<mem>_ce``, ``sd_<mem>_addr``
     - out
     - One pair per table memory (``<mem>`` = ``lsym0`` .. ``bases``)
   * - ``error``, ``error_code``
     - out
     - FORMAT: no length matches in the limits row, a block type at or
       past NBLTYPES, or a block-count symbol above 25. The decoder then
       holds its readies low until ``job_start`` or reset

The decoder serves one request at a time: ``hl_dec_ready``,
``sym_req_ready`` and ``lit_req_ready`` are one idle flag, and at most one
valid may be high in a cycle. A symbol takes four cycles from the handshake to
``sym_done`` or ``hl_dec_done``, and ``sym_symbol`` is a register. ``meta_start``
comes only while the decoder is idle; it then spends two cycles reading the
type-0 context-map rows. ``ctx_mark`` never comes while a literal request is
served, because the command decoder marks only after ``lit_req_done``.

The pending rule: every literal's context is formed from the two output
bytes that precede it (RFC 7932, section 7.1), whatever the timing of copies
and reports. The symbol decoder keeps the last two output bytes ``p1`` (last)
and ``p2`` with a pending flag each.

* ``ctx_mark`` makes both pending, except the bytes that the transform's
  suffix gives. A pending ``p1`` waits for the report's ``p1`` and a pending
  ``p2`` for the report's ``p2``.
* A decoded literal shifts ``p1`` into ``p2`` with its pending flag. The
  shifted position then waits for the report's ``p1``, because it now holds
  the command's last byte.
* The copy engine answers every mark with one report, in command order, and
  ``marks_open`` counts the marks not yet answered. A report fills the
  positions still pending only while one mark is open and no mark comes in
  the same cycle, because only then does it answer the latest mark. Any
  other report answers an older command and is ignored, since a later mark
  has replaced both positions.
* At most 14 marks are open (8 command queue entries, the copy engine's held
  and active commands, its three stages and the report register), so the
  4-bit count never wraps.

A literal waits only when its context needs a pending byte: modes UTF8 and
signed need both, LSB6 and MSB6 need ``p1``, and a one-tree type needs
neither.

Command decoder (``bdec_command_decoder``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``bits_window``, ``bits_ready``, ``cd_bits_advance[5:0]``
     - in/in/out
     - Extra bits
   * - ``meta_start``, ``meta_raw``, ``meta_length``, ``meta_last``, ``meta_done``
     - in/in/in/in/out
     - Meta-block hand-over with the header loader
   * - ``cfg_npostfix``, ``cfg_ndirect``, ``cfg_window_size``
     - in
     - Distance parameters
   * - ``sym_*``, ``lit_req_*``, ``ctx_mark*``
     - out/in
     - With the symbol decoder
   * - ``raw_start``, ``raw_length``, ``raw_busy``
     - out/out/in
     - Uncompressed meta-blocks through the bit unpacker
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_kind[2:0]``, ``cmd_length[24:0]``, ``cmd_distance[14:0]``, ``cmd_transform[6:0]``
     - out/in/out
     - Command queue entries to the copy engine (below)
   * - ``dreq_valid``, ``dreq_ready``, ``dreq_offset[16:0]``, ``dreq_length[4:0]``
     - out/in/out
     - Dictionary word requests, in the order of the DICT commands
   * - ``error``, ``error_code``
     - out
     - FORMAT

Command kinds, in the order the copy engine executes them:

.. list-table::
   :header-rows: 1

   * - ``cmd_kind``
     - Name
     - Fields
   * - 0
     - LITERALS
     - ``cmd_length`` literals from the literal queue. Pushed before the
       literals are requested, so the queue never holds more than its size
   * - 1
     - COPY
     - ``cmd_length`` bytes from ``cmd_distance`` back (1 .. 16368)
   * - 2
     - DICT
     - Word of ``cmd_length`` bytes (4 .. 24) with transform ``cmd_transform``;
       the word comes from the dictionary port
   * - 3
     - RAW
     - ``cmd_length`` bytes from the bit unpacker's raw port
   * - 4
     - END
     - The stream is complete: send the last beat with ``tlast``

The 8-entry command queue (``bdec_command_queue``) sits at the end of the
command decoder, and the copy engine holds one more command in its own
register. The 32-byte literal queue sits in the copy engine. ``ctx_mark``
follows one cycle after its command enters the queue. A dictionary request
goes out when its DICT command enters the queue, and a second DICT waits until
the first request is accepted.

Dictionary port (``bdec_dict_port``)
------------------------------------

Turns each request into one AXI4 burst of 1 to 3 beats at
``DICT_BASE + (offset & ~15)``, or two bursts where that range crosses a 4 KB
boundary. At most 4 bursts are outstanding. The data queue is a ring of four
24-byte word slots. A slot is reserved when its request is committed, so
every beat of every outstanding burst (12 at most) has room and ``rready``
never has to fall. Each beat is rotated by the word's offset into its slot as
it arrives, and the word is handed on whole.

The port's AXI state belongs to the shared dictionary memory, which is not
reset with the engine. It consists of the owed-beat count and
``m_axi_arvalid``, and only ``m_axi_aresetn`` resets it. The address and
length registers have no reset, because they are read only while
``m_axi_arvalid`` is high:

* While ``m_axi_aresetn`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are
  low, the owed count is zero and no burst is issued. ``u_dp_clock_gate`` is
  open during that reset, so ``m_axi_arvalid`` is cleared even when the
  unit is otherwise idle.
* A core reset, alone or with the AXI4-Lite reset, clears the job state but
  not the AXI state. A burst offered when it comes stays on ``m_axi_ar*`` with
  its address and length until ``m_axi_arready``, and its beats join the owed
  count. ``m_axi_rready`` is low during the core reset. After it, the port
  takes and drops every owed beat before it issues a burst for the next word.
* No burst is issued while ``core_rst_n`` is low. Both reset pins act on the
  issue directly, because ``rst_n`` reaches the unit one edge late.
* A reset of the shared memory during a job loses the words that were owed to
  it. The job then waits for them until an ABORT or a core reset ends it, and
  the next job finds nothing owed. A job that was owed no word carries on.

The gate enable from job control includes a term for owed beats and a held
burst, so the unit stays clocked through a core reset and until the last
owed beat has been taken after it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk_free``
     - in
     - Ungated ``clk`` for the owed-beat counter and ``m_axi_rready``
   * - ``core_rst_n``
     - in
     - The reset port itself, which holds ``m_axi_rready`` low and stops new
       bursts from the first reset edge
   * - ``m_axi_aresetn``
     - in
     - Reset of the shared memory, taken from the pin. It clears the owed
       count and the request register
   * - ``dict_base[31:4]``
     - in
     - Copied by job control at START
   * - ``dreq_*``
     - in/out
     - From the command decoder
   * - ``dword_valid``, ``dword_ready``, ``dword_data[191:0]``, ``dword_length[4:0]``
     - out/in/out/out
     - The word, its byte 0 in bits 7:0
   * - ``m_axi_ar*``, ``m_axi_r*``
     - ports
     - ``m_axi_r*`` inputs are registered at the port; ``m_axi_arvalid`` and
       ``m_axi_rready`` are flops
   * - ``job_stop``
     - in
     - Pulse on abort or error: drop every queued and later beat of this job
   * - ``beats_owed_zero``
     - out
     - No beat is owed and no burst is on offer
   * - ``error``, ``error_code``
     - out
     - DICT_RESP

Copy engine (``bdec_copy_engine``)
----------------------------------

Executes the commands at up to ``COPY_BYTES`` bytes per cycle, writes
every completed 16-byte line to the history banks and to ``m_axis``, and
reports the last two bytes after each COPY, DICT and RAW command
(``ctx_report_*``). It instantiates ``bdec_transform``, which is registered
with one cycle of latency and a valid/ready handshake. The longest
transformed word is 37 bytes (prefix " the ", 24 bytes, suffix " of the "), so
its output is 296 bits wide. ``bdec_transform_info`` is the constant table of
the 121 transforms that both the transform unit and the command decoder use
(lengths, omissions, uppercase kind, the suffix's last two bytes). Output line L is
history bank L mod 4, row (L div 4) mod 256. It signals ``ce_done`` once the
``tlast`` beat has been taken, and drives ``out_count[31:0]``. After
``job_stop`` it issues nothing more, and its output packer (``close`` input)
ends the output as described under Stopping a job.

Registers and job control
-------------------------

``bdec_regs`` (on ``lite_clk``) implements the register map. ``bdec_control``
(on ``clk``) turns CTRL writes into single events by edge detection, holds
STATUS and IRQ_STATUS, drives ``irq``, the gate enables, ``job_start``,
``job_stop`` and ``port_enable``, and copies DICT_BASE at START. A job that
finishes posts DONE directly. A stopped job is held BUSY in the drain until both
stream ends and the dictionary port are done with it.
