signoff-11: release run of 1.0 from a clean checkout
====================================================

``make signoff NUM_CORES=12`` on commit f0996d1, in a new release folder
(``build/release/r18``), so that the clone and every stage of both outlines
were built from the committed files alone, without ``SIGNOFF_RECORD``: each
sign-off's ``record`` check then compares the run's figures with the
committed ``runs/signoff.csv`` of run signoff-10. The commit's flow inputs
are those of 44cfd5c, on which signoff-10 ended; against that run it
carries the idle-power script's renaming of escaped names, the views' min
libraries (run views-4) and records. The run started at 06:38 UTC on a
machine with an empty build cache.

An earlier release run of commit c0768bc (folder ``r17``) had repeated the
base exactly and reached the narrowed block's detailed route when its
machine was shut down; its folder did not survive, and it is not counted.

Base
----

The base repeats signoff-8, signoff-9 and signoff-10 exactly at the same
thread count. The detailed route read 30,640, 4,948, 3,936, 171, 6, 1, 1
and 0 violations (87 min, peak 37.7 GB), and the ECO stage's lines are
signoff-10's::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -16.5 ps, 0 slew misses
    eco: 161 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1163 nets to route again
    eco before: setup 12.1 ps, TNS 0.0 ps, hold 8.0 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

The ECO round's detailed route, which visits the whole die twice, took
51 min. The flow took 13,929 s against signoff-10's 7,433 s and
signoff-9's 6,382 s: this machine's processors run at 2.0 GHz, and the
detailed route's first iteration took 26.8 min of elapsed and 299 min of
processor time. Its sign-off (1,562 s)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and each of the ``figures:`` line's 26 figures equals its row in the
committed ``runs/signoff.csv`` (signoff-10's base rows) to the line's
rounding. Every base own
script passed with signoff-10's figures: scan shift through all 16 chains,
the four-state reset, reset while idle at gate level, SLVT 14.7%,
utilization 48.28% (49.99% as placed), skew 62.2, 51.2 and 50.2 ps at SS,
TT and FF, throughput 0.6098 bytes a cycle, idle power 5.2% (1.073 of
20.728 mW); and the base views, min libraries included, were built
(727 s). The logs were read for each of these lines.

Narrowed block
--------------

``narrow_grt`` passed in 4,161 s (2,135 s in the earlier release run
of c0768bc, on a faster machine) and printed signoff-10's narrowed outline and estimates::

    narrow_strip: narrowed core 317.844 um wide at 54.00% (53.01% for the stripped netlist), strip 37.692 um
    narrow_strip: die 0 0 321.916 165.624, core 2.052 2.160 319.896 163.620

The clock route balanced 748 leaves to a 33.0 ps spread with M5 at
15.02% and no overflow, and the global route read +19.81 ps setup and
+9.96 ps hold (estimates), as in signoff-10.

``narrow_flow`` (detailed route, the narrowed ECO stage and fill) started
at 11:47 UTC and was stopped in its detailed route when the session had to
end; nothing after it ran: the narrowed sign-off, the kept-pin check, the
narrowed own scripts and the narrowed views. The run is therefore
incomplete, and release 1.0 is not tagged.

Time
----

On this machine the run's base half took 5 h 9 min to the start of the
narrowed flow. From signoff-10's narrowed stages at the same ratio, the
whole run takes about nine and a half hours, longer than one session;
the run goes on from its folder, each finished stage kept by its content
stamp, and this record is completed then.

