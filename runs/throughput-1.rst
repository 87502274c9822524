throughput-1: the workload on real web text
===========================================

The sustained-workload target was measured on one generated page, and the
generator kept the encoder's stream only when the model's own rate
estimate reached 0.5 and dictionary words stayed under 35% of commands, so
the figure chose its input. We replaced it with HTML pages of two Debian
packages, read when the cases are built (``make workload``), with the
literal share under a fifth of the bytes as the only rule. Each page's
first 20,000 bytes are compressed by ``libbrotlienc`` at qualities 5 and 11
with a 16 KB window.

Results
-------

RTL of commit 6317075 at ``COPY_BYTES`` 8, ``+test=workload
+workload=workload_all`` in Verilator, 16-cycle dictionary, both streams
always ready. gperf 3.2.1-1 and tcllib 2.0+dfsg-4. Every job decodes byte
for byte, and none was left out by the literal rule.

.. list-table::
   :header-rows: 1

   * - Job
     - Literals
     - Dictionary words
     - Bytes a cycle
   * - ``gperf.html`` q5
     - 10.36 %
     - 327 of 2,249
     - 0.4548
   * - ``gperf.html`` q11
     - 6.62 %
     - 753 of 1,919
     - 0.4404
   * - ``halfpipe.html`` q5
     - 11.02 %
     - 176 of 654
     - 0.5182
   * - ``halfpipe.html`` q11
     - 6.71 %
     - 253 of 626
     - 0.4903
   * - ``control.html`` q5
     - 9.56 %
     - 216 of 1,013
     - 0.5399
   * - ``control.html`` q11
     - 6.07 %
     - 340 of 917
     - 0.5121
   * - ``S3.html`` q5 and q11
     - 8.38 %, 5.61 %
     - 274 of 1,258, 447 of 1,148
     - 0.7108, 0.6548
   * - ``struct_tree.html`` q5 and q11
     - 6.66 %, 4.68 %
     - 250 of 1,302, 385 of 1,188
     - 0.7381, 0.6815
   * - ``uri.html`` q5 and q11
     - 6.94 %, 4.72 %
     - 270 of 1,483, 437 of 1,342
     - 0.6625, 0.6388

Three of twelve jobs miss 0.5, and all twelve give 0.5825 in aggregate. The
old generated page ran at 0.6098 with a command every 18 output bytes. The
real pages have one every 9 to 13. With the bench's copy width set to 12
and 16 in scratch copies of the RTL, the slowest job moves only to 0.4428
and 0.4436.

Cause
-----

A cycle monitor in a scratch copy of the bench sorted every copy-engine
cycle of ``gperf.html`` q11 (45,410 cycles):

.. list-table::
   :header-rows: 1

   * - Copy engine
     - Cycles
   * - Issuing chunks
     - 4,397 (9.7 %)
   * - No command staged
     - 16,633 (36.6 %)
   * - Dictionary word not yet arrived
     - 14,064 (31.0 %)
   * - Literal queue empty
     - 6,267 (13.8 %)
   * - History read set-up, word release, gaps between commands
     - about 4,000

The command queue is empty 94 % of the time and never holds more than one
command, so the engine waits on the command decoder, which is serial at
about 21.5 cycles a command: about 4 for the insert-and-copy symbol, 3 for
lengths and extra bits, 4 for the distance symbol, 2 for the distance check
and 4 for each dictionary word, plus the literals. 4,790 literal cycles
wait for context bytes that the copy engine has not reported yet, mostly
after a dictionary word, whose round trip is about 19 cycles with the
16-cycle memory. Loading the headers takes 9.3 % of the job. Only one or
two of the four dictionary slots are ever in use.

Changes weighed
---------------

* Splitting the insert-and-copy symbol in the cycle it arrives, and going
  straight to the literals when the command has no extra bits (67 to 73 %
  of commands). Tried in a scratch copy of the RTL, every bench run
  passing: ``gperf.html`` q11 0.4625, q5 0.4989, ``halfpipe.html`` q11
  0.5126. About 1,000 of the cycles saved come back as literal waits after
  dictionary words.
* Taking copy extra bits on leaving the literals: estimated 540 to 600
  cycles on gperf.
* Requesting a dictionary word a few cycles earlier and reporting its last
  two bytes from the transform output: estimated 1,500 to 2,500 cycles,
  and it touches the context-report ordering rule.

Together they leave ``gperf.html`` q11 near 0.49, short of the 40,000
cycles that 0.5 needs, and each adds logic in front of the symbol decoder,
which closes with about 12 ps of setup margin at SS. Meeting the target
needs a decoder that overlaps the stages of successive commands. None of
the changes went into the RTL, and the miss stands in ``signoff/pending``
under ``goals:bench_bytes_per_cycle`` with these figures.

Not run
-------

The scratch changes were not synthesized or timed. The idle-power ratio
on the new workload comes from the next whole sign-off run.
