narrow-5: the narrowed layout's parasitics, and its first sign-off run
======================================================================

Scratch steps on run narrow-4's routed database (``build/narrow14``, from
signoff-6's layout), by hand, on commit 70e1bfa's scripts, while the clean
base build of run signoff-8 ran beside them at 12 threads (so at 2 to 3
threads each).

Parasitics that the timing engine could not place
-------------------------------------------------

The ECO stage's first session (``eco_extract.tcl``) on the narrowed routed
database extracted it and read the SPEF back with over a thousand warnings
before the message limit::

    [WARNING STA-1648] .../5_4_eco_before.spef line 280560, instance u_lsym1/u_macro:we_in not found.
    [WARNING STA-1648] .../5_4_eco_before.spef line 1373727, instance u_bit_unpacker/_09070_:A not found.
    eco before: setup 52.5 ps, TNS 0.0 ps, hold -54.5 ps, 0 slew misses

The same session on the base's layouts reads its SPEF with none. Cause:
the base's database keeps the synthesis hierarchy (23 module instances), so
a name such as ``u_bit_unpacker/_09070_`` resolves module by module. The
narrowed database is flat: the stripped netlist is read back with escaped
slashes (``u_bit_unpacker\/_09070_``), the form in which OpenROAD keeps a
flat netlist, and ``narrow_names.tcl`` then gives every cell and net the
base's plain name (run narrow-1), because the floorplan and tree scripts
look cells up by it. In a flat database the timing engine reads a plain
slash in a SPEF name as a step down the hierarchy, finds no such module,
and leaves the net without parasitics. The ORFS final report
(``6_report``) read its ``6_final.spef`` with the same warnings.

Probes, each one OpenROAD session on the same routed database:

.. list-table::
   :header-rows: 1

   * - Names in the database
     - Names in the SPEF
     - Warnings on reading
   * - plain (as routed)
     - plain (as written)
     - over 1,000 (message limit)
   * - plain
     - escaped by script
     - over 1,000 (``net u_lsym1\/u_macro not found``)
   * - escaped again (78,211 names)
     - escaped by script
     - none; 694 drivers unannotated (702 in a flat read of signoff-7's
       views, below; which drivers these are was not examined)
   * - escaped again
     - (netlist written)
     - ``\u_header_loader/_09070_`` in Verilog, as the base's
       ``6_final.v``; ``get_cells u_bit_unpacker/_09070_`` finds the cell

A flat read of signoff-7's base views (``bdec.v`` with
``bdec_slow.spef``, by ``read_verilog`` and ``link_design``, the way a top
would read them) places every net with no warning (702 drivers
unannotated), so the base's views need no such step.

Fix: the narrowed routing stage ends with ``narrow_escape.tcl``, which gives
the names their escaped slashes back (after the scripts that look cells up
by name have run) and writes ``5_route.odb``; the ECO stage, the final
stage and the views then work on a database in OpenROAD's own flat form.
It is part of the narrowed routing stage's stamp only, so no base stage
changes. Sign-off normalises names itself when it reads a layout.

With the names escaped, the same first ECO session reads::

    narrow_escape: 78211 instances and nets escaped
    eco before: setup 12.8 ps, TNS 0.0 ps, hold -11.3 ps, 0 slew misses

    u_lsym0/u_macro/wd_in[35] (fakeram_256x128)           -11.33 (VIOLATED)   fast corner
    u_lsym0/u_macro/wd_in[98] (fakeram_256x128)           -10.90 (VIOLATED)
    u_control.core_rst_q_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) -10.77 (VIOLATED)
    u_control.irq$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)          -6.12 (VIOLATED)   slow corner
    u_lcm/u_macro/addr_in[1] (fakeram_256x128)  setup     +12.81 (MET)

so the narrowed block needs one hold round of the ECO stage, as the base
did, and no setup repair.

First sign-off run of the narrowed layout
-----------------------------------------

``make``'s ORFS final stage (``do-finish``, ``do-gds``) on run narrow-4's
routed database as routed (plain names, no ECO round), then
``signoff run signoff/bdec_narrow.toml -D flow=build/narrow14
-D base=<signoff-6's flow folder>`` at 3 threads (85 minutes), the base
being signoff-6's build, from whose layout narrow-4 started::

    PASS  frozen       2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.006117 ns (at least 0), u_header_loader/meta_length[22]$_SDFFE_PP0P_/QN to u_control.irq$_DFF_P_/SI; 1 of 18582 endpoints miss
            fail hold/func/FF: -0.01133 ns (at least 0), u_header_loader/hl_tbl_wdata[35]$_DFF_P_/QN to u_lsym0/u_macro/wd_in[35]; 18 of 18582 endpoints miss, by 0.08807 ns in all
            (shift mode alike; TT -0.004161 ns)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        4 of 6 items passed
            fail die_area_um2: 53317 (at most 53049)
            fail die_width_um: 321.92 (at most 320.3)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bdec_narrow: run once with --record, and commit it
    SIGNOFF FAIL bdec_narrow (not signed off): 27 passed; failed: slack, goals, record

Every other check passed (placement, size, structure, design, grid,
crossings, macros, parasitics, electrical, corners, power, exceptions,
constrained, clocks, sdc, coverage, routing, bench, rtl, gatesim).

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrowed, before its ECO stage (this run)
     - Base, signed off (signoff-7)
   * - Setup, worst of both modes (SS)
     - +12.8 ps
     - +11.9 ps
   * - Hold, worst (FF)
     - -11.3 ps, 18 endpoints (SRAM write data of ``u_lsym0``/``u_lsym1``,
       ``u_control``'s reset and ``irq`` flops)
     - +6.7 ps
   * - Clock skew (sign-off); own script at SS / TT / FF
     - 36.6 ps; 39.9 / 40.0 / 39.6 ps
     - 54.7 ps; 64.5 / 53.5 / 51.1 ps
   * - Port skew; clock slew
     - 20.7 ps; 17.5 ps
     - 31.8 ps; 19.9 ps
   * - IR drop, VDD / VSS
     - 1.46% / 1.53%
     - 1.49% / 1.59%
   * - Power on the workload
     - 82.0 mW
     - 83.4 mW
   * - Placed cells; SLVT share (own script)
     - 73,683; 15.0%
     - 74,744; 14.7%
   * - Utilization, floorplan stage (own script)
     - 54.00% (55.40% as placed), core 317.84 x 161.46 um
     - 48.28%

The hold misses are the class that the ECO stage repairs, and its escaped
judgment above read the same two worst figures as sign-off (-11.33 ps at FF,
-6.12 ps at SS). The kept-pin check on the two routed layouts passes
(``make kept_pins``: west 254, north 181, south 37, east 147 pins compared).

The goals failed because ``signoff/bdec_narrow.toml`` still held the die of
the first derivation, made on signoff-3's netlist before the RTL was frozen
(core 316.224 um). The frozen netlist is 141.6 um2 larger at the floorplan
stage, and the strip step sizes the core from it (317.844 um at 54.00%), as
the specification's derivation says it should; the goals and the
derivation's table now give the frozen netlist's figures (die 321.916 x
165.624 um, 53,317.0 um2). The record error is expected of a scratch run:
the narrowed block's row is written by the recorded run of ``make signoff``.

This layout starts from signoff-6's netlist, not a signed-off one, and is a
rehearsal: the narrowed block of the release is built by ``make signoff``
from the signed-off base.
