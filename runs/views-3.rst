views-3: derates in the timing models
=====================================

The timing models of runs views-1 and views-2 held nominal delays, because
``write_timing_model`` moves the SDC's derates aside while it builds a
model, and the inputs read up to 123 ps better in them than in sign-off.
The model session now times every port after it has written the model, and
the model is rewritten with the slack that the derates take at each port.

The run made the views of the routed base of the release build of commit
b457110 (``build/release/r15``, which gives ``SIGNOFF PASS bdec: 27
passed``) with the changed scripts, at 2 threads::

    make views VIEWS_ODB=build/release/r15/src/build/flow/results/asap7/bdec/base/6_final.odb \
      VIEWS_NAME=views-3 VIEWS_DIR=build/views-3 VIEWS_RELEASE=build/release/r15 \
      VIEWS_SIGNOFF=build/release/r15/src/build/signoff/bdec NUM_CORES=2

The target ran through in 8 min 23 s at up to 1.5 GB. Each model session
took 72 to 92 s, where the same session with the script before the change
took 61 s. The manifest finds the database and the GDS among the inputs
that sign-off judged, and the mode session gives sign-off's worst setup and
hold at SS (+12.1 and +14.1 ps). A first run 18 minutes earlier, while
sign-off was still running, stopped at its record step
(``record.sh: .../report.json does not exist``). Its models are the same
as this run's byte for byte.

Change
------

The model session writes the nominal model into its work folder and then
reads every port's worst setup and hold slack from the port pin three
times: with the derates, after ``unset_timing_derate``, and with the derates
and sign-off's driving cells read back. The AXI4-Lite port budgets move to
``clk`` for this, as in the check, since the model SDC has no ``lite_clk``.
The slacks go to ``bdec_MODE_CORNER.slacks``. A short loop then copies the
model and adds each port's loss to its setup and hold constraints and to its
clock-to-output delays, the late loss in the slow model and the early loss,
subtracted, in the fast one. A loss below zero is not applied. The nominal
model of the ``func`` session at SS equals, byte for byte, the model that
the script before the change writes from the same database.

The session's own lines::

    bdec_func_slow: derates added, setup 359 arcs +55.6 to +79.4 ps, hold 359 arcs +54.4 to +67.3 ps, clock to output 235 arcs +5.8 to +25.4 ps
    bdec_func_fast: derates added, setup 359 arcs +33.0 to +45.3 ps, hold 359 arcs +32.7 to +40.4 ps, clock to output 235 arcs -12.9 to -2.8 ps
    bdec_shift_slow: derates added, setup 359 arcs +55.6 to +79.0 ps, hold 359 arcs +54.3 to +67.2 ps, clock to output 235 arcs +5.8 to +25.4 ps
    bdec_shift_fast: derates added, setup 359 arcs +33.1 to +45.3 ps, hold 359 arcs +32.9 to +40.5 ps, clock to output 235 arcs -12.8 to -2.7 ps

A comparison of every table of the four models with its nominal one (by
hand, outside the target) found no constraint smaller than the nominal one,
every slow clock-to-output table later and every fast one earlier, each
table moved by one amount, and the slew and clock-tree-path tables
unchanged.

The check's top now sets the block instance's cell delay derate to 1.0, so
that the top's own 5% does not fall on the models' arcs a second time.
The check's top was timed with the shift model, the last library read that
holds the cell, where it was meant to time the functional one. With nominal models the two differ by 0.1 ps at most.
The derated models carry each mode's own losses, which put them up to
0.5 ps apart at the AXI4-Lite inputs, so the check now reads the shift
model first.

Against sign-off
----------------

The check takes out two things that the models leave to the top. The first
is the driving cell, from the model session's slacks with and without it.
The second is the offset of the mean clock arrival. The top counts the
budgets from the mean (537.9 ps at SS, 325.8 ps at FF), while the block
counts from one register's late arrival for max and its early arrival for
min. The ``.latency`` files now give those, at SS::

    reference u_command_decoder/u_command_queue/entry[0][13]$_DFFE_PP_/CLK: early 526.0 ps, late 548.3 ps
    reference u_regs.write_base[16]$_DFFE_PP_/CLK: early 535.3 ps, late 555.4 ps

