Verification inputs
===================

The testbench checks the block against a reference model and a set of
generated case files. We wrote the model from RFC 7932 and from the
Interface document, and we check it against the system's ``libbrotlidec``
on every case. The case generator writes its own Brotli streams bit by
bit, because the library encoder alone never produces most of the
constructs that the block must handle.

Reference model
---------------

``model/bdec_model.py`` decodes one stream and returns the outcome, the
error code, the output bytes (the partial output for an error) and its
statistics. It applies the block's own limits and reports the codes of the
Interface document. A limit code is reported at the first field in stream
order that exceeds its limit.

* WINDOW (1) for WBITS above 14 and for the large-window encoding.
* LITERAL_TYPES (2), LITERAL_TREES (3), COMMAND_TREES (4) and
  DISTANCE_TREES (5) for NBLTYPESL above 64, NTREESL above 32, NBLTYPESI
  above 4 and NTREESD above 4.
* TRUNCATED (7) when a read needs a bit past the last input byte. It is
  the only place that gives 7.
* FORMAT (6) for every other rule of the RFC that is broken before the
  input runs out.

An insert that passes the meta-block length is rejected at its command,
before its first literal is written. A copy or a dictionary word that
passes it is rejected after the command's literals and before any of its
own bytes. The model also
rejects non-zero bits after the last meta-block, as ``libbrotlidec`` does,
but no case depends on that.

.. code-block:: sh

   python3 model/bdec_model.py stream.br              # decode and print the statistics
   python3 model/bdec_model.py tests/cases/dr4.hex:3   # one case of a case file
   python3 model/bdec_model.py --selftest              # every case file

The self-test decodes every case of every file in ``tests/cases`` and
compares outcome, code, output bytes and the two shares with the image. It
also decodes each stream with ``libbrotlidec``, which must give the
expected output of a DONE case and must reject a FORMAT or TRUNCATED case.
It fails on any difference.

Cycle estimate
^^^^^^^^^^^^^^

The model estimates the cycles of each command kind from the planned
costs, so that the throughput target and the dictionary share can be judged
before the RTL runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Command symbol, distance symbol
     - 3 each
   * - Block switch (type and count symbols)
     - 6
   * - Literal
     - 4, or 3 for a block type whose context-map row holds one tree
   * - History copy of n bytes
     - ceil(n / ``COPY_BYTES``) + 2
   * - Dictionary word of n bytes
     - 16 of latency, then ceil(n / ``COPY_BYTES``) + 2
   * - Uncompressed meta-block of n bytes
     - ceil(n / 16) + 2
   * - Prefix code, complex
     - 18 + 3 per code-length symbol + 2 per 32 symbols of the alphabet + 1 per used symbol + 16
   * - Prefix code, simple
     - 4 + NSYM + 16
   * - Context map
     - 3 per symbol + 1 per 16 entries

Two figures are printed. The serial sum adds every cost, which is how the
design review worked its throughput example. The overlapped estimate runs
the decoders and the copy engine on separate time lines joined by the
8-entry command queue and 4 outstanding dictionary bursts. A dictionary
word waits only for its 16 cycles from the request, and a literal waits
for a pending context byte only when its context mode needs it and the
transform's suffix does not give it.

Dictionary
----------

``make dictionary`` runs ``model/extract_dictionary.py``, which reads the
RFC 7932 dictionary from ``libbrotlicommon.so.1`` through
``BrotliGetDictionary()`` and writes ``build/dictionary/dictionary.bin``
and ``dictionary.hex`` (122,784 lines, one byte each). The script fails if
the library is missing, the size is not 122,784 bytes, the word buckets do
not add up, or the data does not begin with the first dictionary words.
The dictionary is never committed.

Case generator
--------------

``python3 tests/gen/make_cases.py`` regenerates every file in
``tests/cases``. The seeds are fixed, so the files are reproducible, and
``--check`` regenerates them into a temporary folder and fails if the
committed files differ. ``--list`` prints each case with its sizes and
shares. The case files are generated and committed with the generator, so
they are never edited by hand.

The generator checks every case before it writes it:

