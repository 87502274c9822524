source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::env(BDEC_SDC_MODE) func

# A routed database is reported with its tree and the slow corner's
# extracted parasitics, a placed one with ideal clocks and estimated wires.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(BDEC_SDC)
  set_propagated_clock [all_clocks]
  # Sign-off writes the parasitics of a flat layout with | as the divider,
  # since cell names hold a slash.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(REPORT_SPEF)] 1]
  read_spef -corner slow $::env(REPORT_SPEF)
  sta::set_path_divider /
} else {
  read_sdc $::env(BDEC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set out $::env(REPORT_DIR)
file mkdir $out

# SUMMARY

report_worst_slack -max > $out/summary.rpt
report_tns >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt

# CELLS AND VT MIX

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 area 0.0 macros 0 L 0 R 0 SL 0 flops 0 gates 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
}
set stats [open $out/summary.rpt a]
puts $stats [format "cells %d (%.0f um2), macros %d, scan flops %d, clock gates %d" \
  [dict get $counts cells] [dict get $counts area] [dict get $counts macros] \
  [dict get $counts flops] [dict get $counts gates]]
puts $stats [format "vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts L] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts R] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
close $stats

# WORST PATHS

report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt

# LITERAL LOOP AND COPY PATH

proc worst_path {label args} {
  set paths [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {![llength $paths]} {
    return [format "%-56s %s" $label "no path"]
  }
  set path_end [lindex $paths 0]
  return [format "%-56s %8.1f  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set symbols [get_cells {u_lsym0/u_macro u_lsym1/u_macro}]
set code_tables [get_cells {u_code_limits/u_macro u_code_bases/u_macro}]
set loop [open $out/loop.rpt w]
puts $loop [worst_path "1 symbol data to context-map address" -from $symbols \
  -to [get_pins u_lcm/u_macro/addr_in*]]
puts $loop [worst_path "2 context-map row to limits and bases address" -from [get_cells u_lcm/u_macro] \
  -to [get_pins {u_code_limits/u_macro/addr_in* u_code_bases/u_macro/addr_in*}]]
puts $loop [worst_path "3 limits and bases to code length and index" -from $code_tables]
puts $loop [worst_path "4 symbol row address" -from [get_cells u_symbol_decoder/*] -to [get_pins {u_lsym0/u_macro/addr_in* u_lsym1/u_macro/addr_in*}]]
puts $loop [worst_path "copy: history banks to the rotated line" -from [get_cells u_hist*/u_macro]]
close $loop
report_checks -path_delay max -scenes slow -from $symbols -to [get_pins u_lcm/u_macro/addr_in*] \
  -fields {slew cap fanout} -digits 1 > $out/loop_stage1.rpt
report_checks -path_delay max -scenes slow -from [get_cells u_hist*/u_macro] \
  -fields {slew cap fanout} -digits 1 > $out/copy.rpt

# BY UNIT

# Endpoints within 100 ps, grouped by the units that launch and capture them.

# The unit of a pin is the first part of its instance name.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return port
}

set units [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 100] {
  set slack [get_property $path_end slack]
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0 [get_full_name [get_property $path_end endpoint]]]
  }
  lassign [dict get $units $key] worst count endpoint
  dict set units $key [list $worst [incr count] $endpoint]
}
set table [open $out/units.rpt w]
puts $table [format "%-44s %10s %8s  %s" "launch -> capture" "worst ps" endpoints "worst endpoint"]
set rows {}
dict for {key value} $units {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst count endpoint
  puts $table [format "%-44s %10.1f %8d  %s" $key $worst $count $endpoint]
}
close $table
puts "report_place: reports in $out"
