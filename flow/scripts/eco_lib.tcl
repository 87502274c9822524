# Procedures shared by the ECO stage's three sessions (eco_extract.tcl,
# eco.tcl, eco_check.tcl).
#
# Extraction runs only in sessions that write no database. extract_parasitics
# rewrites every net's wire in the database it reads (signoff-5's routed
# layout: 3,988,039 wire entries before, 742,490 after), and the detailed
# route of a database so rewritten found over a million violations at 30% of
# its first pass, where the same route on the database as routed found 58
# (run eco-5). So the stage extracts in a session of its own, the repair
# session reads that SPEF, and the routed result is extracted once more,
# again in a session that writes nothing.

# The technology LEF has no cut resistance, so extraction would give every
# via none. These are the platform's setRC.tcl values, in ohms a cut.
proc eco_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc eco_constraints {} {
  set ::clock_tree_built 1
  # Timed on extraction: no margin for global-route estimates (bdec.sdc)
  set ::bdec_sdc_extracted 1
  read_sdc $::env(BDEC_SDC)
  set_propagated_clock [all_clocks]
}

# Extracts the loaded layout as sign-off does, writes the SPEF and reads it
# for both corners. The session must not write its database afterwards.
proc eco_extract {spef} {
  eco_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  eco_read_spef $spef $spef
}

proc eco_read_spef {slow fast} {
  foreach {corner file} [list slow $slow fast $fast] {
    if {![file exists $file]} {
      error "eco: $file is missing"
    }
    read_spef -corner $corner $file
  }
}

# Setup at SS, hold at FF, in ps
proc eco_report {stage} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set slews [sta::max_slew_violation_count]
  puts [format "eco %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew misses" \
    $stage [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $slews]
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay min -corner slow -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  return [list $setup $hold $slews]
}
