signoff-10: release build of both outlines
==========================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` on commit de02091, in a new
release folder (``build/release/r16``), so the clone and every stage of
both outlines were built from the committed files. Against signoff-9 the
commit carries the narrowed ECO rule's DRT-1231 retry (486a270) and the
narrowed grid with M5 straps at half pitch (de02091, run ir-narrow-1);
no base stage input changed.

Base
----

The base repeats signoff-8 and signoff-9 exactly at the same thread count:
the detailed route read 30,640, 4,948, 3,936, 171, 6, 1, 1 and 0
violations (46 min, peak 37.9 GB), the ECO stage's round the same lines::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -16.5 ps, 0 slew misses
    eco: 161 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1163 nets to route again
    eco before: setup 12.1 ps, TNS 0.0 ps, hold 8.0 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged
    SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``runs/signoff.csv``'s base rows are byte-identical to signoff-8's.
Every own script passes with signoff-8's figures. The base flow took
7,433 s (6,382 s in signoff-9, which had the machine to itself; here
the grid trial of run ir-narrow-1 and a CI run shared its first hour),
its sign-off 862 s and its views 423 s.

The release bars were then run on the same build, in the clone, with an
output folder of their own (``signoff run signoff/bdec.toml --release``)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone, which holds no locked limits to
compare; CI compares them in the project's own checkout.

Narrowed block
--------------

The narrowed stages ran on this run's signed-off base netlist, with the
narrowed grid of run ir-narrow-1 (M5 straps every 2.7 um). The strip step
printed signoff-9's outline (core 317.844 um wide at 54.00%, die 0 0
321.916 165.624). The tree stage balanced 748 leaves to a 33.0 ps spread
(39.5 ps in signoff-9), and its clock route and the routing stage's global
route had no overflow, with M5 at 15.0% of its capacity (15.2% in
signoff-9). The global route read +19.8 ps setup and +10.0 ps hold
(estimates). The detailed route read 38,797, 8,930, 7,056, 420, 25, 5,
5, 1 (seven times) and 0 violations.

The ECO stage's extraction read a setup miss on two SRAM address pins of
``u_lcm``::

    eco before: setup -40.5 ps, TNS -67.6 ps, hold 0.9 ps, 0 slew misses

The path runs from ``u_lsym1``'s read data through the symbol decoder's
literal-context logic to ``u_lcm``'s address, with three long nets driven by
``BUFx3`` and ``BUFx24`` cells (slews of 148, 157 and 82 ps at their
sinks). The round's setup repair stopped at its first move::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_symbol_decoder\/_8888_/Y' and net 'net5501' at grid (154755, 74385): found route to 1 pins, expected 2
    Error: eco.tcl, 91 RSZ-0074

``eco.tcl`` means setup repair to size and swap Vt only, since a routed
net's guides no longer reach every pin, but it left buffer removal on, and
removing a buffer rebuilds its net from those guides. The base's rounds
never chose that move. The narrowed rule now runs ``eco.tcl`` through
``flow/scripts/narrow_eco.tcl``, which adds ``-skip_buffer_removal`` to
its setup repair (commit 44cfd5c); the base's rule is left as it was
built, so that no base stage input changes. Every narrowed step after the
ECO stage failed for want of a layout, and the run ended at 00:16 UTC.

Resumed narrowed flow
---------------------

The clone was moved to 44cfd5c and ``make narrow_final`` run in it; every
stage before the ECO kept by its content stamp. The round's repair then
read::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
    [INFO RSZ-0051] Resized 10 instances: 5 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 46 hold buffers.

and its detailed route read 5,207, 542, 342, 18, 9, 9 and 0 violations,
with no DRT-1231 stop. The second round found nothing to repair::

    eco before: setup 16.4 ps, TNS 0.0 ps, hold 8.8 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

The resumed ``make signoff`` of commit 44cfd5c in the same folder kept
every flow stage of both outlines by its content stamp and ran both
sign-offs, every own script and both views again. Its base sign-off gave
``SIGNOFF PASS bdec: 27 passed`` again, and every base own script and the
base views passed. Its narrowed sign-off, with ``--record``, ended::

    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bdec_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the kept-pin check, both narrowed gate-level runs (scan shift and
reset while idle), the SLVT share, the utilization and the skew at SS
passed. The session ended during the skew run at TT. The steps from the
skew at SS on were then run again by hand in the same clone with the same
commands as ``scripts/signoff.sh`` (their verdicts appended to the run's
``summary.txt``): skew at SS, TT and FF and the narrowed views passed.

The narrowed idle-power script failed::

    FAIL idle_power .../build/narrow/targets/idle_power/workload.saif annotates only 42.2% of the pins

The narrowed database keeps its names' slashes escaped (``u_lcm\/u_macro``,
run narrow-5), and the script's renaming for the SAIF reader replaced only
the slash, so every renamed cell kept a backslash that the simulated
netlist's names lost, and none of them took its activity. The script's
guard (at least 95% of pins annotated) stopped it, as it should. The
renaming now takes the escaped slash with the slash
(``scripts/targets/target.tcl``, the commit after 8a9495f); base names hold no escaped
slash and are renamed as before. With that change the script, run on this
run's narrowed layout and parasitics, read::

    PASS idle_power idle 0.957 mW is 4.8% of workload 20.042 mW (standard cells, typical), at most 15%
      workload.saif: 100.0% of pins annotated, total 49.706 mW, macros 29.665 mW
      idle.saif: 100.0% of pins annotated, total 2.632 mW, macros 1.676 mW

``runs/signoff.csv`` is this run's, base rows unchanged, with the narrowed
rows that its ``--record`` wrote.

The release bars were then run on the narrowed build in the clone, with an
output folder of their own (``signoff run signoff/bdec_narrow.toml
--release``)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bdec_narrow: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Narrowed sign-off
-----------------

A sign-off run of the narrowed layout as soon as it was written, in the
clone with its own output folder and without ``--record``, passes every
check that judges the design and the layout::

    PASS  ir           2 of 2 items passed, 1237 s
    PASS  routing      6 of 6 items passed, 1422 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bdec_narrow: run once with --record, and commit it
    SIGNOFF FAIL bdec_narrow (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``record`` fails only because that run had no ``--record`` and the
committed ``runs/signoff.csv`` holds no narrowed row; the resumed run's
narrowed sign-off writes one. The narrowed figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Narrowed, signoff-10
   * - Setup, worst of both modes
     - +16.4 ps at SS, ``u_lsym1`` read data to ``u_lcm`` address (the ECO path)
   * - Hold
     - +3.1 ps at FF (mode shift, ``s_axil_wdata[1]``), +4.2 ps at FF in
       mode func, +13.4 ps at TT, +14.6 ps at SS
   * - Static IR drop
     - VDD 0.89% (6.2 mV at ``clock_balance_236``), VSS 1.21% (8.5 mV at
       the ``u_lcm`` clock buffer); 2.27% and 2.23% in signoff-9
   * - Clock skew (sign-off's), clock slew at TT, data slew
     - 48.7 ps; 18.2 ps; 290.3 ps at SS
   * - Port-register skew
     - 35.4 ps for ``clk`` at FF (at most 62.5), 8.8 ps for ``lite_clk``
   * - Power on the workload at TT
     - 82.76 mW
   * - Cells as placed, utilization as placed
     - 74,873; 55.63% (goal at least 54%)
   * - Die
     - 53,317 um2, 321.92 um wide (goals 53,317 and 321.92)
   * - Frozen netlist, equivalence, LVS, DRC, routing, grid, gate-level
       bench, ``rtl``, mutants
     - pass (``frozen``: 0 changes to ports and logic)

The narrowed layout's picture is ``doc/layout_narrow.png`` (``make picture``
on this run's narrowed database).

Own scripts on the narrowed layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Narrowed, signoff-10
   * - SLVT share
     - 14.6% of 74,873 placed cells (LVT 16,940, RVT 46,966, SLVT 10,967)
   * - Skew over every clock pin of ``clk`` and ``lite_clk``
     - 45.6 ps at SS, 46.8 ps at TT, 48.7 ps at FF (8,279 sinks);
       ``lite_clk`` alone 17.6, 12.9 and 10.1 ps
   * - Utilization
     - 54.00% at the floorplan stage, 55.63% as placed; core 317.84 by
       161.46 um, 1.969:1
   * - Idle power
     - 4.8% (0.957 of 20.042 mW, standard cells at TT), with the renaming
       fixed as above
   * - Kept pins
     - pass: west 254, north 181, south 37, east 147 compared
   * - Scan shift through every chain, reset while idle (gate level)
     - pass