* A DONE case must decode to the intended bytes in the model and in
  ``libbrotlidec``, byte for byte.
* A FORMAT or TRUNCATED case must fail in ``libbrotlidec`` too, and the
  model must give exactly the intended code.
* A limit case one step beyond must decode in ``libbrotlidec`` to an
  output that starts with the model's partial output, because the limits
  are the block's own. The large-window case is rejected by both.

``tests/gen/brotli_writer.py`` holds the bit writer and the meta-block
emitter. It takes a list of commands (literals, history copies, dictionary
words with a transform, or a raw distance code) and the meta-block's
settings (block types and block lengths per category, context modes,
context maps with RLE and IMTF, NPOSTFIX and NDIRECT, and the form of any
prefix code), simulates the decoder to find each literal's tree, builds the
codes and writes the stream. ``tests/gen/webtext.py`` generates the text
of the cases and the command lists of the traffic streams.

Case file format
----------------

Each file is a sequence of case images, one byte per line as two hex
digits, for ``$readmemh``. The first line is a comment that names the
generator. Fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - Input length N. 0xFFFFFFFF ends the file, and nothing follows it
   * - 4
     - 4
     - Expected output length M. For an ERROR case, the bytes the model
       decoded before it found the error
   * - 8
     - 1
     - Outcome, 0 DONE or 1 ERROR
   * - 9
     - 1
     - Error code, 0 for DONE
   * - 10
     - 2
     - Literal bytes as a share of output bytes, in 0.01 %. Bytes of
       uncompressed meta-blocks count as literals. 0 for ERROR cases
   * - 12
     - 2
     - Dictionary words as a share of commands, in 0.01 %. 0 for ERROR cases
   * - 14
     - 1
     - Flags. Bit 0 set means that the bench and the model accept code 6 as
       well as 7. Bit 1 set means that the stream's second dictionary word
       must be requested before the first word's data arrives, and the bench
       holds that data until then (at most 400 cycles)
   * - 15
     - 1
     - 0
   * - 16
     - N
     - Input bytes, then zero padding to a multiple of 16
   * -
     - M
     - Expected output bytes, then zero padding to a multiple of 16

The bench checks that every output beat sent before an error is a full beat
of the first bytes of the expected output, and that exactly one closing beat
with ``tkeep`` zero and ``tlast`` follows. No case sets flag bit 0, since
the Interface document requires TRUNCATED for a stream cut where the bits
before the cut break no rule (``cut_in_compressed``).

Case groups
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Cases
     - Output bytes
     - Covers
   * - ``normal.hex``
     - 24
     - 53,863
     - Streams of every kind, listed below
   * - ``limits.hex``
     - 15
     - 3,866
     - Each limit at the limit and one step beyond, and the stream-order rule
   * - ``malformed.hex``
     - 25
     - 1,674
     - FORMAT and TRUNCATED streams
   * - ``straddle.hex``
     - 2
     - 400
     - The 21 dictionary words that cross a 4 KB boundary (DR-2)
   * - ``dr4.hex``
     - 12
     - 425
     - The literal after a copy with a block switch between (DR-4)
   * - ``context.hex``
     - 4
     - 2,482
     - Literal context bytes when the report of a copy comes late
   * - ``ending.hex``
     - 3
     - 113
     - Errors with many input beats behind them, and one found after the
       last input beat
   * - ``traffic.hex``
     - 5
     - 10,098
     - Medium streams, 56 to 61 % dictionary words, for reset, abort and
       error tests in mid-traffic, and two short streams for the reset sweep
       across a context map
   * - ``copy_rate.hex``
     - 13
     - 55,376
     - A 4,000-byte history copy after random uncompressed bytes, at
       distances 64, 65, 80, 128, 144, 192 and 256 from the start of a line,
       and 64 and 128 from bytes 4, 8 and 12 of a line

No case file carries DICT_RESP (8), because it depends only on the
response of the dictionary memory, which the bench drives.

Normal streams:

* ``empty_last`` is the stream header and an empty last meta-block, which
  gives one output beat with ``tkeep`` zero.
