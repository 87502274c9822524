# ECO stage, session 1 of 3: extracts the routed database as the routing
# stage left it and writes 5_4_eco_before.spef. It writes no database
# (see eco_lib.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design 5_route_pre_eco.odb 5_route.sdc
eco_constraints
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report before
