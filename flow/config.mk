BDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BDEC_FLOW := $(BDEC_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = bdec
export DESIGN_NICKNAME = bdec

# make report_place gives the figures that matter here, and the flow's own
# metrics took minutes a stage.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS

# rtl/macro_models holds simulation models of the macros, which synthesis
# must see as black boxes from their Liberty.
export VERILOG_FILES ?= $(sort $(wildcard $(BDEC_ROOT)/rtl/*.v))
export SDC_FILE = $(BDEC_FLOW)/constraints/bdec.sdc
export BDEC_SDC = $(SDC_FILE)
export BDEC_SDC_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1250

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# With the stock full-adder map and RVT first, 800 MHz is out of reach at
# this size. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = $(BDEC_FLOW)/scripts/synth_canonicalize.tcl

# The transform table (128 x 118 bits) is a constant ROM, which maps to gates.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN

# Utilization counts the netlist with scan flops, so the flops are swapped
# before the core is sized.
export PRE_FLOORPLAN_TCL = $(BDEC_FLOW)/scripts/scan_swap.tcl
# The outline is fixed, so that the M9 straps, the pins and the bump
# sources stay where they are when the netlist changes. It was sized at 48%
# utilization and an aspect ratio of 2.2 from the netlist of run signoff-2.
export DIE_AREA = 0 0 359.608 165.624
export CORE_AREA = 2.052 2.160 357.588 163.620
export FOOTPRINT_TCL = $(BDEC_FLOW)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(BDEC_FLOW)/scripts/macro_place.tcl
export PDN_TCL = $(BDEC_FLOW)/scripts/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT

export PLACE_DENSITY = 0.60

# Chains are stitched once cells have places and before repair, which then
# buffers the long scan nets.
export POST_GLOBAL_PLACE_TCL = $(BDEC_FLOW)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BDEC_FLOW)/scripts/post_place.tcl

# CLOCK TREE, ROUTING AND FINISHING
# These settings live apart, so that changing one reruns only the stages
# from the clock tree on.
include $(BDEC_FLOW)/backend.mk
