views-2: hand-off views of the signoff-7 base
=============================================

The views of the signed-off base were built by ``make views`` as the last
base step of run signoff-7 (commit 776ff32, ``build/release/r13``, 730 s at
10 threads), into ``build/release/r13/src/build/views/base``. They are read
here in place, and the integration notes now take their figures from them in
place of the signoff-3 views of run views-1. No OpenROAD session, make
target or sign-off run was started for this record. The figures come from
the views' own reports and session logs, from the arcs of the four timing
models, read with short throwaway commands, and from sign-off's timing
tables of run signoff-7.

Against the flow and sign-off
-----------------------------

``bdec.v`` and ``bdec.gds`` equal the flow's ``6_final.v`` and
``6_final.gds`` byte for byte. The SPEF (76,329 nets) equals the flow's
``6_final.spef`` below the date line and sign-off's ``SS.spef`` below the
header, where sign-off's file has ``*DIVIDER |`` and the views' file has
``*DIVIDER /``. The manifest finds the database and the GDS among the inputs
that sign-off judged, and every checksum in it still matches its file.

The sessions' logs against sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (run signoff-7)
     - Views session
   * - Setup at SS, ``func``
     - +11.9 ps
     - +11.9 ps (mode session)
   * - Hold at SS, ``func``
     - +20.5 ps
     - +20.5 ps (mode session)
   * - Setup at SS, ``shift``
     - +4343.6 ps
     - +4343.6 ps (mode session)
   * - Hold at SS, ``shift``
     - +20.5 ps
     - +20.5 ps (mode session)
   * - Hold at FF, ``func``
     - +6.7 ps (``s_axis_tdata[40]``)
     - +3.7 ps (model session)

In run views-1 the worst hold at FF was an internal path, and the model
session matched it. In signoff-7 it is a port path, and the model sessions
drop the input driving cells, so the two need not agree. The session prints
only its worst slack, so its path is not known.

Read back
---------

The check reports of the two corners::

    abstract: 359.608 x 165.624 um, 619 signal pins, the netlist's ports exactly
      north 181 pins: m_axi_araddr m_axi_arburst m_axi_aresetn m_axi_arlen ...
    bdec_func_slow: arcs 359 setup, 359 hold, 235 clock to output, 0 input to output
    setup func at SS, 160 input ports: model minus sign-off -117.9 to +123.4 ps, mean +83.2;
      worst in sign-off core_rst_n 34.2 ps, model 135.0 ps
    setup func at SS, 235 output ports: model minus sign-off -60.3 to -38.8 ps, mean -53.9;
      worst in sign-off m_axis_tvalid 71.7 ps, model 23.3 ps
    hold func at FF, 324 input ports: model minus sign-off -9.0 to +43.3 ps, mean +38.1;
      worst in sign-off s_axis_tdata[40] 6.7 ps, model 46.6 ps
    hold func at FF, 235 output ports: model minus sign-off -8.9 to +132.1 ps, mean +0.1;
      worst in sign-off scan_out[4] 43.0 ps, model 39.1 ps

The west, east and south edges keep 254, 147 and 37 pins. A count of the
pins in ``bdec.lef`` by edge gives the same. The extra setup and hold arc
is ``m_axi_aresetn``. Seventeen outputs that the design ties constant and
six inputs that it does not read have no arc, and ``scan_en`` has none
because each mode holds it. The shift models differ from the functional
ones only in the falling clock-tree-path values of ``clk``, by less than
0.2 ps.

The port-by-port comparison was recomputed from the models' arcs, the
check's own top SDC and sign-off's timing tables. It gives the check's
ranges and means exactly and names the ports at their ends. The two inputs
below zero for setup are ``s_axil_araddr[11]`` (sign-off 1,136.6 ps, model
1,018.6 ps) and ``s_axil_arvalid`` (1,153.1 ps, 1,040.4 ps). Sign-off's
figure for an input is the worst of the endpoints whose worst path starts
at it, so it can miss that input's own worst path. That was not traced.
For hold at FF the scan inputs read 35.2 to 43.3 ps better in the models
than in sign-off, where their worst is +26.2 ps (``scan_in[13]``).

