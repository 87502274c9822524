views-4: min libraries for hold at the outputs
==============================================

``write_timing_model`` gives each output one clock-to-output arc, which
holds the latest path to that output, and a Liberty arc has one delay
table for max and min. A top that times hold at the block's outputs with
such a model reads them better than the block is: by up to 157.2 ps at FF
on the base in run views-3 (``s_axis_tready``), which the views' check only
reported.

Change
------

The model session (``scripts/views/model.tcl``) now also reads, for every
output, the arrival of the worst min path with the derates and of the worst
max path without them, rising and falling edge each, and writes a second
library of the same cell, ``bdec_MODE_CORNER_min.lib``, whose
clock-to-output tables are moved from the latter to the former. Its setup
and hold constraints equal the model's. The model's own clock-to-output
arcs now carry the late loss at both corners (before, the fast model's
carried the early loss). A top reads the pair as one model with its min
library. The views' check (``scripts/views/check.tcl``) reads the
functional model with ``read_liberty -max`` and its min library with
``-min``, counts the shift model's arcs once the top is timed, and fails on
hold at the outputs as it does on the other three checks, where it only
reported it before.

The first attempt wrote both arcs into one library. OpenSTA read both (470
clock-to-output arcs) but timed the first for max and min alike: a
``report_checks -path_delay min`` to ``m_axis_tvalid`` gave 584.9 ps, the
late arc, and the check read hold at the outputs worse than before (+20.7
to +202.2 ps against the block's derated slack). With the two libraries
read as max and min the same path gives 395.3 ps.

Run
---

``make views`` on the routed layouts of run signoff-10
(``build/release/r16``), each at 2 threads, with scratch output folders::

    make views VIEWS_ODB=.../narrow/6_final.odb VIEWS_NAME=narrow VIEWS_DIR=.../views4/narrow \
      VIEWS_RELEASE=build/release/r16 VIEWS_SIGNOFF=.../signoff/bdec_narrow NUM_CORES=2
    make views VIEWS_ODB=.../base/6_final.odb VIEWS_NAME=base VIEWS_DIR=.../views4/base \
      VIEWS_RELEASE=build/release/r16 VIEWS_SIGNOFF=.../signoff/bdec NUM_CORES=2

The model sessions' lines for the functional models::

    base     bdec_func_slow: derates added, setup 359 arcs +55.6 to +79.4 ps, hold 359 arcs +54.4 to +67.3 ps, clock to output 235 arcs +5.8 to +25.4 ps, earliest clock to output (min library) 235 arcs -293.7 to -52.9 ps
    base     bdec_func_fast: derates added, setup 359 arcs +33.0 to +45.3 ps, hold 359 arcs +32.7 to +40.4 ps, clock to output 235 arcs +2.9 to +14.8 ps, earliest clock to output (min library) 235 arcs -188.0 to -29.2 ps
    narrowed bdec_func_slow: derates added, setup 359 arcs +51.3 to +72.6 ps, hold 359 arcs +50.1 to +64.4 ps, clock to output 235 arcs +5.0 to +25.4 ps, earliest clock to output (min library) 235 arcs -325.9 to -46.6 ps
    narrowed bdec_func_fast: derates added, setup 359 arcs +30.7 to +42.5 ps, hold 359 arcs +30.4 to +38.5 ps, clock to output 235 arcs +2.5 to +15.2 ps, earliest clock to output (min library) 235 arcs -208.0 to -25.7 ps

The check's lines for hold at the outputs, base then narrowed::

    hold func at FF, 235 output ports: model minus sign-off -19.7 to -14.3 ps, mean -15.6; worst in sign-off scan_out[4] 42.7 ps, model 27.1 ps
      less the driving cell -19.7 to -14.3 ps, mean -15.6 (s_axil_rvalid); less also the mean's offset -10.9 to -6.3 ps, mean -7.5 (scan_out[3])
      model minus the block's derated slack, less the mean's offset, -13.6 to -9.0 ps, mean -9.8 (scan_out[3])
    hold func at FF, 235 output ports: model minus sign-off -19.1 to -3.9 ps, mean -12.6; worst in sign-off scan_out[4] 36.1 ps, model 21.7 ps
      less the driving cell -19.1 to -3.9 ps, mean -12.6 (s_axil_rvalid); less also the mean's offset -12.4 to -6.7 ps, mean -7.7 (m_axis_tdata[77])
      model minus the block's derated slack, less the mean's offset, -13.4 to -7.8 ps, mean -8.6 (m_axis_tdata[77])

Both targets ran through and the check passed at both corners. The inputs
and the outputs' setup read exactly as in run views-3 on the base.

.. list-table::
   :header-rows: 1

   * - Hold at FF, 235 outputs, model minus sign-off
     - Base
     - Narrowed
   * - Model alone (run views-3 on the base; the check's failing run
       below on the narrowed block)
     - +7.7 to +157.2 ps
     - +13.9 to +196.6 ps
   * - Model with its min library
     - -19.7 to -14.3 ps
     - -19.1 to -3.9 ps

The min library reads 6 to 14 ps pessimistic against the block's own
derated slack, with the mean's offset taken out. The outputs' setup reads
5 to 15 ps pessimistic in the same way with the model alone (here and in
run views-3); the cause of that common offset was not traced.

The check seen to fail
----------------------

The check was run once more on the narrowed views at FF with the model
itself given as its own min library (``VIEWS_FUNC_MIN_MODEL`` set to
``bdec_func_fast.lib``), as a top that reads the model alone would. It
failed, as it should::

    hold func at FF, 235 output ports: model minus sign-off +13.9 to +196.6 ps, mean +26.5; worst in sign-off scan_out[4] 36.1 ps, model 53.9 ps
    views: the model is more optimistic than the block's derated timing: hold at FF, 235 output ports, up to 202.2 ps (s_axis_tready)

Scope
-----

The views of run signoff-10 were built before this change and have no
min libraries; their models keep the single clock-to-output arc,
optimistic for hold at the outputs as run views-3 says. ``make views`` at
this commit and later builds the pair, and so does the release run of
``make signoff``.
