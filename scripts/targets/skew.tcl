source [file join [file dirname [info script]] target.tcl]

# One corner a session: with several loaded, a generated clock's latency
# mixes them.
set corner [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "slow"}]
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  give_up skew "corner $corner is none of slow, typical and fast"
}
set libraries [input_file skew [dict get $library_lists $corner]]
set macro_libraries [input_file skew ADDITIONAL_LIBS]
set odb [input_file skew TARGET_ODB]
set sdc [input_file skew TARGET_SDC]
set spef ""
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
  set spef [input_file skew TARGET_SPEF]
}

# DESIGN AND CORNER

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

set global_route [expr {[info exists ::env(TARGET_GLOBAL_ROUTE)] && $::env(TARGET_GLOBAL_ROUTE) ne ""
  && $::env(TARGET_GLOBAL_ROUTE)}]
if {$global_route && $spef ne ""} {
  give_up skew "TARGET_GLOBAL_ROUTE and TARGET_SPEF both set"
}
if {$global_route} {
  # A globally routed database (5_1_grt.odb): the flow's estimate on the
  # route's own wires, layer by layer.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} elseif {$spef ne ""} {
  # Sign-off writes the parasitics of a flat layout with | as the divider,
  # since cell names hold a slash.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted"
} else {
  # Before routing: the flow's own estimate, with clock wires on M5 as the
  # tree was built (flow/scripts/pre_cts.tcl).
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ARRIVAL AT EACH SINK

# Every register is a rising-edge scan flop or an SRAM. Each sink's arrival
# is taken midway between its early and late arrival, which cancels the
# timing derates.
set sinks [all_registers -clock_pins -edge_triggered]
set arrivals [dict create clk {} lite_clk {}]
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {"lite_clk" in $names} {
    set clock lite_clk
  } elseif {"clk" in $names} {
    set clock clk
  } else {
    give_up skew "no clock reaches [get_full_name $pin]"
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    give_up skew "[get_full_name $pin] has no clock arrival"
  }
  dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}

# Every sink's arrival, for the spread by branch (scripts/targets/skew_branches.py).
set arrivals_file [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] skew_$corner.arrivals]
set out [open $arrivals_file w]
foreach clock {clk lite_clk} {
  foreach sink [dict get $arrivals $clock] {
    puts $out [format "%.1f %s %s" [lindex $sink 0] $clock [lindex $sink 1]]
  }
}
close $out

# VERDICT

# The plan's figure is the spread over both clocks' sinks together; each
# clock's own spread is printed beside it.
dict set arrivals "clk+lite_clk" [concat [dict get $arrivals clk] [dict get $arrivals lite_clk]]
set passed 1
foreach clock {clk lite_clk clk+lite_clk} {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  if {[llength $sorted] == 0} {
    give_up skew "$clock reaches no register"
  }
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set spread [expr {$last - $first}]
  set figure [format "%s %s %.1f ps over %d sinks, at most 80 ps (%.1f ps at %s, %.1f ps at %s)" \
    $clock $corner $spread [llength $sorted] $first $first_pin $last $last_pin]
  if {![verdict skew [expr {$spread <= 80.0}] $figure]} {
    set passed 0
  }
}
puts "database $odb, parasitics $parasitics"
if {!$passed} {
  exit 1
}
