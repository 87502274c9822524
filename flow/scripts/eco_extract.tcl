# ECO stage, first session of a round: extracts the round's input database
# (BDEC_ECO_INPUT: 5_route_pre_eco.odb, as the routing stage left it, in the
# first round; 5_route.odb, as the round before left it, later) and writes
# 5_4_eco_before.spef. It writes no database (see eco_lib.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design $::env(BDEC_ECO_INPUT) 5_route.sdc
eco_constraints
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report before