* ``raw_metadata_mix`` mixes empty and non-empty metadata, uncompressed
  meta-blocks (one of 512 bytes), compressed ones and a last metadata block,
  with WBITS 12.
* ``simple_codes`` has literal codes of one to four symbols, both shapes of
  four (tree-select 0 and 1), and simple command and distance codes.
* ``complex_codes`` uses HSKIP 0, 2 and 3, and a literal code of 256
  symbols of length 8 whose code-length code has a single symbol and reads
  no bits.
* ``one_symbol_codes`` has one-symbol literal, command, distance,
  block-type and block-count codes in the same meta-block, with switches in
  all three categories (DR-5).
* ``context_lsb6``, ``context_msb6``, ``context_utf8`` and
  ``context_signed`` use one context mode each, six literal trees, and
  context maps with RLE and IMTF.
* ``block_switches`` has 4 literal, 4 command and 5 distance block types,
  with block-type symbols 0, 1 and n + 2 in each category, seven literal
  trees and three distance trees.
* ``postfix_direct`` covers NPOSTFIX 0 to 3 with NDIRECT 0, 6, 12, 15 and
  120 (the shifted value), with short codes or explicit codes for the same
  distances.
* ``short_distance_codes`` uses all 16 short distance codes.
* ``copies`` has overlapping copies at distances 1, 2 and 3, copies at
  distances around 16, 32, 64 and 128, and copies of 300 to 2,200 bytes.
* ``window_edge`` fills and wraps the 16 KB history, then copies from
  distances 16,000 to 16,368.
* ``wbits10_window`` copies from the largest distance of a 1 KB window and
  uses the next distance as a dictionary word.
* ``dictionary_lengths`` has words of every length from 4 to 24, with
  identity, uppercase, omit-first, omit-last and prefix or suffix
  transforms, and a word at the first byte of the stream.
* ``dictionary_transforms`` applies all 121 transforms to one word, and
  uppercase to words that start with two- and three-byte UTF-8 characters.
* ``long_inserts`` inserts 2,090 literals at the start of a 5,301-byte
  meta-block, so the insert's extra bits are checked against a remaining
  length above 4 KB.
* ``many_literal_trees`` has 32 literal trees, and tree 31 takes 33 of the 64
  contexts, so its code holds 118 symbols.
* ``context_map_runs`` has two literal and two distance block types in three
  meta-blocks whose maps are sent with IMTF, without it and without RLE. The
  zero runs of the literal map cross rows, fill a row exactly and end at the
  end of the map.
* ``encoder_q3``, ``encoder_q5``, ``encoder_q9`` and ``encoder_q11`` come
  from ``libbrotlienc`` at a 16 KB window. The generator keeps only those
  that the model decodes within the limits.

Limits: ``wbits_14`` decodes, and ``wbits_15``, ``wbits_16``, ``wbits_24``
and ``large_window`` give WINDOW. The pairs ``literal_types_64`` and
``_65``, ``literal_trees_32`` and ``_33``, ``command_types_4`` and ``_5``,
and ``distance_trees_4`` and ``_5`` put the field in a second meta-block,
so the error comes after 39 bytes of output. In ``order_types_before_trees``
both NBLTYPESL and NTREESD are beyond their limits and the code is 2, and in
``order_window_first`` WBITS 15 comes before NBLTYPESI 5 and the code is 1.

Malformed streams, each after some valid output where the stream allows
it: a reserved metadata bit, a zero top nibble of MLEN, a zero top byte of
MSKIPLEN, non-zero padding before an uncompressed meta-block and before
metadata, an incomplete and an oversubscribed prefix code, an
oversubscribed code-length code, a simple-code symbol past the alphabet, a
repeated simple-code symbol (first and third, second and third, and second
and third of four), a code-length repeat past the alphabet, a
context-map run past the end, a dictionary reference with transform 121 and
one with length 3, a copy, a word and an insert past MLEN, and a short
distance code that gives a distance below 1. The TRUNCATED streams are an
empty input, the stream header alone, a cut inside uncompressed data, a
stream that stops after a meta-block that is not the last, and a cut inside
compressed data.

