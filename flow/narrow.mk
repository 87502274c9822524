include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST
# The narrowed block starts from the base's routed database, stripped to the
# netlist that the base flow placed (flow/scripts/narrow_strip.tcl). It is not
# synthesized again.
export NARROW_BASE_ODB ?=
export NARROW_BASE_FLOORPLAN_ODB ?=
export NARROW_UTILIZATION = 54.0
export POST_SYNTH_TCL = $(BDEC_FLOW)/scripts/narrow_names.tcl

# FLOORPLAN

# The strip step writes the die, the core and the base core width, which the
# macro and grid scripts use to keep the base places west of the cut.
NARROW_OUTLINE ?=
-include $(NARROW_OUTLINE)

# Macros keep their base places, and DR-8's channel is checked against the
# narrowed core itself.
export MACRO_PLACEMENT_TCL = $(BDEC_FLOW)/scripts/narrow_macro_place.tcl

# The base grid with M5 straps at half the pitch, which bounds every rail
# segment to 2.7 um (flow/scripts/narrow_pdn.tcl, run ir-narrow-1).
export PDN_TCL = $(BDEC_FLOW)/scripts/narrow_pdn.tcl

# Pins are copied from the base database, not placed again.
export NARROW_PINS ?=
export FOOTPRINT_TCL = $(BDEC_FLOW)/scripts/narrow_pins.tcl

# PLACEMENT

# Global placement starts from the base's places: cells inside the narrowed
# core are held there while the cells of the removed strip are placed among
# them (flow/scripts/narrow_place_gp.tcl, which the Makefile runs in place
# of the flow's own step). Placed afresh, the narrowed block's half-perimeter
# wirelength was 17% above the base's and the global route's clock leaves
# spread over 231 ps (run narrow-2).
# The chains stay as the base stitched them, so the stitch step is left out.
export POST_GLOBAL_PLACE_TCL = $(BDEC_FLOW)/scripts/narrow_global_place.tcl

# CLOCK TREE

# The base's chains are already in leaf order; taking them again by the
# narrowed tree's leaves would rewire every scan input, which sign-off's
# frozen logic check does not allow.
export BDEC_SCAN_REORDER = 0
