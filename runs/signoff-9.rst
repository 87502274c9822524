signoff-9: the release build on a new machine
=============================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` on commit b457110, in a new
release folder (``build/release/r15``) on a machine whose build folder
started empty, so the clone and every stage were built from the committed
files. Against signoff-8 the run carries one change: the narrowed block's
stages up to its global route start when the base flow ends and go on
beside the base's sign-off, own scripts and views, while its detailed
route still waits for every base step.

Base
----

The base repeats signoff-8 exactly at the same thread count. The detailed
route's iterations read 30,640 and 4,948 violations and end at 0, the ECO
stage's round reads the same lines, and ``runs/signoff.csv`` is
byte-identical to signoff-8's::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -16.5 ps, 0 slew misses
    [INFO RSZ-0046] Found 141 endpoints with hold violations.
    eco: 161 cells placed, resized or moved; 644 more nets cross them below M3
    eco: 1163 nets to route again
    [INFO DRT-0199]   Number of violations = 5099.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco before: setup 12.1 ps, TNS 0.0 ps, hold 8.0 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged
    SIGNOFF PASS bdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own script passes with signoff-8's figures (skew 62.2 / 51.2 /
50.2 ps, SLVT 14.7% of 74,732 cells, utilization 48.28%, idle power 5.2%,
throughput 0.6098, scan shift through 16 chains, reset runs). This machine
is faster: the base flow took 1 h 46 min against 4 h 6 min, its detailed
route 39 min against 95 (peak 37.8 GB).

.. list-table::
   :header-rows: 1

   * - Step
     - signoff-8
     - signoff-9
   * - Base flow, RTL to GDS
     - 14,755 s
     - 6,382 s
   * - Base detailed route
     - 95 min
     - 39 min
   * - Base sign-off
     - 1,475 s
     - 993 s
   * - Base views
     - 608 s
     - 368 s

Narrowed block
--------------

The narrowed stages ran on this run's signed-off base netlist. The strip
step printed the same outline as runs narrow-4 and narrow-5::

    narrow_strip: narrowed core 317.844 um wide at 54.00% (53.01% for the stripped netlist), strip 37.692 um
    narrow_strip: die 0 0 321.916 165.624, core 2.052 2.160 319.896 163.620

The tree stage read +42.9 ps setup and +7.2 ps hold, and the routing
stage's global route +31.7 ps and +9.8 ps (estimates, both with no
overflow). The detailed route read 37,373, 7,178, 5,868, 336, 132, 45, 23,
5, 2, 2, 1, 1 and 0 violations in 54 min (peak 35.9 GB). Its extraction
then read a setup miss on two endpoints that the global route had not
shown::

    eco before: setup -26.4 ps, TNS -35.2 ps, hold -8.6 ps, 0 slew misses
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: 150 cells placed, resized or moved; 669 more nets cross them below M3
    eco: 1499 nets to route again

The round's detailed route stopped in its third iteration on a pin of a
net that the round had not touched::

    [ERROR DRT-1231] Pin u_bit_unpacker\/line\[1\]\[112\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 263 DRT-1231

so the narrowed flow failed, and every narrowed step after it failed for
want of a layout. The flow notes of the sign-off command's closing
section describe the same stop on a routed block and its cure: route the
nets on such pins again as well. The narrowed ECO rule now does that
(commit 486a270, ``flow/scripts/eco_access.tcl``): a round that stops on
DRT-1231 runs again with the net on the named pin routed too, up to three
times, each adding the pin that stopped the try before. The base's rule
is unchanged, since its route has not met the stop and its stage inputs
stay those of the signed-off base.

The narrowed flow was then resumed in the same clone, moved to 486a270
(``make narrow_final``; every stage before the ECO kept by its content
stamp). The first try stopped at the same pin, as expected of a repeatable
route, and the second routed clean::

    eco_access: net u_bit_unpacker\/_00587_ on pin u_bit_unpacker\/line\[1\]\[112\]$_DFFE_PP_/SI routed again
    detailed route: 8,815, 895, 560, 28, 3, 2, 2, 8, 0 violations
    round 2: eco before: setup 10.2 ps, TNS 0.0 ps, hold 8.5 ps, 0 slew misses
    eco: nothing to repair, the routed database goes on unchanged

The resumed ``make signoff`` of commit 486a270 in the same folder keeps
every flow stage by its content stamp and runs both sign-offs, the own
scripts and the views again. At the time of this record it has not ended.

Narrowed sign-off
-----------------

A sign-off run of the narrowed layout as soon as it was written
(``signoff run signoff/bdec_narrow.toml`` in the release clone, with its own
output folder, beside the resumed run) passes slack, corners, frozen,
equivalence, LVS, routing, electrical, clocks, the constraints, the gate-level
bench and ``rtl``, and fails static IR drop on both rails::

    FAIL  ir           0 of 2 items passed, 1303 s
            fail drop/VDD: 2.2687 % (at most 2), 15.9 mV at clock_balance_203 (208.386, 72.63)
            fail drop/VSS: 2.2287 % (at most 2), 15.6 mV at clock_balance_352 (208.386, 72.36)

The run ends::

    SIGNOFF FAIL bdec_narrow (not signed off): 27 passed; failed: ir, record; not applicable: lock, antenna, rebuilt, levels, faults

with DRC, the goals (die area, 54.00% utilization) and the mutant check
among the passes. ``record`` fails because that run had no ``--record`` and
``runs/signoff.csv`` holds no narrowed row yet; the resumed release run
records one. In the resumed run the base sign-off again gave ``SIGNOFF PASS
bdec: 27 passed`` (1,039 s); its narrowed sign-off, own scripts and views
had not ended when this record was written, and no figure here comes from
them.

The average drop is 2.9 mV on each rail, and only 12 pins of the whole
block lie below 2%. They form two spots, both in the 20 um channel
between ``u_hist0`` (east edge at x 205.8 um) and ``u_hist1`` (west edge at
x 225.8 um). At each, four ``BUFx12`` clock cells stand in two rows at a row
end beside a bank: ``clock_balance_203``, ``clock_balance_201``,
``clock_balance_55`` and the tree's ``clkbuf_1_1_0_clk_ce`` at x 208.0 to
209.7 um, y 72.4 to 72.9 um, and ``clock_balance_183``, ``186``, ``320`` and
``395`` at x 221.9 to 223.7 um, y 31.9 to 32.4 um. Both banks face the
channel with their pins, so the tree's balancing buffers for their clock
pins gather there, and each cluster draws a clock buffer's current every
cycle from a rail stub that is fed from one side only. The rehearsal on
signoff-6's layout read 1.53% and 1.46% (run narrow-5), where the same
cells were spread. The miss stands in ``signoff/pending``.

The fix belongs to the narrowed block alone, so that no base stage input
changes. Either the channel between the history banks gets straps of its
own in the narrowed floorplan, or the narrowed ECO stage spreads such
clusters of clock drivers before it routes. Neither is built yet.
