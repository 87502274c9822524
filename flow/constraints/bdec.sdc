# Modes: func and shift are the sign-off modes. The flow builds in mode flow,
# which is func with scan_en left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BDEC_SDC_MODE)]} {
  set sdc_mode $::env(BDEC_SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
  error "bdec.sdc: unknown mode $sdc_mode"
}

# CLOCKS

if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The AXI4-Lite clock is clk gated by lite_clk_en, one pulse in two cycles.
# In shift the gate is forced open by scan_en, and clk reaches u_regs itself.
#
# The flow mode has no lite_clk: u_regs is timed on clk, as the gate passes
# it. Two reasons. The tree builder builds a generated clock's branch apart
# from its master's and leaves it unbalanced (CTS-0179). And with the slow and
# fast corners loaded at once, a generated clock's propagated latency mixes
# them, so the flow repaired hold misses on crossings that a one-corner check
# does not have. Timed on clk, a path inside u_regs gets one period in place
# of two, which is stricter; crossings to and from u_regs have the same setup
# and hold edges as on lite_clk. The sign-off modes create lite_clk.
set lite_clock [expr {$sdc_mode eq "func"}]
if {$lite_clock} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_lite_clock_gate.u_cell/GCLK]
  set_clock_uncertainty -setup 75 [get_clocks lite_clk]
  set_clock_uncertainty -hold 8 [get_clocks lite_clk]

  # Transfers leaving the AXI4-Lite domain keep its larger uncertainty.
  set_clock_uncertainty -setup 75 -from [get_clocks lite_clk] -to [get_clocks clk]
}

# MODE

# Scan shift enable is held in each sign-off mode.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the margin,
# on the clock-to-output and on the setup check.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# PORTS

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set half_period [expr {$clk_period / 2.0}]

proc port_budget {outside inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set control_inputs [get_ports {core_rst_n lite_clk_en scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  # Every port is a plain input or output of the shift clock here.
  set data_inputs [all_inputs -no_clocks]
  set data_outputs [all_outputs]
  port_budget $core_outside $data_inputs $data_outputs $half_period
} else {
  # Compressed input
  port_budget $core_outside [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}] \
    [get_ports s_axis_tready] 550

  # Decoded output
  port_budget $core_outside [get_ports m_axis_tready] \
    [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}] 600

  # Dictionary requests
  port_budget $core_outside [get_ports {m_axi_arready m_axi_aresetn}] \
    [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid}] 625

  # Dictionary data
  port_budget $core_outside [get_ports {m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}] \
    [get_ports m_axi_rready] 685

  # Interrupt
  port_budget $core_outside {} [get_ports irq] 560

  # Resets, clock enable and scan
  if {$sdc_mode eq "flow"} {
    # scan_en only moves in shift, whose 10 ns period leaves it 5 ns inside
    # the block. Its tree to 8,300 flops needs more than half a core cycle
    # (the first placement with 625 ps started 1.9 ns short).
    # On clk the same inside budget is an input delay of 1250 - 5000 ps; the
    # hold edge is the same.
    port_budget $core_outside [get_ports scan_en] {} [expr {$clk_period - 5000}]
    port_budget $core_outside [get_ports {core_rst_n lite_clk_en scan_in[*]}] $scan_outputs $half_period
    # The scan inputs are repaired for hold 20 ps beyond the other ports.
    # Each runs a long wire from its pin to the first flop of its chain,
    # whose extracted delay came out shorter than the global route's, and
    # five of them missed hold by up to 13.7 ps at FF (run hold-1).
    # The ECO stage times extracted parasitics, so the estimate that this
    # margin covers is gone there: it sets ::bdec_sdc_extracted and the scan
    # inputs get the same hold edge as in sign-off's modes. In run signoff-7
    # the margin alone cost an ECO round of 60 minutes (6 cells for a
    # scan_in[13] hop that read -3.5 ps here and passed sign-off).
    if {![info exists ::bdec_sdc_extracted] || !$::bdec_sdc_extracted} {
      set_input_delay {*}$core_outside -min -20 [get_ports {scan_in[*]}]
    }
  } else {
    port_budget $core_outside $control_inputs $scan_outputs $half_period
  }

  # AXI4-Lite. The outside takes 1000 ps of the 2500 ps lite_clk period. On
  # clk in the flow mode the same internal 1500 ps is a budget of -250 ps
  # against the 1250 ps period; the hold edge is the same.
  if {$lite_clock} {
    set lite_outside [at_mean_arrival lite_clk]
    set lite_budget 1000
  } else {
    set lite_outside $core_outside
    set lite_budget [expr {1000 - $clk_period}]
  }
  port_budget $lite_outside [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready lite_rst_n}] \
    [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}] $lite_budget
}

# EXCEPTIONS

# None.
