# Clock balancing on routed wires: a step of the tree stage, run after it in
# a session of its own (make cts), from 4_1_cts.odb to 4_cts.odb, which the
# routing stage reads.
#
# The tree stage balances on wires estimated from placement, with clock wires
# on M5 (post_cts.tcl). On signoff-2's layout that estimate placed each clock
# pin's arrival with a spread of 16.8 ps against the extracted arrival
# (correlation 0.25), and the tree it balanced to 43 ps came out at 108.8 ps
# after extraction at the slow corner. The global route's own parasitics, on
# the same layout, placed each arrival with a spread of 7.9 ps (correlation
# 0.90); they come 58 ps late on average, which cancels in the skew (run
# skew-grt-1).
#
# So the design is routed globally here, and balancing runs again on that
# route's parasitics, by balancing buffers only, with its edits routed
# incrementally between rounds (clock_balance.tcl, run_routed). It is a
# session of its own because, run in the routing stage's session ahead of
# its global route, the repair after that route stopped on EST-0104, an
# inconsistent parasitics state (run clock-1). The routing stage routes again from the balanced tree,
# and its timing repair sees the balanced clocks.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

source [file join [file dirname [info script]] clock_balance.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_route.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set ::clock_balance::parasitics global_routing
set ::clock_balance::prefix clock_balance_grt
# The incremental routes between rounds only feed the estimate, and the
# routing stage routes every net again from scratch. On the frozen RTL's
# second placement the first incremental route after a round stopped on
# GRT-0116 (overflow 1 on capacity 6 between the history SRAMs' read pins),
# where the whole route had cleared it in 13 extra iterations (run route-2).
set ::clock_balance::route_args -allow_congestion
::clock_balance::run_routed $::env(REPORTS_DIR)/clock_balance_routed.rpt $::env(BDEC_CLOCK_PERCENTILE)

# Port budgets again, against the balanced tree's mean arrival.
read_sdc $::env(BDEC_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
