# The platform has no resistance for M8 and M9, where the grid's top straps
# are, so the final report's drop analysis stops (PSM-0021). These are the
# extraction rules' sheet values, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
