# Flow settings from the clock tree on, and the repair margins, which act from
# the floorplan's timing repair on. flow/config.mk includes this file; the
# Makefile's stamps count it from the floorplan stage.

# CLOCK TREE

# SRAM clock pins come off before the tree and hang on their unit's register
# tree after it; clock wires are estimated on M5 (pre_cts.tcl).
export PRE_CTS_TCL = $(BDEC_FLOW)/scripts/pre_cts.tcl
# One buffer type, strong enough for the M5 trunks and the leaves alike, so
# that insertion delay, and its spread between branches, stays short.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BDEC_FLOW)/scripts/post_cts.tcl
# After the tree stage, balancing runs again on a global route, by buffers only,
# toward the 95th percentile of leaf arrivals (clock_route.tcl). On
# signoff-3's placement the tree's skew on the global route's parasitics went
# from 54.0 to 27.1 ps at SS with 501 buffers (run clock-2).
export BDEC_CLOCK_PERCENTILE = 95
# Margins for repair on estimated wires. After detailed routing and
# extraction (run signoff-2), setup lost up to 74 ps on one long net and four
# buffered high-fanout nets rose to 425 ps against the 320 ps slew limit.
# Hold lost up to 29 ps, but on 34 scan inputs only, and a 30 ps margin made
# the tree stage repair 9,594 endpoints where 10 ps repairs 1,864, so hold
# keeps 10 ps. Slew: on signoff-4's routed layout the one net over the limit
# (55 loads along 71 um of M3 in the symbol decoder) read 243 and 254 ps at
# the slow and fast corners on the routing stage's global route, and 330 and
# 353 ps once extracted, 1.36 and 1.39 times as much, where a 20% margin
# allows 1.25 (run slew-1). 30% allows 1.43.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 30

# ROUTING

# After the routing stage's own global route and repair, the tree is
# balanced once more on that route, which detailed routing follows, and hold
# is repaired again on it with the clock cells held in place
# (clock_grt.tcl). A 20 ps hold margin there cost 4,631 buffers and 71
# minutes and was undone by the clock moving after it (run clock-4); with the
# clock held, 10 ps gave +10.0 ps on the written route with 321 buffers
# (run clock-5).
export POST_GLOBAL_ROUTE_TCL = $(BDEC_FLOW)/scripts/clock_grt.tcl

# M8 and M9 carry the grid; signals stay on M2 to M7 (flow/config.mk).
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(BDEC_FLOW)/scripts/pre_final_report.tcl
