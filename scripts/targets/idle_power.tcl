source [file join [file dirname [info script]] target.tcl]

set odb [input_file idle_power TARGET_ODB]
set libraries [input_file idle_power TC_NLDM_LIB_FILES]
set macro_libraries [input_file idle_power ADDITIONAL_LIBS]
set sdc [input_file idle_power TARGET_SDC]
set workload_saif [input_file idle_power WORKLOAD_SAIF]
set idle_saif [input_file idle_power IDLE_SAIF]
set spef ""
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
  set spef [input_file idle_power TARGET_SPEF]
}

# DESIGN AT THE TYPICAL CORNER

read_db $odb
# The kit's Liberty warns of timing groups on output ports, by the hundred.
suppress_message STA 1212
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}

set ::env(BDEC_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  # Sign-off writes the parasitics of a flat layout with | as the divider,
  # since cell names hold a slash.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Parasitics are read first, under the database's own names.
plain_names idle_power [ord::get_db_block]

# POWER IN EACH WINDOW

# Standard-cell power is the design's total less macros and pads. Nearly
# every pin must take its activity from the simulation, clock pins included.
proc cell_power_mw {saif} {
  read_saif -scope TOP/bdec_tb/dut $saif
  sta::with_output_to_variable report {report_activity_annotation}
  if {![regexp {saif\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> missing]} {
    give_up idle_power "no activity annotation report for $saif"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  if {$share < 95.0} {
    give_up idle_power [format "%s annotates only %.1f%% of the pins" $saif $share]
  }
  # Groups total, sequential, combinational, clock, macro and pad, each as
  # internal, switching, leakage and their sum
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  puts [format "  %s: %.1f%% of pins annotated, total %.3f mW, macros %.3f mW" \
    [file tail $saif] $share [expr {$total * 1e3}] [expr {$macro * 1e3}]]
  return [expr {($total - $macro - $pad) * 1e3}]
}

set workload_mw [cell_power_mw $workload_saif]
set idle_mw [cell_power_mw $idle_saif]
if {$workload_mw <= 0.0} {
  give_up idle_power "no standard-cell power under the workload"
}

# VERDICT

set share [expr {100.0 * $idle_mw / $workload_mw}]
set figure [format "idle %.3f mW is %.1f%% of workload %.3f mW (standard cells, typical), at most 15%%" \
  $idle_mw $share $workload_mw]
set passed [verdict idle_power [expr {$share <= 15.0}] $figure]
puts "  database $odb, parasitics $parasitics"
foreach {name variable} {workload WORKLOAD_NS idle IDLE_NS} {
  if {[info exists ::env($variable)]} {
    puts "  $name window $::env($variable) ns"
  }
}
if {!$passed} {
  exit 1
}
