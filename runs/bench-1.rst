bench-1: the outcome's latency is checked at every ending
==========================================================

The Interface document gives one latency for every job. STATUS and
IRQ_STATUS show the outcome from the second ``clk`` edge after the last of
three handshakes (the output ``tlast`` beat, the input ``tlast`` beat and
the last owed dictionary beat), and ``irq`` rises at the third. The bench
checked only that ``irq`` did not rise early. Its interrupt monitor now
also holds each rise to the third edge, in every job that it neither aborts
nor resets and whose IRQ_ENABLE write came before the last handshake.

Edge numbering in the dictionary memory
---------------------------------------

The first build of the check failed once on the design, in ``test=abort``::

    FAIL 13542.500 ns, dictionary error: irq rose 4 edges after the last of the closing handshakes, expected 3

That job ends on a dictionary beat, owed after the DICT_RESP error, when
both streams are long closed. Signals printed from scratch copies of the
control unit and the dictionary port showed the beat taken at one edge, the
owed count at zero after the next, ``drain_end`` high in the cycle after
that and ``irq`` at the third edge, as documented. The memory model counted
its own edges from its first falling edge, so it numbered every edge one
lower than the bench. Its ``owed_zero_edge`` was therefore one edge early,
and so was the older check that ``irq`` does not rise while a beat is
owed, which let a rise one edge too soon pass. The memory now counts from
the first rising edge like the bench. Its bursts keep the same spacing,
and only the release of an earlier job's beats in ``test=dict_reset`` comes
one cycle sooner.

Results
-------

RTL of commit 6317075 and the bench of this record, in Verilator, every
sign-off bench run and ``test=copy_rate``. The broken design is a scratch
copy of the RTL in which ``irq`` is registered once more, so that it rises
one edge late.

.. list-table::
   :header-rows: 1

   * - Design
     - ``COPY_BYTES``
     - Runs passed
     - First failure
   * - RTL of 6317075
     - 8
     - 13 of 13
     - none
   * - RTL of 6317075
     - 16
     - 13 of 13
     - none
   * - ``irq`` one edge late
     - 8
     - 0 of 13
     - every run, on its first job with ``irq`` enabled

The broken design failed on each kind of last handshake::

    normal case 0: irq rose 4 edges after the last closing handshake, expected 3 (edges: irq 62, output TLAST 58, input TLAST 43, last owed dictionary beat 14)
    job end, limit error with its TLAST beat held: irq rose 4 edges after the last closing handshake, expected 3 (edges: irq 988, output TLAST 741, input TLAST 984, last owed dictionary ...
    dictionary error: irq rose 4 edges after the last closing handshake, expected 3 (edges: irq 10835, output TLAST 10759, input TLAST 10791, last owed dictionary beat 10831)

Sign-off's bench, coverage and mutant checks on this bench (``signoff run
signoff/bdec.toml --only lock,design,bench,coverage,mutants``) pass with
the same figures as before and the same three survivors (14, 25 and 94).

Whole sign-off
--------------

``SIGNOFF_RECORD=1 make signoff`` at commit e2461ca, resumed in the folder
of runs signoff-12 and signoff-13 at 12 threads, kept every layout stage by
its content stamp and ran every check again (10:28 to 11:34 UTC)::

    SIGNOFF OPEN bdec (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bdec_narrow (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    THROUGHPUT FAIL below target: gperf.html q5, gperf.html q11, halfpipe.html q11

The sign-off record it wrote is identical to ``runs/signoff.csv``. Every
other own script passes on both layouts, and both outlines' views were
built. The throughput script fails on its target, as in run throughput-1.

Not checked
-----------

The bench does not time STATUS and IRQ_STATUS against the handshakes
directly. It times ``irq``, and ``test=registers`` reads both registers
across the error posting and requires that STATUS leaves BUSY exactly when
IRQ_STATUS.ERROR is set. A job whose IRQ_ENABLE is written after its last
handshake is not timed.
