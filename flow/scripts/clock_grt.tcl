# After the routing stage's global route, repair and antenna pass: the tree
# balanced once more, on this stage's own route, which detailed routing
# follows, then hold repaired again on the same route.
#
# The routing stage routes again from scratch, and on its route the tree
# that clock_route.tcl balanced to 27.1 ps spread 63.7 ps at SS (run
# clock-2), so balancing runs again here, by balancing buffers only, toward
# the same percentile.

source [file join [file dirname [info script]] clock_balance.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set ::clock_balance::parasitics global_routing
set ::clock_balance::prefix clock_balance_route
# The incremental routes between balancing rounds feed only the estimate; the
# route that detailed routing follows is the last one below, which must end
# without overflow (run route-2).
set ::clock_balance::route_args -allow_congestion
::clock_balance::run_routed $::env(REPORTS_DIR)/clock_balance_route.rpt $::env(BDEC_CLOCK_PERCENTILE)

# Port budgets again, against the balanced tree's mean arrival.
read_sdc $::env(BDEC_SDC)
set_propagated_clock [all_clocks]

# Balancing edits the database directly, which leaves nets in the
# estimator's invalid set, and a global-route estimate does not empty that
# set. A placement estimate does, so it runs first; without it the hold
# repair stops on EST-0104 (runs clock-1 and clock-3).
estimate_parasitics -placement
estimate_parasitics -global_routing

# Every cell on a clock net is held in place through the repair's
# legalization, so that the incremental route after it leaves the clock
# nets as balanced. Without this, legalization moved sinks and the route
# put one leaf 27 ps late (run clock-4).
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "clock_grt: [llength $held] clock cells and sinks held in place"

repair_timing_helper -hold

global_route -start_incremental
detailed_placement
# Where the incremental route cannot clear an overflow that a whole route
# clears in its extra iterations (GRT-0116 near the history SRAMs' read pins,
# run route-2), every net is routed again, and that route must end clean.
if {[catch {global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_grt.rpt} message]} {
  puts "clock_grt: the incremental route ended with congestion ($message); routing every net again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_grt_full.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

foreach inst $held {
  $inst setPlacementStatus PLACED
}

report_worst_slack -max
report_worst_slack -min
