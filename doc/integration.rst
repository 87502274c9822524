Integration notes
=================

These notes cover what the chip top must provide around Quarto-BDEC, what it
can assume of the block, and how it uses the views that we hand over.
Each figure names the run that gave it. Runs before signoff-12 measured the
layouts of the netlist before commit 6317075, whose two RTL mends moved the
layout, so their port timings are of that layout and are measured again on
the views of each new build.

Views
-----

``make views`` writes the views of one routed database into
``build/views/NAME``. ``VIEWS_ODB`` names the database (by default the base
build's ``6_final.odb``, with the ``6_final.gds`` beside it), so the narrowed
outline's views come from the same target. Every OpenROAD step runs in a
session of its own, and each script stops with an error when one of its
inputs is missing.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Used at the top for
   * - Layout
     - ``bdec.gds``
     - the flow's GDS of that database, copied
     - the chip's GDS merge
   * - Abstract
     - ``bdec.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - placement and routing. Every layer up to M9 is blocked over the
       whole block, and the supply pins are the M9 straps
   * - Netlist
     - ``bdec.v``, ``bdec_power.v`` (with supply pins)
     - ``write_verilog`` without taps, end caps and fillers
     - the chip netlist, gate-level simulation, LVS
   * - Parasitics
     - ``bdec_slow.spef``, ``bdec_fast.spef``
     - extracted in the views' own session with the platform's rules and via
       resistances
     - flat timing of the chip with ``bdec.v``
   * - Constraints
     - ``bdec_func.sdc``, ``bdec_shift.sdc``
     - the block's SDC in each mode, written back on the routed block, so
       that every port budget names its reference register. Times are in
       ps and loads in fF, the kit's units
     - timing the block alone, and the port budgets
   * - Timing models
     - ``bdec_func_slow.lib``, ``bdec_func_fast.lib``,
       ``bdec_shift_slow.lib``, ``bdec_shift_fast.lib``, each with its min
       library ``bdec_MODE_CORNER_min.lib``
     - ``write_timing_model``, one corner a session, with the block's
       derates added port by port; the min library's clock-to-output arcs
       moved to the earliest path
     - the top's timing with the block as one cell, each model read with its
       min library (``read_liberty -max`` and ``-min`` in OpenSTA)
   * - Sign-off record
     - ``record/``
     - the run summary, the sign-off log's verdicts and figures,
       ``runs/signoff.csv``, and a manifest of checksums
     - the base outline's record

The kit has one set of extraction rules for every corner, so the slow and
the fast SPEF are one extraction. We extract it rather than take the flow's
file, so that it belongs to the database that the views come from, which for
an ECO need not have a SPEF. On the signed-off base of run signoff-7 it
equals the flow's ``6_final.spef`` and sign-off's extraction apart from the
header, and the mode sessions reproduce sign-off's worst setup and hold at
SS in both modes to 0.1 ps. Sign-off's worst hold at FF (+6.7 ps) starts at
the port ``s_axis_tdata[40]``. The model sessions time the ports without
their driving cells, and the functional one at FF reads +3.7 ps, on a path
that its log does not name. The manifest says whether sign-off judged the
same database and GDS, and for run signoff-7 it finds both.

The figures below come from the views of the signed-off base, which
``make views`` built in run signoff-7 on the frozen netlist (read in run
views-2). Figures that rest on the SRAMs' typical-only views are estimates.

Pins
----

Every signal pin lies on the outline (run signoff-7):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - West
     - 254
     - ``s_axis_*``, ``s_axil_*``, ``lite_rst_n``
   * - North
     - 181
     - ``m_axi_ar*``, ``m_axi_r*``, ``m_axi_aresetn``
   * - East
     - 147
     - ``m_axis_*``
   * - South
     - 37
     - ``clk``, ``core_rst_n``, ``lite_clk_en``, ``irq``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

In the narrowed outline only the east pins move, in the same order and
spacing.

Clocks
------

* ``clk`` enters on the south edge. The block's tree starts at that pin, and
  the port budgets count from the mean clock arrival at the port registers,
  so the top balances its own registers against that arrival.
* The views carry the tree. The models' clock-to-output and setup and hold
  arcs include the insertion delay from the ``clk`` pin, and the pin has
  minimum and maximum clock-tree-path arcs that a tree builder reads as the
  block's insertion delay. Measured from the pin with no driver ahead of
  it (run signoff-7):

  .. list-table::
     :header-rows: 1

     * - Corner
       - Mean arrival at the 8,279 register and SRAM clock pins
       - Earliest
       - Latest
       - Clock-tree-path arcs, rising, minimum and maximum
     * - SS
       - 538.2 ps
       - 512.8 ps
       - 577.1 ps
       - 500.1 and 585.5 ps
     * - FF
       - 326.3 ps
       - 311.7 ps
       - 362.9 ps
       - 306.4 and 366.9 ps

  Sign-off's mean at SS, 571.8 ps (run signoff-7), includes the ``BUFx4``
  that its SDC puts ahead of every input, and it is taken over the flops on
  ``clk`` alone, without the SRAMs and the registers on ``lite_clk``. At the
  top that stage is the top's own last clock buffer, which the top's timing
  counts itself.
* ``lite_clk_en`` must be high in exactly those ``clk`` cycles that end with
  an AXI4-Lite clock edge (every second cycle for a 400 MHz ``lite_clk``).
  The block gates ``clk`` with it in ``u_lite_clock_gate`` and the AXI4-Lite
  ports are sampled and launched on that gated clock. The AXI4-Lite master at
  the top must run on the same phase, because the block cannot see it.
* ``lite_clk_en`` is the gate's enable, timed against ``clk`` at the pin
  with half a period of budget. In the models it may arrive up to 205.2 ps
  after the ``clk`` edge at the pin at SS and must hold until 263.2 ps after
  it (144.0 and 170.5 ps at FF, run signoff-7).
* A clock generated inside a block has no pin in a timing model, so the
  models time the AXI4-Lite ports against ``clk`` at the pin. The block
  takes and launches them only at edges where ``lite_clk_en`` was high, so
  the top gives paths between its AXI4-Lite master on ``lite_clk`` and these
  pins two ``clk`` cycles for setup and the normal edge for hold
  (``set_multicycle_path 2 -setup`` and ``1 -hold``, ``-end`` toward the
  block and ``-start`` away from it). The views' own check (run signoff-7)
  gives the same effect with input and output delays 1,215 ps smaller, one
  ``clk`` period less the 35 ps by which the AXI4-Lite setup uncertainty is
  larger.
* No clock is asynchronous to ``clk``. The block has no synchronizers.

Timing models
-------------

Each model holds the block's delays at its corner with the block's own
derates folded in (5%, and 10% on the SRAMs). ``write_timing_model`` sets
the SDC's derates aside, so the model session times every port in the
mode's constraints without the driving cells, once with the derates and
once without, and adds the slack that the derates take at a port to that
port's arcs. The session writes these slacks to ``bdec_MODE_CORNER.slacks``
beside the model. A Liberty arc has one delay table for max and min, and
``write_timing_model`` gives each output's arc its latest path, so each
mode and corner has two libraries of the same cell ``bdec``: the model,
whose clock-to-output arcs carry the latest path with the setup slack lost,
and its min library, whose clock-to-output arcs are moved to the block's
derated earliest path to that output, rising and falling edge each on its
own (run views-4). Their constraints are the same:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow model
     - Fast model
   * - Setup constraint at an input
     - larger by the setup slack lost at SS
     - larger by the setup slack lost at FF
   * - Hold constraint at an input
     - larger by the hold slack lost at SS
     - larger by the hold slack lost at FF
   * - Clock to output, model
     - later by the setup slack lost at SS
     - later by the setup slack lost at FF
   * - Clock to output, min library
     - the derated earliest path at SS
     - the derated earliest path at FF
   * - Added in run views-4, functional models of the narrowed block
     - setup +51.3 to +72.6 ps, hold +50.1 to +64.4 ps, clock to output
       +5.0 to +25.4 ps; min library -325.9 to -46.6 ps
     - setup +30.7 to +42.5 ps, hold +30.4 to +38.5 ps, clock to output
       +2.5 to +15.2 ps; min library -208.0 to -25.7 ps

A loss below zero is not applied, so no arc is less pessimistic than its
nominal value. The top uses the models as follows:

* Each model is read with its min library (OpenSTA: ``read_liberty -max
  bdec_func_fast.lib`` and ``read_liberty -min bdec_func_fast_min.lib``;
  other timers take the second as the first's min library). Read alone, a
  model's clock-to-output arcs hold the latest path and are optimistic for
  hold at the outputs, by up to 202 ps at FF on the narrowed block (run
  views-4). OpenSTA does not serve two arcs between the same pins in one
  library: it times the first for both max and min (run views-4).
* The block's arcs hold its derates already, so the top's own derates must
  not fall on the block's instance. The top sets the instance's cell delay
  derate to 1.0, early and late (``set_timing_derate -cell_delay``).
* The inputs have no driving cell, the clock included. The top's own driver
  counts itself.

Two differences from sign-off remain, and each is optimistic in places:

* The block's budgets count from one register's clock arrival, its late
  arrival for max and its early arrival for min, where the top counts from
  the mean arrival. The ``.latency`` file names the register and gives both
  arrivals. In run views-3 the late arrival at SS was 10.4 ps after the
  mean (17.5 ps for the AXI4-Lite ports) and the early one at FF 8.8 ps
  before it (4.7 ps). The inputs thus read that much better in the models
  for setup at SS and hold at FF, and the outputs that much worse.
* The first flop of scan chain 0 is on ``lite_clk``, whose setup
  uncertainty is 35 ps larger than that of ``clk``. The models time it on
  ``clk``, so ``scan_in[0]`` reads 35 ps better for setup.

Timed in a top of its own and compared port by port with sign-off, the
models' slacks differ from sign-off's as below (run views-4, on the routed
base of run signoff-10, with each model's min library; the inputs and the
outputs' setup read exactly as in run views-3). A positive
difference means that the model is optimistic. The last column takes out
what the models leave to the top, the driving cell and the mean's offset.

.. list-table::
   :header-rows: 1

   * - Check
     - Ports
     - Model minus sign-off
     - Less the driving cell and the mean's offset
   * - Setup at SS
     - 160 inputs
     - -191.4 to +58.8 ps, mean +19.2 ps
     - -219.5 to +35.0 ps, mean -4.1 ps
   * - Setup at SS
     - 235 outputs
     - -31.7 to -10.3 ps, mean -25.0 ps
     - -15.2 to -5.0 ps, mean -13.4 ps
   * - Hold at FF
     - 324 inputs
     - -45.5 to +6.1 ps, mean +1.7 ps
     - -49.4 to -2.7 ps, mean -5.3 ps
   * - Hold at FF
     - 235 outputs
     - -19.7 to -14.3 ps, mean -15.6 ps (+7.7 to +157.2 ps with the
       model alone, run views-3)
     - -10.9 to -6.3 ps, mean -7.5 ps

With the driving cell and the mean's offset taken out, no output reads
better in the models than in sign-off, and no input except ``scan_in[0]``.
The narrowed block's views read alike: hold at its outputs at FF -19.1 to
-3.9 ps against sign-off, -12.4 to -6.7 ps with the driving cell and the
mean's offset taken out (run views-4). The AXI4-Lite inputs
at the low end (``s_axil_araddr[11]`` and ``s_axil_arvalid``) have more
than 1 ns of slack. Sign-off's figure for an input is the worst of the
endpoints whose worst path starts at it, so it can miss the input's own
worst path and make the model look pessimistic there.

The views of the current layouts (run signoff-13, before the driving cell
and the mean's offset are taken out) read as follows. Base:
setup at SS -197.7 to +58.5 ps at the inputs and -27.8 to -10.6 ps at the
outputs; hold at FF -45.0 to +5.8 ps at the inputs and -18.8 to -12.3 ps
at the outputs. Narrowed: setup -188.0 to +55.0 and -35.0 to -9.4 ps;
hold -35.1 to +5.3 and -17.0 to -2.7 ps.

The arc figures given above under Clocks, and under Resets and Scan below,
come from the signoff-7 views, written before the derates were folded in.
The derated models' setup and hold constraints at those pins are larger by
the losses above.

The top must still keep to the specification's port budget at every port,
since sign-off has proved the block's side of each budget, and it must not
spend slack that the models show beyond the budget.

Resets
------

* ``core_rst_n``, ``lite_rst_n`` and ``m_axi_aresetn`` are synchronous,
  active low, and must each be held for at least two cycles of their own
  clock.
* ``core_rst_n`` has half a ``clk`` period of budget, ``lite_rst_n`` the
  AXI4-Lite budget and ``m_axi_aresetn`` the dictionary request budget, each
  from the mean clock arrival. The models time ``core_rst_n`` and
  ``m_axi_aresetn`` from the ``clk`` edge at the pin (run signoff-7):

  .. list-table::
     :header-rows: 1

     * - Pin
       - Latest arrival, SS
       - Held until, SS
       - Latest arrival, FF
       - Held until, FF
     * - ``core_rst_n``
       - 88.2 ps
       - 413.8 ps
       - 71.7 ps
       - 264.0 ps
     * - ``m_axi_aresetn``
       - 111.0 ps
       - 415.6 ps
       - 97.8 ps
       - 261.7 ps

* ``m_axi_aresetn`` must be driven by the reset of the shared dictionary
  memory, because it alone clears the count of dictionary beats owed and the
  AR request register. The engine's two resets may then be applied alone or
  together at any time, also while the memory still has reads in flight.
* A core reset never withdraws an ``m_axi_arvalid`` that is not yet
  accepted, as AXI4 requires, and the block takes and drops the beats of
  that burst after the reset.

Scan
----

* ``scan_en`` is held low in ``func``, where the SDC holds it by case
  analysis, and high in ``shift``. It reaches every scan flop and clock gate
  and has 5 ns inside the block, so it must settle in the first half of a
  10 ns shift cycle. Because each mode holds it constant, it has no arc in
  any model.
* In ``shift`` ``clk`` runs at 10 ns, and every port has half the period
  from the mean clock arrival (``bdec_shift.sdc``). The 16 chains run from
  ``scan_in[i]`` to ``scan_out[i]``. The top times the chains with the shift
  models.
* Sign-off passes hold in both modes at every corner, at worst +6.7 ps at
  FF (run signoff-7). On the scan inputs its worst hold is +26.2 ps at FF
  (``scan_in[13]``) and +32.0 ps at SS (``scan_in[12]``), so a scan input
  may change at the block's mean clock arrival, the budget's hold edge, as
  every other port may.
* In the models a scan input may arrive up to 256.3 ps after the ``clk``
  edge at the pin at SS (``scan_in[14]``, 193.7 ps at FF) and must hold
  until up to 442.2 ps after it (``scan_in[9]``, 255.2 ps at FF). A scan
  input that changes at the mean arrival at FF (326.3 ps) thus keeps 63.1
  to 92.5 ps of hold slack in the models, with the 8 ps uncertainty, which
  is 35 to 43 ps more than sign-off finds (run signoff-7). The shift models
  have the same scan arcs as the functional ones.

Dictionary
----------

* ``DICT_BASE`` must be 16-byte aligned. Any alignment is allowed beyond
  that, because bursts are split at 4 KB boundaries inside the block. The
  dictionary must lie below 2^32 (``DICT_BASE`` at most 2^32 - 122,784, which
  is 0xFFFE2060).
* The block reads with one ID, 16-byte beats, INCR bursts of 1 to 3 beats, and
  at most 4 bursts outstanding. It expects the responses in order.
* The throughput figure assumes the first beat of each burst arrives 16
  cycles after the request is accepted. A longer latency lowers the decode
  rate on dictionary-heavy text but never affects the data.

Streams
-------

* Every job's compressed stream ends with ``s_axis_tlast``. The block takes
  and discards beats after the last meta-block up to that beat.
* After an error or an abort the block still takes and discards input up to
  ``s_axis_tlast`` and closes its output with one beat that has ``tkeep``
  zero and ``m_axis_tlast`` set. Every job's output is thus one packet, and
  the next stream may follow at once with no flush.

Power and IR drop
-----------------

* The block's supply pins are its M9 straps. Sign-off's static drop assumes
  bumps at a 50 um pitch for each rail landing directly on those straps.
* The base block takes 1.26% of the 2% budget on VSS (8.8 mV) and 1.16%
  on VDD (8.1 mV), with each SRAM at 2.5 mW (run signoff-12). That leaves
  0.74% on VSS and 0.84% on VDD for any level between the bumps and the
  block, so the chip must land its bumps on the block's straps at that
  pitch. The narrowed block, whose grid has M5 straps at half pitch,
  takes 1.21% on VSS (8.4 mV) and 0.84% on VDD (5.9 mV) (run signoff-13).
* Power on the workload (the gperf manual job of the bench) at TT with
  extracted parasitics (run signoff-12):

  .. list-table::
     :header-rows: 1

     * - Figure
       - Power
     * - Whole block, busy
       - 83.9 mW
     * - 13 SRAMs, estimate
       - 62.5 mW
     * - Standard cells, busy: clock network, sequential, combinational
       - 21.4 mW: 11.9, 8.0 and 1.4 mW
     * - Leakage
       - 1.8 mW
     * - Standard cells, idle with clocks running
       - 0.985 mW, 4.6% of the busy 21.230 mW measured the same way (own
         script)

Outline change
--------------

The base floorplan keeps every macro and every north or south pin west of the
narrowed outline's edge at 8/9 of the width. The narrowed die is 321.754 by
165.624 um, the base die less a full-height strip of 37.854 um on the east:
the frozen netlist at 54% of the narrowed core (specification, Narrowed
outline).
North, south and west pins keep their exact places, layers and shapes. The
east pins move west by the strip, in the same order and spacing.
``make kept_pins`` compares the two layouts pin by pin. The narrowed block's
views come from ``make views`` with ``VIEWS_ODB`` set to its routed database,
and its record is the base outline's sign-off run (``VIEWS_RELEASE``). Its
models are compared with the narrowed block's own sign-off timing, so
``VIEWS_SIGNOFF`` must name ``build/signoff/bdec_narrow``, as ``make
signoff`` does.
