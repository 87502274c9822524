eco-3: the ECO stage's detailed route on a whole routed die
===========================================================

Run eco-2 found why an ECO routed every net again (every net kept its global
route guide) and stopped the ECO's detailed route at 30.9 GB in the first
fifth of the die, beside a clean build. This run lets that route go on, alone
but for a clean build's early stages, on a copy of signoff-4's routed
database (``5_route.odb`` of ``make signoff`` on cdad950) in a scratch flow
folder, at 6 threads, with ``flow/scripts/eco.tcl`` reading sign-off's own
parasitics of that layout (``BDEC_ECO_SPEF_DIR``).

The repair
----------

On sign-off's parasitics, in the flow's one mode (scan enable free), at the
slow corner for setup and the fast one for hold::

    eco before: setup 4.3 ps, TNS 0.0 ps, hold -33.0 ps, 25 slew misses
    u_command_decoder/insert_mask[16]$_DFFE_PP_/SI   -26.79 (VIOLATED)
    u_copy_engine.u_output_packer.ring[488]$_DFF_P_/SI  -24.25 (VIOLATED)
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 318 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 347 hold buffers.
    eco: 678 nets to route again

Setup matches sign-off's +4.3 ps. Hold reads -33.0 ps where sign-off's
shift mode read -24.3 ps, since the flow's mode leaves scan enable free and
so times every scan hop against every functional path.

Memory and time of the detailed route
-------------------------------------

Memory is that of the clean build's own detailed route, which peaked at
37.5 GB (signoff-4): it rose with each tenth of the die in the first
iteration and then held.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (6 threads)
     - Memory
     - Violations at its end
   * - Pin access, every instance
     - 8 min 25 s
     - 4.3 GB
     -
   * - Iteration 0
     - 44 min 55 s
     - 34.1 GB (peak 35.8)
     - 1,137
   * - Iteration 1
     - 43 min 41 s
     - 34.3 GB (peak 36.4)
     - 211
   * - Iteration 2
     - stopped at its start
     -
     -

So the memory that eco-2 saw was not a leak: the detailed router holds the
whole routed die in every iteration, as a full route does, and needs the
machine to itself (about 36 GB). Each iteration visits every worker of the
die, with or without a violation in it, so an iteration costs what a full
route's costs. Iteration 0's violations were shorts and spacing on M2 and
M3 (187 and 122 shorts, 120 and 85 end-of-line keep-outs) and 53 M1 spacing
violations; iteration 1 left 52 M1 spacing violations, 77 on M2 and 45 M2
shorts.

Cause and fix
-------------

The 347 new hold buffers were legalized into the gaps that the fillers
left, under wires of nets that the ECO did not touch. Those nets had no
guide (eco-2's fix), so their wires stood as they were over the new cells'
pins. ``flow/scripts/eco.tcl`` now also routes again every net whose wire on
M1, V1, M2 or V2 crosses a cell that the ECO placed, resized or moved (0.1 um
around it), with its guide kept.

The same repair with that change (scratch folder ``eco4``, the flow's own
extraction instead of sign-off's files, which gave the same figures)::

    eco before: setup 4.3 ps, TNS 0.0 ps, hold -33.0 ps, 25 slew misses
    eco: 349 cells placed, resized or moved; 1180 more nets cross them below M3
    eco: 1858 nets to route again
    [INFO DRT-0184] Done with 19356 vertical wires in 13 frboxes and 14029 horizontal wires in 6 frboxes.

Track assignment then laid 19,356 and 14,029 wires where eco-3's 678 nets
took 2,463 and 1,760. Its first iteration was stopped twice before it said
anything that eco-3's had not: at 8 threads it reached 38 GB at a quarter of
the die, and the run's own memory guard stopped it beside a clean build; at
6 threads it was stopped at 20% (0 violations, 31.5 GB, as eco-3 at 20%) to
give the clean build's detailed route the machine. Whether iteration 0 now
ends without violations is not known.

What it costs
-------------

Each iteration of the ECO's detailed route costs what a full route's
iteration costs, about 45 minutes at 6 threads, and needs about 36 GB, so
the stage adds one to two hours to a build and cannot run beside another
detailed route on this machine.

The ECO stage is now a stage of ``make final``, between routing and
finishing (``make eco``), so that ``make signoff`` runs it on every build.
It extracts the routed database as sign-off does (the same extraction rules
and via resistances), so it repairs what sign-off would report.
