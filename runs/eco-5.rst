eco-5: the ECO route's runaway comes from extraction in the same session
=======================================================================

Run eco-4 left open why the ECO stage's detailed route grew to over a
million violations at 30% of its first iteration, while the same route on
the routed database without the stage's edits had 58 there. The stage's
edits were the repair, the legalization of new cells and the incremental
global route; but the session had done one more thing before them: it
extracted the layout (``extract_parasitics``) to find what misses.

Probe (``build/eco7``, a scratch folder), on a copy of signoff-5's
``5_route_pre_eco.odb``: read it, count the entries of every net's wire
(``dbWire count``), extract as the stage does, count again, write the
database::

    before: 76157 nets, count 3988039
    net12002 before: 226
    after: 76157 nets, count 742490
    net12002 after: 45

Extraction rewrites every routed net's wire in the database (it orders the
wires into paths for its RC segments). The database so written was then
given the same bare detailed route as run eco-4's control (fillers out,
every guide kept, ``-droute_end_iter 1``, 12 threads)::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 1177847 violations.

against 58 at 30% for the database as routed. So the runaway needs no
repair, placement or incremental global route: extraction in the session
that later writes the database is enough. The repair and routing edits of
run eco-4 are cleared of it (the connectivity break of its fixed variant on
``s_axil_wdata[25]`` also came on rewritten wires). The ORFS final stage
writes ``6_final.odb`` before it extracts, so the flow's own databases were
never rewritten so.

Fix
---

The stage runs in three sessions, and extraction never runs in the one
that writes the database (``flow/scripts/eco_lib.tcl``):

1. ``eco_extract.tcl`` extracts the routed database and writes
   ``5_4_eco_before.spef``; it writes no database.
2. ``eco.tcl`` reads that SPEF for both corners (or sign-off's own SPEF
   with ``BDEC_ECO_SPEF_DIR``), repairs, legalizes, routes the touched nets
   with every guide kept, and writes ``5_route.odb``.
3. ``eco_check.tcl`` extracts ``5_route.odb`` and reports its slack; it
   writes no database.

The whole stage, with this fix, runs in signoff-6.