Figures
-------

Setup arcs are given as the latest arrival and hold arcs as the time until
which the input must hold, both in ps from the ``clk`` edge at the pin and
the worse of rise and fall. Clock-to-output is at 5 fF.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-1 (signoff-3)
     - signoff-7 views
   * - Signal pins in all, and on the north edge
     - 618, 180
     - 619, 181
   * - Mean clock arrival at SS (earliest, latest)
     - 495.8 ps (458.6, 564.2) over 8,343 pins
     - 538.2 ps (512.8, 577.1) over 8,279 pins
   * - Mean clock arrival at FF (earliest, latest)
     - 301.5 ps (280.9, 368.8)
     - 326.3 ps (311.7, 362.9)
   * - Sign-off's mean clock arrival at SS
     - 529.9 ps
     - 571.8 ps
   * - ``clk`` clock-tree-path arcs, rising, SS and FF
     - 452.9 to 574.7 ps, 277.7 to 374.2 ps
     - 500.1 to 585.5 ps, 306.4 to 366.9 ps
   * - ``lite_clk_en`` at SS, at FF
     - +163.6 and +219.5, +122.8 and +148.9
     - +205.2 and +263.2, +144.0 and +170.5
   * - ``core_rst_n`` at SS, at FF
     - +146.8 and +315.3, +112.9 and +215.6
     - +88.2 and +413.8, +71.7 and +264.0
   * - ``m_axi_aresetn`` at SS, at FF
     - not in the netlist
     - +111.0 and +415.6, +97.8 and +261.7
   * - ``scan_in[*]``, worst bit, at SS, at FF
     - +277.5 and +449.7, +175.1 and +268.6
     - +256.3 and +442.2, +193.7 and +255.2
   * - ``m_axis_*`` clock to output, latest bit, SS and FF
     - 1,014.6 ps, 625.4 ps
     - 1,070.6 ps, 630.0 ps (``m_axis_tvalid``)
   * - Setup at SS, inputs, model minus sign-off
     - -37.7 to +116.9 ps, mean +79.5 ps
     - -117.9 to +123.4 ps, mean +83.2 ps
   * - Setup at SS, outputs, model minus sign-off
     - -57.6 to -32.7 ps, mean -51.2 ps
     - -60.3 to -38.8 ps, mean -53.9 ps
   * - Hold at FF, inputs, model minus sign-off
     - -2.0 to +40.6 ps, mean +34.4 ps
     - -9.0 to +43.3 ps, mean +38.1 ps
   * - Hold at FF, outputs, model minus sign-off
     - -7.8 to +165.5 ps, mean +1.7 ps
     - -8.9 to +132.1 ps, mean +0.1 ps
   * - Worst scan input hold in sign-off
     - -6.0 ps at FF, -8.6 ps at SS
     - +26.2 ps at FF, +32.0 ps at SS

Sign-off's mean counts only the flops on ``clk`` and includes the input
``BUFx4``, where the views' mean counts every register and SRAM clock pin
with no driver, so the two are not the same measure.

Not checked
-----------

* No session was run again. Every figure is read from the files that
  ``make views`` wrote in run signoff-7, or computed from them.
* The path behind the model session's +3.7 ps at FF, and the cause of the
  two pessimistic AXI4-Lite inputs, were not traced.
* The GDS was compared with the flow's file only. It was not opened,
  streamed again or merged into a top, and the abstract was not placed in a
  top's floorplan.
* No flat timing of a top with ``bdec.v`` and the SPEF was run, so the
  divider in the SPEF header was not tried in another reader.
* The shift models were compared with the functional ones but not timed in
  a top.
* The record's ``summary.txt`` was copied while ``make views`` ran, so it
  ends at that step. The release folder's summary goes on to the narrowed
  steps, which failed for want of a narrowed layout (run signoff-7).
* Paths through the SRAMs rest on their typical-only views, so every model
  figure that touches them is an estimate.
