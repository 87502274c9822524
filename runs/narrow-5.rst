narrow-5: the narrowed layout's parasitics, and its first sign-off run
=====================================================================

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