At FF the two registers read 317.0 and 327.5 ps, and 321.1 and 330.6 ps.
The check's lines::

    setup func at SS, 160 input ports: model minus sign-off -191.4 to +58.8 ps, mean +19.2; worst in sign-off core_rst_n 35.4 ps, model 61.1 ps
      less the driving cell -202.0 to +45.4 ps, mean +6.5 (scan_in[0]); less also the mean's offset -219.5 to +35.0 ps, mean -4.1 (scan_in[0])
      model minus the block's derated slack, less the mean's offset, +0.0 to +0.0 ps, mean +0.0 (m_axi_rdata[105])
    setup func at SS, 235 output ports: model minus sign-off -31.7 to -10.3 ps, mean -25.0; worst in sign-off m_axis_tvalid 70.7 ps, model 51.3 ps
      less the driving cell -31.7 to -15.4 ps, mean -25.0 (s_axis_tready); less also the mean's offset -15.2 to -5.0 ps, mean -13.4 (s_axis_tready)
      model minus the block's derated slack, less the mean's offset, -15.2 to -5.0 ps, mean -13.4 (s_axis_tready)
    hold func at FF, 324 input ports: model minus sign-off -45.5 to +6.1 ps, mean +1.7; worst in sign-off scan_in[15] 6.4 ps, model 9.9 ps
      less the driving cell -44.7 to +6.1 ps, mean +3.2 (s_axis_tdata[56]); less also the mean's offset -49.4 to -2.7 ps, mean -5.3 (s_axis_tdata[56])
      model minus the block's derated slack, less the mean's offset, -0.0 to +0.0 ps, mean +0.0 (s_axis_tdata[43])
    hold func at FF, 235 output ports: model minus sign-off +7.7 to +157.2 ps, mean +17.1; worst in sign-off scan_out[4] 42.7 ps, model 55.6 ps
      less the driving cell +8.7 to +157.2 ps, mean +17.0 (s_axis_tready); less also the mean's offset +17.4 to +166.0 ps, mean +25.2 (s_axis_tready)
      model minus the block's derated slack, less the mean's offset, +14.8 to +163.2 ps, mean +22.9 (s_axis_tready)

Before means the same database's nominal models, timed by the check as it
stood, which derated the block's arcs by the top's 5% and timed the shift
models. A positive difference means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Check
     - Ports
     - Model minus sign-off, before
     - After
     - After, less the driving cell and the mean's offset
   * - Setup at SS
     - 160 inputs
     - -118.1 to +122.5 ps, mean +82.4
     - -191.4 to +58.8 ps, mean +19.2
     - -219.5 to +35.0 ps, mean -4.1
   * - Setup at SS
     - 235 outputs
     - -60.2 to -37.9 ps, mean -53.2
     - -31.7 to -10.3 ps, mean -25.0
     - -15.2 to -5.0 ps, mean -13.4
   * - Hold at FF
     - 324 inputs
     - -8.9 to +42.3 ps, mean +38.0
     - -45.5 to +6.1 ps, mean +1.7
     - -49.4 to -2.7 ps, mean -5.3
   * - Hold at FF
     - 235 outputs
     - -8.9 to +133.1 ps, mean +0.0
     - +7.7 to +157.2 ps, mean +17.1
     - +17.4 to +166.0 ps, mean +25.2

At the inputs for setup the driving cell accounts for 8.1 to 33.2 ps (mean
12.6 ps) and the mean's offset for 10.4 ps (17.5 ps on the AXI4-Lite
port). With both taken out, 152 of the 160 inputs lie within 5 ps below
sign-off and none above it but ``scan_in[0]``. Its first flop is on
``lite_clk``, whose setup uncertainty is 35 ps larger than that of ``clk``,
and the models time it on ``clk``. Of the seven inputs further below, six
are on the AXI4-Lite port (65 to 219.5 ps below) and one is
``m_axi_aresetn`` (6.5 ps). Sign-off's figure for an input is the worst of
the endpoints whose worst path starts at it, so it can miss the input's own
worst path. ``s_axil_araddr[11]`` and ``s_axil_arvalid`` have more than
1 ns of slack. At FF the inputs lie 2.7 ps or more below sign-off, because
sign-off chooses its reference registers at each corner
(``u_dict_port/slot_data[3][72]`` at FF) and the views' SDC takes those of
the slow corner.

The outputs read 5.0 to 15.2 ps worse for setup than the block's own
derated timing, so the slow model's clock-to-output arcs are pessimistic by
that much. The cause was not traced.

Hold at the outputs reads 17.1 ps more optimistic than before on the mean.
The fast model's clock-to-output arcs hold the latest path at FF, less the
early loss, and the earliest change at ``s_axis_tready`` and
``m_axis_tvalid`` comes from a much shorter path than the latest. Before,
the top's 5% on the whole arc (about 31 ps at FF) hid most of that. The
integration notes keep the hold budget for the outputs.

The check's bound
-----------------

With the mean's offset taken out, the check fails if any port reads better
in the model than in the block's own derated timing by more than 0.5 ps,
except hold at the outputs, which it reports only. Here the bound holds at
0.0 ps. On the nominal models of the same run it fails::

    views: the model is more optimistic than the block's derated timing: setup at SS, 160 input ports, up to 74.2 ps (core_rst_n); setup at SS, 11 output ports, up to 15.7 ps (s_axis_tready)
    views: the model is more optimistic than the block's derated timing: hold at FF, 324 input ports, up to 40.4 ps (scan_in[14])

Not checked
-----------

* The shift models got their own losses and their arcs were counted, but
  they were not compared with sign-off's ``shift`` timing.
* The check compares setup at SS and hold at FF only. Hold at SS with the
  slow model and setup at FF with the fast model, which the models leave
  optimistic at the outputs, were not compared.
* The cause of the slow model's 5 to 15 ps of pessimism at the outputs was
  not traced.
* No top other than the check's own read the derated models.
* The narrowed block's views were not built.
* The scripts were first tried on the same build's clock-tree database with
  placement parasitics, outside the target. None of those figures are used
  here.
* Paths through the SRAMs rest on their typical-only views, so every model
  figure that touches them is an estimate.