Straddling words: with a 4 KB-aligned ``DICT_BASE``, 21 words cross a 4 KB
boundary, found by computing each word's byte range. ``straddle_all``
fetches all 21, from the 5-byte word 819 at offset 8,191 to the 21-byte
word 12 at offset 118,780. ``straddle_three_beats`` fetches that last word,
which spans three 16-byte beats and is split at 118,784 into a burst of one
beat and one of two, with identity and uppercase-all, copies it back from
history, and fetches every fourth straddling word with uppercase-first.

Late reports: in each stream a wrong context byte picks another literal
tree, and every tree of the probe type is a one-symbol code, so a wrong
byte changes the output. The generator fails if the right and the wrong
context give the same tree.

* ``context_late_report_copy`` follows an uncompressed block with a
  320-byte history copy ending in ``9.``, then an insert-free 4-byte copy
  ending in ``r``, space, then three literals in UTF8 mode. A report of the
  long copy that fills the bytes marked by the short one gives the context of
  ``9.``.
* ``context_late_report_word`` is the same with the dictionary word ``var``
  and a space (length 4, index 234, identity) in place of the short copy, so
  the word's own report waits for its fetch.
* ``context_pending_second_copy`` ends a 320-byte copy in ``r``, space, then
  decodes the literal ``Z`` in a one-tree type and switches to a UTF8 type.
  Its first literal takes ``Z`` and the space; the copy's second-last byte
  gives another tree.
* ``context_pending_second_word`` is the same with the word in place of the
  copy.

Job end: ``ending_literal_types`` decodes 101 bytes and then stops on
NBLTYPESL 65 at the head of a second meta-block with about 1,600 bytes (105
beats) behind it. ``ending_window`` stops on WBITS 16 at its first byte, with
1,547 bytes behind it, so its only output beat is the closing one.
``ending_format_short`` copies past MLEN in a stream of two beats, so its
last beat is taken before the fault is found.

Reset sweep: ``traffic_map_rows`` has 16 literal types and a literal map of
64 rows, each a run of 15 zeros and one of trees 8 to 15.
``traffic_block_types`` has 12 literal, 3 command and 3 distance block types
with varied block lengths, so its block-type and block-count codes are built
and used before its first context map.

DR-4 streams: literal type 0 has a one-tree context-map row and type 1 has
several trees, each a one-symbol code, so every decoded byte names the tree
that its context chose. Command k ends with a dictionary word or a history
copy, command k+1 inserts literals, and the block switch to type 1 falls
after the first of them. The variants use words with no suffix, a one-byte
suffix, a long suffix, uppercase-all and omit-last, the four context modes,
a history copy instead of a word, type 1 from the first literal, and
literals right after an uncompressed meta-block. Two more cases use a word
with the suffix " the ". In the first, a literal and a second word follow,
and the literal takes both context bytes from the suffix, so it must not
wait for the first word's fetch (flag bit 1). In the second, an uncompressed
meta-block follows, then a meta-block whose first literal takes its context
from that block.

Workload
--------

The sustained workload is real web text: HTML pages from the documentation
of two Debian packages. ``make workload`` reads them from the installed
packages and writes the cases to ``build/workload``, so no page is ever
committed. It fails when a package or a page is missing, and names the
dpkg ``path-exclude`` rule as a likely cause, because slim container images
drop ``/usr/share/doc``. ``make ci`` and the whole sign-off run it before the
bench.

.. list-table::
   :header-rows: 1

   * - Package
     - Page
     - Size (bytes)
     - Kind
   * - gperf
     - ``/usr/share/doc/gperf/gperf.html``
     - 106,180
     - User manual from texi2html; its first 20,000 bytes are the contents
       list and the licence text
   * - tcllib
     - ``/usr/share/doc/tcllib/html/halfpipe.html``
     - 7,901
     - Short manual page
   * - tcllib
     - ``/usr/share/doc/tcllib/html/control.html``
     - 11,935
     - Manual page with examples
   * - tcllib
     - ``/usr/share/doc/tcllib/html/S3.html``
     - 91,247
     - Long API reference
   * - tcllib
     - ``/usr/share/doc/tcllib/html/struct_tree.html``
     - 44,904
     - API reference
   * - tcllib
     - ``/usr/share/doc/tcllib/html/uri.html``
     - 29,095
     - API reference

