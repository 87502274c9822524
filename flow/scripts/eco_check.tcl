# ECO stage, session 3 of 3: extracts the database that the repair session
# wrote (5_route.odb) and reports its slack on that extraction. It writes no
# database (see eco_lib.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design 5_route.odb 5_route.sdc
eco_constraints
eco_extract $::env(RESULTS_DIR)/5_4_eco.spef
eco_report after
