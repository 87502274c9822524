Interface
=========

Quarto-BDEC decodes one Brotli stream (RFC 7932) per job. Software writes the
dictionary base, starts a job over AXI4-Lite, streams the compressed bytes into
``s_axis`` and collects the decoded bytes from ``m_axis``. Dictionary words are
read over the AXI4 read port ``m_axi``. Completion and errors are reported in
STATUS and by ``irq``.

Everything in this document is visible at the ports and is what the testbench
checks.

Ports
-----

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which belong
to ``lite_clk`` (``clk`` gated by ``lite_clk_en``, see Clocks).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, synchronous, active low, at least two ``clk`` cycles
   * - ``lite_clk_en``
     - in
     - 1
     - High in each ``clk`` cycle that ends with a ``lite_clk`` rising edge
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite reset, synchronous to ``lite_clk``, active low, at least two ``lite_clk`` cycles
   * - ``s_axis_tdata``
     - in
     - 128
     - Compressed bytes, byte 0 in bits 7:0 is first in the stream
   * - ``s_axis_tkeep``
     - in
     - 16
     - Byte enables. Bytes must be contiguous from byte 0 (a partial beat only with ``tlast``)
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of the compressed stream
   * - ``s_axis_tvalid`` / ``s_axis_tready``
     - in / out
     - 1
     - Handshake
   * - ``m_axis_tdata``
     - out
     - 128
     - Decoded bytes. Beat n carries output bytes 16n to 16n+15
   * - ``m_axis_tkeep``
     - out
     - 16
     - All ones except on the last beat, where bytes are contiguous from byte 0.
       All zero on the closing beat of a job that stops early
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of the job's output, one per job
   * - ``m_axis_tvalid`` / ``m_axis_tready``
     - out / in
     - 1
     - Handshake
   * - ``m_axi_aresetn``
     - in
     - 1
     - Reset of the dictionary port's AXI state, synchronous, active low, at
       least two ``clk`` cycles. Driven by the reset of the shared dictionary
       memory
   * - ``m_axi_araddr``
     - out
     - 32
     - Dictionary read address, always 16-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - Beats minus one (0 to 2)
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 3'b100 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 2'b01 (INCR)
   * - ``m_axi_arvalid`` / ``m_axi_arready``
     - out / in
     - 1
     - Address handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - Dictionary data
   * - ``m_axi_rresp``
     - in
     - 2
     - Response; anything but OKAY ends the job with error DICT_RESP
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``m_axi_rvalid`` / ``m_axi_rready``
     - in / out
     - 1
     - Data handshake. ``rready`` rises in the cycle after a burst is
       accepted and stays high for one cycle after the last owed beat is
       taken
   * - ``s_axil_awaddr``
     - in
     - 12
     - Write address (bits 1:0 ignored)
   * - ``s_axil_awvalid`` / ``s_axil_awready``
     - in / out
     - 1
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - Byte strobes; a register byte is written only where its strobe is set
   * - ``s_axil_wvalid`` / ``s_axil_wready``
     - in / out
     - 1
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axil_bvalid`` / ``s_axil_bready``
     - out / in
     - 1
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - Read address (bits 1:0 ignored)
   * - ``s_axil_arvalid`` / ``s_axil_arready``
     - in / out
     - 1
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``s_axil_rvalid`` / ``s_axil_rready``
     - out / in
     - 1
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - Level interrupt: ``|(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (driven low in the RTL; chains are stitched after placement)

Registers
---------

The AXI4-Lite slave accepts one write and one read at a time. The write
address and data may arrive in either order. ``awready``, ``wready`` and ``arready`` are high while the slave is
idle, also in the first cycle after a reset. The write response comes two
``lite_clk`` cycles after both ``aw`` and ``w`` are taken, and ``rvalid`` one
cycle after the read address. Addresses not listed return SLVERR, read data 0,
and have no effect. A write to a read-only register (STATUS, OUT_COUNT,
IN_COUNT, ID) also gets SLVERR and has no effect. A CTRL write without
``wstrb[0]`` gets OKAY and does nothing. DICT_BASE and IRQ_ENABLE honour every
byte strobe. Bits that the table does not list read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 START, bit 1 ABORT. Writing 1 acts once; reads return 0
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 CORE_RESET, bit 4 ABORTED, bits 15:8 ERROR_CODE.
       ERROR_CODE is 0 unless ERROR is set
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 DONE, bit 1 ERROR
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DONE, bit 1 ERROR. Set when a job ends, cleared only by writing 1
   * - 0x010
     - DICT_BASE
     - RW
     - 0
     - bits 31:4 dictionary base address; bits 3:0 read 0
   * - 0x014
     - OUT_COUNT
     - R
     - 0
     - Decoded bytes sent on ``m_axis`` by the current or last job
   * - 0x018
     - IN_COUNT
     - R
     - 0
     - Compressed bytes taken from ``s_axis`` by the current or last job,
       discarded bytes included
   * - 0x01C
     - ID
     - R
     - see text
     - bits 31:16 0x6264, bits 15:8 version 0x01, bits 7:0 ``COPY_BYTES``

STATUS, IRQ_STATUS, OUT_COUNT and IN_COUNT live in the core domain and are
cleared by a core reset. During a core reset STATUS reads CORE_RESET alone.
The outcome of the last job (DONE, ERROR or ABORTED with its code) stays in
STATUS beside BUSY while the next job runs, until that job replaces it.
IRQ_ENABLE and DICT_BASE live in the AXI4-Lite domain and are cleared by an
AXI4-Lite reset. CTRL writes reach the core domain as a single event each.

No read has a side effect. An IRQ_STATUS bit stays set from the cycle that
sets it until a write of 1 to it, however STATUS and IRQ_STATUS are read
around that cycle, so every event is returned by the reads that follow it.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - WINDOW
     - WBITS above 14 (window larger than 16 KB), or the large-window encoding
   * - 2
     - LITERAL_TYPES
     - NBLTYPESL above 64
   * - 3
     - LITERAL_TREES
     - NTREESL above 32
   * - 4
     - COMMAND_TREES
     - NBLTYPESI above 4
   * - 5
     - DISTANCE_TREES
     - NTREESD above 4
   * - 6
     - FORMAT
     - Any other violation of RFC 7932: reserved bit set, incomplete or
       oversubscribed prefix code, repeated or out-of-range simple-code symbol,
       context-map run past its end, distance beyond the window that is not a
       valid dictionary word, copy past the meta-block length, non-zero padding
       before an uncompressed meta-block
   * - 7
     - TRUNCATED
     - ``tlast`` arrived before the stream ended
   * - 8
     - DICT_RESP
     - A dictionary read answered with a response other than OKAY

The limit errors 1 to 5 are reported for the first field in stream order that
exceeds its limit, so a stream at a limit decodes and a stream one step beyond
it gives exactly that code. A stream whose ``tlast`` beat comes before its
end gives TRUNCATED (7). It gives FORMAT (6) only where the bits before the
cut already break a rule.

Job flow
--------

1. Software writes DICT_BASE (16-byte aligned) and then CTRL.START. The job's
   settings are copied at the start, so DICT_BASE may change during a job.
2. The engine takes ``s_axis`` beats until the stream's last meta-block ends,
   then takes and discards beats up to and including the ``tlast`` beat.
   ``s_axis_tready`` is low outside a job, so no beat is taken between jobs.
3. Decoded bytes leave on ``m_axis`` in order. The beat holding the last byte
   has ``tlast`` set. An empty stream gives one beat with ``tkeep`` all zero
   and ``tlast`` set.
4. When the ``tlast`` output beat has been taken, the ``tlast`` input beat has
   been taken and no dictionary beat is owed, STATUS shows DONE and
   IRQ_STATUS.DONE is set. A request on ``m_axi_ar*`` that is not yet
   accepted, such as one held over a core reset, counts as owed for this
   rule. STATUS and IRQ_STATUS show the outcome from the second ``clk`` edge
   after the last of these handshakes, and ``irq`` rises one cycle later.
   STATUS.BUSY is set at the ``clk`` edge after the START write's response is
   offered. A read whose address is taken after that returns BUSY or the
   job's outcome.

Each literal's context is formed from exactly the two bytes that precede it
in the output, as RFC 7932 section 7.1 requires. This holds whatever the
timing of copies, dictionary fetches, back-pressure and block switches, so
the output never depends on timing.

Errors and ABORT
----------------

An error or an ABORT stops decoding at once. The job then ends in the same
way as a finished one, so that every job's input is taken up to its ``tlast``
beat and every job's output ends with exactly one ``tlast`` beat:

* The engine takes and discards input beats up to and including the
  ``tlast`` beat, unless that beat has already been taken.
* An output beat that is on offer stays on offer until it is taken, as
  AXI4-Stream requires. The output is then closed by exactly one beat with
  ``tkeep`` all zero and ``tlast`` set. If the decoded stream's own ``tlast``
  beat has already been sent or is on offer, no closing beat follows it.
* The output beats before the closing beat have ``tkeep`` all ones and are a
  prefix of the partial output that the reference model gives for the
  stream. Bytes of an unfinished last beat are dropped.
* Once the input ``tlast`` beat and the closing beat have been taken and no
  dictionary beat is owed, STATUS shows ERROR with its code and
  IRQ_STATUS.ERROR is set in the same cycle, with the latency of Job flow
  item 4. After an ABORT, STATUS shows ABORTED and no interrupt bit is set.
  Until then STATUS shows BUSY.

If the source never sends ``tlast`` or the sink never takes the closing
beat, the job stays BUSY, and a core reset ends it. Software needs no flush
between jobs, and the next stream may follow the ``tlast`` beat at once.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while BUSY, also while a stopped job waits for its ``tlast``
       beats
     - SLVERR, no effect on the running job. A CTRL write is judged against
       STATUS.BUSY and STATUS.CORE_RESET as they stand in the cycle before
       its response is offered
   * - START or ABORT while the core is in reset (STATUS.CORE_RESET)
     - SLVERR, no effect. A START in the first AXI4-Lite cycle after the reset
       ends is accepted and starts the job
   * - ABORT while idle
     - OKAY, no effect
   * - ABORT during a job
     - OKAY. The job ends as in Errors and ABORT and STATUS shows ABORTED,
       not DONE, even when the output was complete. No interrupt bit is set
   * - ABORT after an error, while the job waits for its ``tlast`` beats
     - OKAY, no effect. STATUS shows ERROR
   * - START and ABORT in one write
     - ABORT wins; the write is treated as ABORT alone
   * - Write and read of one register in the same cycle
     - The order is free: the read returns either the old or the new value
   * - IRQ_STATUS cleared in the cycle its bit is set
     - A write of 1 clears the bit at the first ``clk`` edge after its
       response is offered. A bit set at that edge stays 1
   * - STATUS or IRQ_STATUS read in the cycle that ends a job
     - The read returns the old or the new value. Either way the IRQ_STATUS
       bit stays 1 until it is cleared by a write
   * - A job ends while DONE or ERROR of the last job is still set
     - STATUS is replaced by the new outcome; IRQ_STATUS bits accumulate
   * - Output back-pressure (``m_axis_tready`` low) during a copy
     - The copy waits; nothing is dropped or repeated
   * - A copy reads a history line that is still waiting to be written
     - The read returns the new line (bypass); the order is not visible
   * - Distance shorter than the copy (overlapping copy)
     - Bytes repeat with the distance's period, as RFC 7932 defines
   * - Dictionary word straddling a 4 KB boundary
     - Two bursts, split at the boundary, issued in order
   * - ``m_axi_rvalid`` for a beat owed to a stopped job or one from before a
       core reset, an AXI4-Lite reset or both
     - Taken (``rready`` high) and dropped, before the next request is issued
   * - Core reset while ``m_axi_arvalid`` waits for ``m_axi_arready``
     - The request is held with its address and length until
       ``m_axi_arready``. Its beats are owed, and are taken and dropped

Scan
----

In ``shift`` (``scan_en`` high) every clock gate is open and every flip-flop
is on one of 16 chains. With N scan flops, chain c holds N div 16 flops, and
one more for c below N mod 16. ``scan_out[c]`` gives ``scan_in[c]`` after that
many ``clk`` cycles, inverted when the count is odd, because the scan flops
have an inverting output.

Resets
------

Each reset is synchronous and acts from the first edge of its clock that
samples it low until it is sampled high. The outputs listed are low in that
time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Outputs held low
   * - ``core_rst_n``
     - The job, every queue, STATUS, IRQ_STATUS, OUT_COUNT and IN_COUNT
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axi_rready``, ``irq``
   * - ``lite_rst_n``
     - IRQ_ENABLE, DICT_BASE and any AXI4-Lite transaction in progress
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
   * - ``m_axi_aresetn``
     - The count of owed dictionary beats and ``m_axi_arvalid``
     - ``m_axi_arvalid``, ``m_axi_rready``

``core_rst_n`` aborts the job. A beat handshaken at the edge that first
samples the reset belongs to the aborted job and is dropped, and an output
packet cut by the reset gets no closing beat. STATUS.CORE_RESET reads 1
during the reset.

``lite_rst_n`` alone does not affect a running job, because its settings
were copied at START. ``irq`` follows IRQ_ENABLE and so falls.

``m_axi_aresetn`` is the only reset of the dictionary port's AXI state,
because the shared memory is reset with it and not with the engine.
``core_rst_n`` and ``lite_rst_n``, alone or together, never clear the owed
count and never withdraw a request:

* An ``m_axi_arvalid`` that is high when the core reset comes stays high,
  with the same address and length, until ``m_axi_arready``. Its beats are
  added to the owed count.
* No new request is issued while ``core_rst_n`` is low.
* ``m_axi_rready`` stays low during the core reset. After it the port takes
  and drops every owed beat before it serves a new word, so a job started in
  the first cycle after the reset waits for them.

While ``m_axi_aresetn`` is low the owed count is zero, so the beats of the
memory's forgotten bursts are never expected. A job that was waiting for a
dictionary word when the memory was reset keeps waiting, and ABORT or a core
reset ends it.

An access in the first cycle after any reset ends is served normally.

Throughput
----------

The engine decodes one prefix-code symbol at a time and writes up to
``COPY_BYTES`` output bytes per cycle. A literal whose context needs the last
byte of a copy that has not been written yet waits for it. The sustained
figure is measured from the first input beat to the last output beat, with
``m_axis_tready`` and ``s_axis_tvalid`` held high and the dictionary answering
16 cycles after each request.