The first 20,000 bytes of each page (the whole page if it is shorter) are
compressed by ``libbrotlienc`` in text mode at qualities 5 and 11 with a
16 KB window (WBITS 14), which gives one job per page and quality. The
requirement asks for web text with literals under a fifth of its bytes, so
that is the only rule for a job. A job whose literals reach 20 % of its
output bytes is printed and left out. No other figure of the stream selects
a job, and the generator never replaces the library's stream with one of
its own. Each job is checked against the model and ``libbrotlidec`` like
every other case.

Two sets are written, each a case file with a list of job names beside it:

* ``workload.hex`` holds one job, ``gperf.html`` at quality 11, for
  ``test=workload``. Sign-off repeats that run on gate-level netlists and
  under every mutant, so it is kept to about 45,000 cycles. The gperf manual
  is the largest page of the set and has the most commands, and this job
  is the slowest of the twelve.
* ``workload_all.hex`` holds every page at both qualities, for the
  throughput script.

A job's rate is its output bytes over the cycles from its first input beat
to its last output beat, with ``s_axis_tvalid`` and ``m_axis_tready`` high
and a 16-cycle dictionary. The target holds for every web text, so the
sustained figure (``FIGURE bytes_per_cycle``) is the lowest job rate. The
run prints ``RATE MISS`` for a job below 0.5 bytes a cycle but does not fail
on it, so that it still gives the activity for power and the gate-level
checks. Sign-off's goal ``bench_bytes_per_cycle`` and the throughput script
judge the rate. ``FIGURE aggregate_bytes_per_cycle``
divides all output bytes by the sum of the job cycles, and ``FIGURE
literal_pct`` and ``FIGURE dict_pct`` are the highest shares of any job.
The power window (``work_start_ns`` to ``work_end_ns``) runs from the first
job's first input beat to the last job's last output beat.

The jobs below were measured on the RTL at ``COPY_BYTES`` 8, with gperf
3.2.1-1 and tcllib 2.0+dfsg-4. No job was left out. Three jobs miss the
target, so sign-off's goal and the throughput script fail.

.. list-table::
   :header-rows: 1

   * - Job
     - Bytes in
     - Bytes out
     - Literals
     - Dictionary words
     - Bytes a cycle
   * - ``gperf.html`` q5
     - 6,705
     - 20,000
     - 10.36 %
     - 327 of 2,249
     - 0.4548
   * - ``gperf.html`` q11
     - 5,503
     - 20,000
     - 6.62 %
     - 753 of 1,919
     - 0.4404
   * - ``halfpipe.html`` q5
     - 2,206
     - 7,901
     - 11.02 %
     - 176 of 654
     - 0.5182
   * - ``halfpipe.html`` q11
     - 1,925
     - 7,901
     - 6.71 %
     - 253 of 626
     - 0.4903
   * - ``control.html`` q5
     - 3,242
     - 11,935
     - 9.56 %
     - 216 of 1,013
     - 0.5399
   * - ``control.html`` q11
     - 2,784
     - 11,935
     - 6.07 %
     - 340 of 917
     - 0.5121
   * - ``S3.html`` q5
     - 4,361
     - 20,000
     - 8.38 %
     - 274 of 1,258
     - 0.7108
   * - ``S3.html`` q11
     - 3,715
     - 20,000
     - 5.61 %
     - 447 of 1,148
     - 0.6548
   * - ``struct_tree.html`` q5
     - 4,120
     - 20,000
     - 6.66 %
     - 250 of 1,302
     - 0.7381
   * - ``struct_tree.html`` q11
     - 3,569
     - 20,000
     - 4.68 %
     - 385 of 1,188
     - 0.6815
   * - ``uri.html`` q5 (throughput script only)
     - 4,635
     - 20,000
     - 6.94 %
     - 270 of 1,483
     - 0.6625
   * - ``uri.html`` q11 (throughput script only)
     - 3,985
     - 20,000
     - 4.72 %
     - 437 of 1,342
     - 0.6388

The bench's set takes 282,083 cycles from the first input beat to the last
output beat, with an aggregate of 0.568 bytes a cycle, and all six pages
take 343,757 cycles at 0.582. The bench's run takes about 9 s of CPU at
RTL. The model's cycle estimates are far above these rates (0.88 overlapped
and 0.55 serial for ``gperf.html`` q11), so the target is judged on the RTL
alone.

Testbench
---------

``tb/bdec_tb.sv`` is the self-checking top-level bench. It was written from
the Interface document, not from the RTL. It drives the block at its ports
only: an AXI4-Stream source with random gaps, a sink with random
back-pressure, an AXI4 dictionary memory that answers each burst 16 cycles
after its request (for a case with flag bit 1 it holds the first word until
another word is requested), and an AXI4-Lite master on ``lite_clk``.
``m_axi_aresetn`` is low with the other resets at the start and high
otherwise. The dictionary memory is reset by it alone, so it keeps and
answers its bursts across the engine's resets. On demand it holds ARREADY
low, or holds the beats of an earlier job until a given cycle.

Protocol checkers run in every run:

* TVALID and data stable until TREADY on both streams, except that a core
  reset may withdraw them, contiguous TKEEP and the TLAST rules.
* Every job takes its input up to the TLAST beat, and its output is one
  packet that ends with exactly one TLAST beat. After an error the beats
  before it are full beats of the prefix, and the TLAST beat has TKEEP zero.
  A job started before the last packet was closed fails, unless a core reset
  came between.
* STATUS leaves BUSY, and ``irq`` rises, only once both TLAST beats have
  been taken and no dictionary beat is owed, for DONE, ERROR and ABORTED
  alike.
* In a job that the bench neither aborts nor resets, ``irq`` rises at the
  third ``clk`` edge after the last of the output TLAST beat, the input
  TLAST beat and the last owed dictionary beat, wherever IRQ_ENABLE was
  written before that handshake.
* On the dictionary port: 16-byte aligned addresses, ARSIZE 4, INCR bursts,
  no burst across a 4 KB boundary, at most four bursts outstanding, ARVALID
  and its fields held until ARREADY through a core reset too, no new request
  while the core reset is low, no request while beats of an earlier job are
  owed, and RREADY low from the second cycle after the last owed beat is
  taken.
* The outputs of the reset table low during each reset.

Each case is checked byte for byte against its image, together with STATUS,
OUT_COUNT, IN_COUNT and ``irq``. Sign-off takes at most twelve runs, so the
groups of good streams share ``test=normal`` and the error groups share
``test=errors``. A single group can still be run by hand with
``+test=limits``, ``malformed``, ``straddle`` or ``dr4``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=normal``
     - Every case of ``normal.hex``, the 21 straddling words of
       ``straddle.hex`` with a 4 KB-aligned ``DICT_BASE``, the DR-4
       streams of ``dr4.hex`` with the second word requested while the first
       word's data is held, and the copy rate below
   * - ``test=errors``
     - Every case of ``limits.hex`` and ``malformed.hex``: outcome and code,
       the output prefix and its closing beat, the input taken up to TLAST,
       and a correct job after each error
   * - ``test=context``
     - The four ``context.hex`` streams, each with the sink always ready and
       ready 6 % of cycles, and with a dictionary latency of 4 and 200
       cycles, and once at 25 % and 40 cycles: output byte for byte
   * - ``test=core_reset``
     - A core reset in mid-traffic with bursts outstanding: ports low during
       the reset, STATUS.CORE_RESET, SLVERR for START and ABORT, owed beats
       dropped, a START in the first cycle after the reset, the next stream
       correct; a reset while idle. A reset swept over 20 consecutive cycles
       of the literal map of ``traffic_map_rows``, each pass followed by a
       checked ``traffic_block_types`` job
   * - ``test=lite_reset``
     - An AXI4-Lite reset in mid-traffic and during a write and a read in
       progress: the job completes, the AXI4-Lite outputs are low during the
       reset, IRQ_ENABLE and DICT_BASE return to 0, no stale response, an
       access in the first cycle after it
   * - ``test=abort``
     - Abort and a DICT_RESP error with four bursts outstanding, each followed
       by a checked job; ABORT while idle
   * - ``test=job_end``
     - The end of a job that stops early, each followed at once by the next
       stream, which must wait for START and decode. A limit error with 105
       input beats behind it and its TLAST beat held, and a window error
       with its closing beat held: STATUS and IRQ_STATUS read BUSY and no
       outcome, ``irq`` low and START gets SLVERR until the beat is taken.
       ABORT in mid-stream with at least 40 beats upstream and the TLAST beat
       held. ABORT with the input done and the output TLAST beat on offer,
       which gets no closing beat. A FORMAT error in a stream of two beats
       and a stream truncated by its TLAST beat, where nothing more may be
       taken. ABORT while an error waits for its TLAST beat, which stays
       ERROR
   * - ``test=dict_reset``
     - Both resets with beats owed, answered 400 cycles later, after the
       next job has started: they must be taken and dropped before its first
       request. A core reset while ARVALID waits for ARREADY, with ARREADY
       given 40 cycles after it and a job started at once, and given during
       the reset. Both resets with a request waiting. ``m_axi_aresetn`` with
       beats owed from before a core reset, which the memory then forgets,
       once after the core reset while RREADY waits for them and once during
       it, and ``m_axi_aresetn`` while idle with a job started at once. Each
       is followed by a checked job. ``m_axi_aresetn`` for two cycles while
       a request of the running job waits for ARREADY, in three passes (a
       whole word, the second half of a word split at 4 KB with the first
       half's beat owed, and with it taken), then ARREADY high and every
       burst answered 16 cycles later: no request is taken, no data beat
       leaves, the job stays BUSY until ABORT ends it, and the next job
       decodes
   * - ``test=registers``
     - Every register, SLVERR cases, START with ABORT, byte strobes, writes
       with AW before W and W before AW, three to six cycles apart, no beat
       taken between jobs (DR-1), and an IRQ_STATUS clear swept across the
       cycle in which DONE is set (the set must win). An error posted with
       no beat owed, with STATUS and IRQ_STATUS read across the posting
       edge (STATUS leaves BUSY exactly when IRQ_STATUS.ERROR is set)
   * - ``test=status_poll``
     - DONE set one cycle later on each of 16 passes while STATUS and
       IRQ_STATUS are read back to back, and 16 more with STATUS alone: some
       read returns DONE, no later read loses it, ``irq`` stays high, and
       IRQ_STATUS keeps the bit until the W1C write
   * - ``test=workload``
     - The jobs of ``build/workload/workload.hex`` one after another, with
       ``m_axis_tready`` and ``s_axis_tvalid`` held high, each checked byte
       for byte. Prints each job's rate and shares, the lowest rate as
       ``FIGURE bytes_per_cycle`` and the work window, then holds an idle
       window for the power figures. ``+workload=workload_all`` runs every
       page at both qualities
   * - ``test=copy_rate``
     - Every case of ``copy_rate.hex`` with the sink always ready, at the
       width that the ID register reports: the copy's output beats, first
       to last, take at most ceil(4000 / ``COPY_BYTES``) + 2 cycles. The two
       cycles allow for a first line shared with earlier bytes and a part
       last beat. Runs inside ``test=normal`` and by hand
   * - ``test=normal +seed=2 +stress=1``
     - The same cases with heavier back-pressure and dictionary latencies of
       4 to 64 cycles

All twelve runs pass in sign-off's bench check in 29 s at four threads,
and the bench builds in about 40 s. Gate-level runs and mutants take longer
in proportion. The bench keeps heavy tasks at one call site each, because
Verilator inlines a task at every call and an earlier form of the bench took
29 minutes to compile.

Surviving mutants
-----------------

Sign-off's mutant check passes, but with signoff 1.6d five mutants first
survived. Two of them got stronger tests. The ``test=registers`` sweep of
the error posting kills the one that sets IRQ_STATUS.ERROR a cycle before
STATUS leaves BUSY, and the held first word in the DR-4 cases kills the one
that makes every literal after a long suffix wait for its word's fetch. The
same work found that clearing the suffix bytes on an uncompressed meta-block
had no test, and ``dr4.hex`` now has a case for it.

Three survived, and we list them as weaknesses of the bench. The mutant
check on the RTL with the second review's fixes drew the second and third
again, and they survived again; it did not draw the first:

* ``rtl/bdec.v`` line 449, 446 before those fixes (the read select 6 in ``hl_tbl_rdata``)
  is equivalent. The table read data is used only in the symbol scan and in
  the raw context-map copy, and neither is ever entered with select 6, so
  the mutant changes no value that is consumed. An assertion in a scratch
  copy of the RTL held over all twelve runs.
* ``rtl/bdec_command_decoder.v`` line 511 (``limit_add != 0`` stuck at 1)
  is equivalent. ``limit`` never exceeds the window size, so with a zero
  addend the branch hands back ``limit`` unchanged. A scratch assertion
  held in every run.
* ``rtl/bdec_header_loader.v`` line 977 (``cm_run > cm_room`` stuck at 1)
  adds one idle cycle to context-map parsing when a zero run ends inside
  its row, and a zero write to a CDS2 row that a single-tree distance map
  does not use. The specification sets no cycle count for header parsing,
  so no check can be drawn from it without reading the RTL.

Checks of our own
-----------------

Sign-off covers the bench, coverage, mutants, gate-level runs, equivalence,
timing, layout and the decks. The scripts below cover what it does not. Each
prints a PASS or FAIL line, exits non-zero when it fails or cannot run, and
was seen to fail once on a broken input (runs checks-1 and targets-1).
``make signoff`` runs all of them on the base result of a clean build, and
those that judge a layout or a netlist on the narrowed block as well.

.. list-table::
   :header-rows: 1

   * - Script
     - Make target
     - Checks
   * - ``scripts/scan/scan_sim.sh``
     - ``scan_sim``
     - Every one of the 16 chains shifts a pattern through, with the length
       the stitch gave it, on a gate-level netlist
   * - ``scripts/xcheck/xcheck.sh``
     - ``xcheck``
     - Four-state RTL run in Icarus: no control output is unknown after
       reset, and a register write gets its response
   * - ``scripts/gatesim/gatesim.sh``
     - ``gatesim``
     - Reset while idle on a gate-level netlist from all-ones, all-zeros and
       random starts: no ``s_axis`` beat taken in reset, every ready and
       valid at its reset value, registers read back their reset values
       (DR-1)
   * - ``scripts/targets/skew.tcl``
     - ``target_skew_slow`` and the other corners
     - Spread of clock arrival over every flop and SRAM clock pin of
       ``clk`` and ``lite_clk``, one corner a session, at most 80 ps
   * - ``scripts/targets/vt_mix.tcl``
     - ``target_vt_mix``
     - SLVT cells at most 35% of the standard cells
   * - ``scripts/targets/utilization.tcl``
     - ``target_utilization``
     - Floorplan-stage utilization of 48%, with the as-placed figure beside
       it
   * - ``scripts/targets/idle_power.sh``
     - ``target_idle_power``
     - Standard-cell power with clocks running and no job, at most 15% of
       the power under the workload, both from one gate-level run of the
       workload
   * - ``scripts/targets/throughput.sh``
     - none
     - The workload at RTL on all six pages at both qualities: prints every
       job's rate, and passes when each is at least 0.5 output bytes a cycle
       with literals under a fifth of its bytes
   * - ``scripts/targets/copy_rate.sh``
     - ``copy_rate`` (CI)
     - ``test=copy_rate`` at ``COPY_BYTES`` 8, 12 and 16, each from a copy
       of ``rtl/bdec.v`` with only the default width changed, since the
       bench may not override the design's parameters
   * - ``scripts/check_floorplan.tcl``
     - ``check_floorplan`` (CI)
     - The placed block against the floorplan and scan targets

The block is built and timed as one level, so sign-off's timing of the whole
block is its flat timing; there is no hierarchy to time across.
