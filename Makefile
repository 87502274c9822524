SHELL := /bin/bash
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
NUM_CORES ?= 4
RTL ?= $(sort $(wildcard rtl/*.v))

RESULTS := $(FLOW_DIR)/results/asap7/bdec/base
STAMPS := $(FLOW_DIR)/stamps

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(FLOW_ARGS)

# FLOW STAGES
#
# Each stage reruns when the contents of its inputs change, not their dates.
# A stamp holds the checksum of the stage's files and of the stage before,
# and is rewritten only when that checksum changes.

SYNTH_FILES := $(RTL) flow/config.mk flow/constraints/bdec.sdc flow/scripts/synth_canonicalize.tcl
# The repair margins in flow/backend.mk act from the floorplan's timing
# repair on, so they count from there.
FLOORPLAN_FILES := flow/backend.mk flow/scripts/scan_swap.tcl flow/scripts/pins.tcl \
	flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
GLOBAL_PLACE_FILES := flow/config.mk flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl
PLACE_FILES := flow/scripts/post_place.tcl
CTS_FILES := flow/backend.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/scan_reorder.tcl \
	flow/scripts/clock_split.tcl flow/scripts/clock_route.tcl
GRT_FILES := flow/scripts/clock_grt.tcl
ROUTE_FILES :=
# At most three ECO rounds, each on the last one's result; a round that
# finds nothing to repair ends them.
ECO_ROUNDS := 1 2 3
ECO_FILES := flow/scripts/eco_lib.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_check.tcl \
	flow/scripts/eco_access.tcl
CLOCK_VT_FILES := flow/scripts/clock_vt.tcl flow/scripts/eco_lib.tcl flow/scripts/eco_check.tcl
FINAL_FILES := flow/scripts/pre_final_report.tcl

# A round whose detailed route stops on DRT-1231 (a pin of an untouched net
# without access) is run again with that net routed too, up to three times,
# each adding the pin that stopped the try before: $(1) is the flow command,
# $(2) the logs folder, $(3) the results folder, $(4) the round's script.
define eco_access
{ pins=$(abspath $(3))/5_4_eco_access_$$round.txt; log=$(2)/5_4_eco_$$round.log; : >$$pins; \
  for try in 1 2 3; do \
    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1 >>$$pins; \
    [ -s $$pins ] && [ $$(wc -l <$$pins) -eq $$try ] || exit 1; \
    $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_access.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_access_$$try \
      BDEC_ECO_INPUT=$$input BDEC_ECO_ACCESS_FILE=$$pins BDEC_ECO_SCRIPT=$(4) && break; \
    log=$(2)/5_4_eco_$${round}_access_$$try.log; \
    [ $$try -lt 3 ] || exit 1; \
  done; }
endef

# The stamps go to $(STAMPS) unless a third argument names another folder.
define stamp
	@mkdir -p $(or $(3),$(STAMPS))
	@{ cat $(2); echo '$(FLOW_ARGS) $(DONT_USE)'; } | sha256sum | cut -c1-64 >$(or $(3),$(STAMPS))/$(1).new
	@cmp -s $(or $(3),$(STAMPS))/$(1).new $(or $(3),$(STAMPS))/$(1).sum || mv $(or $(3),$(STAMPS))/$(1).new $(or $(3),$(STAMPS))/$(1).sum
	@rm -f $(or $(3),$(STAMPS))/$(1).new
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: FORCE
	$(call stamp,synth,$(SYNTH_FILES))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call stamp,floorplan,$< $(FLOORPLAN_FILES))

$(STAMPS)/global_place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call stamp,global_place,$< $(GLOBAL_PLACE_FILES))

$(STAMPS)/place.sum: $(STAMPS)/global_place.sum FORCE
	$(call stamp,place,$< $(PLACE_FILES))

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call stamp,cts,$< $(CTS_FILES))

$(STAMPS)/grt.sum: $(STAMPS)/cts.sum FORCE
	$(call stamp,grt,$< $(GRT_FILES))

$(STAMPS)/route.sum: $(STAMPS)/grt.sum FORCE
	$(call stamp,route,$< $(ROUTE_FILES))

$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	$(call stamp,eco,$< $(ECO_FILES))

$(STAMPS)/clock_vt.sum: $(STAMPS)/eco.sum FORCE
	$(call stamp,clock_vt,$< $(CLOCK_VT_FILES))

$(STAMPS)/final.sum: $(STAMPS)/clock_vt.sum FORCE
	$(call stamp,final,$< $(FINAL_FILES))

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.sum $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree stage ends with balancing on a global route, in a session of its
# own (flow/scripts/clock_route.tcl), from 4_1_cts.odb to 4_cts.odb.
$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_route.tcl RUN_LOG_NAME_STEM=4_2_clock_route
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	touch $@

# The ECO stage runs in rounds. The first reads the routed database as the
# routing stage left it (5_route_pre_eco.odb), each later one the last
# one's 5_route.odb. A round extracts its input as sign-off does
# (eco_extract.tcl); eco.tcl repairs what misses on that extraction, routes
# again the nets that it touched, and writes 5_route.odb, unchanged where
# nothing misses, which ends the rounds. eco_check.tcl extracts the result
# and reports it. Extraction never runs in the session that writes the
# database (flow/scripts/eco_lib.tcl says why).
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_eco.clean $(RESULTS)/5_4_eco.odb
	input=5_route_pre_eco.odb; \
	for round in $(ECO_ROUNDS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round \
	    BDEC_ECO_INPUT=$$input || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    BDEC_ECO_INPUT=$$input || $(call eco_access,$(ORFS),$(FLOW_DIR)/logs/asap7/bdec/base,$(RESULTS),eco.tcl); \
	  [ ! -f $(RESULTS)/5_4_eco.clean ] || break; \
	  input=5_route.odb; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb
	touch $@

# The clock stage (flow/scripts/clock_vt.tcl) reads the ECO stage's result,
# 5_4_eco.odb, and writes 5_route.odb; eco_check.tcl then extracts and
# reports that. A build whose ECO stage ran before this stage existed holds
# its ECO result only in 5_route.odb, which is copied first.
$(STAMPS)/clock_vt.done: $(STAMPS)/clock_vt.sum $(STAMPS)/eco.done
	[ -f $(RESULTS)/5_4_eco.odb ] || cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt_extract \
	  BDEC_CLOCK_VT_STEP=extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt \
	  BDEC_CLOCK_VT_STEP=swap
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=5_5_clock_vt_check
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/clock_vt.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

.PHONY: synth floorplan global_place place cts grt route eco clock_vt final
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
clock_vt: $(STAMPS)/clock_vt.done
final: $(STAMPS)/final.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done

# NARROWED OUTLINE
#
# The block closed again in the outline that the chip top leaves it, from
# the base's routed database and not from synthesis (flow/narrow.mk). The
# stages follow the base's under $(NARROW_DIR). ORFS takes the stripped
# netlist from 1_2_yosys.v, as it would take synthesis's.

NARROW_DIR ?= build/narrow
NARROW_BASE_ODB ?= $(RESULTS)/6_final.odb
NARROW_BASE_FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb
NARROW_RESULTS := $(NARROW_DIR)/results/asap7/bdec/narrow
NARROW_STAMPS := $(NARROW_DIR)/stamps

NARROW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/narrow.mk \
	WORK_HOME=$(abspath $(NARROW_DIR)) \
	FLOW_VARIANT=narrow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	NARROW_BASE_ODB=$(abspath $(NARROW_BASE_ODB)) \
	NARROW_BASE_FLOORPLAN_ODB=$(abspath $(NARROW_BASE_FLOORPLAN_ODB)) \
	NARROW_OUTLINE=$(abspath $(NARROW_RESULTS))/outline.mk \
	NARROW_PINS=$(abspath $(NARROW_RESULTS))/base_pins.txt \
	NARROW_PLACES=$(abspath $(NARROW_RESULTS))/base_places.txt \
	$(FLOW_ARGS)

NARROW_STRIP_FILES := flow/config.mk flow/narrow.mk flow/constraints/bdec.sdc flow/scripts/narrow_strip.tcl \
	flow/scripts/narrow_names.tcl \
	$(NARROW_BASE_ODB) $(NARROW_BASE_FLOORPLAN_ODB)
NARROW_FLOORPLAN_FILES := $(FLOORPLAN_FILES) flow/scripts/narrow_pins.tcl flow/scripts/narrow_macro_place.tcl \
	flow/scripts/narrow_pdn.tcl
NARROW_GLOBAL_PLACE_FILES := flow/config.mk flow/narrow.mk flow/scripts/narrow_global_place.tcl \
	flow/scripts/narrow_place_gp.tcl flow/scripts/narrow_seed_place.tcl

$(NARROW_STAMPS)/strip.sum: FORCE
	$(call stamp,strip,$(NARROW_STRIP_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/floorplan.sum: $(NARROW_STAMPS)/strip.sum FORCE
	$(call stamp,floorplan,$< $(NARROW_FLOORPLAN_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/global_place.sum: $(NARROW_STAMPS)/floorplan.sum FORCE
	$(call stamp,global_place,$< $(NARROW_GLOBAL_PLACE_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/place.sum: $(NARROW_STAMPS)/global_place.sum FORCE
	$(call stamp,place,$< $(PLACE_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/cts.sum: $(NARROW_STAMPS)/place.sum FORCE
	$(call stamp,cts,$< $(CTS_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/grt.sum: $(NARROW_STAMPS)/cts.sum FORCE
	$(call stamp,grt,$< $(GRT_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/route.sum: $(NARROW_STAMPS)/grt.sum FORCE
	$(call stamp,route,$< $(ROUTE_FILES) flow/scripts/narrow_escape.tcl,$(NARROW_STAMPS))

$(NARROW_STAMPS)/eco.sum: $(NARROW_STAMPS)/route.sum FORCE
	$(call stamp,eco,$< $(ECO_FILES) flow/scripts/narrow_eco.tcl,$(NARROW_STAMPS))

$(NARROW_STAMPS)/final.sum: $(NARROW_STAMPS)/eco.sum FORCE
	$(call stamp,final,$< $(FINAL_FILES),$(NARROW_STAMPS))

$(NARROW_STAMPS)/strip.done: $(NARROW_STAMPS)/strip.sum
	$(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/narrow_strip.tcl RUN_LOG_NAME_STEM=1_0_narrow_strip
	$(NARROW_ORFS) do-1_synth
	touch $@

$(NARROW_STAMPS)/floorplan.done: $(NARROW_STAMPS)/floorplan.sum $(NARROW_STAMPS)/strip.done
	$(NARROW_ORFS) do-floorplan
	touch $@

$(NARROW_STAMPS)/global_place.done: $(NARROW_STAMPS)/global_place.sum $(NARROW_STAMPS)/floorplan.done
	$(NARROW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/narrow_place_gp.tcl RUN_LOG_NAME_STEM=3_3_place_gp
	touch $@

$(NARROW_STAMPS)/place.done: $(NARROW_STAMPS)/place.sum $(NARROW_STAMPS)/global_place.done
	$(NARROW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(NARROW_STAMPS)/cts.done: $(NARROW_STAMPS)/cts.sum $(NARROW_STAMPS)/place.done
	$(NARROW_ORFS) do-cts
	$(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_route.tcl RUN_LOG_NAME_STEM=4_2_clock_route
	touch $@

$(NARROW_STAMPS)/grt.done: $(NARROW_STAMPS)/grt.sum $(NARROW_STAMPS)/cts.done
	$(NARROW_ORFS) do-5_1_grt
	touch $@

$(NARROW_STAMPS)/route.done: $(NARROW_STAMPS)/route.sum $(NARROW_STAMPS)/grt.done
	$(NARROW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/narrow_escape.tcl RUN_LOG_NAME_STEM=5_4_narrow_escape
	cp $(NARROW_RESULTS)/5_route.odb $(NARROW_RESULTS)/5_route_pre_eco.odb
	touch $@

$(NARROW_STAMPS)/eco.done: $(NARROW_STAMPS)/eco.sum $(NARROW_STAMPS)/route.done
	rm -f $(NARROW_RESULTS)/5_4_eco.clean
	input=5_route_pre_eco.odb; \
	for round in $(ECO_ROUNDS); do \
	  $(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round \
	    BDEC_ECO_INPUT=$$input || exit 1; \
	  $(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/narrow_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    BDEC_ECO_INPUT=$$input || $(call eco_access,$(NARROW_ORFS),$(NARROW_DIR)/logs/asap7/bdec/narrow,$(NARROW_RESULTS),narrow_eco.tcl); \
	  [ ! -f $(NARROW_RESULTS)/5_4_eco.clean ] || break; \
	  input=5_route.odb; \
	done
	$(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	touch $@

$(NARROW_STAMPS)/final.done: $(NARROW_STAMPS)/final.sum $(NARROW_STAMPS)/eco.done
	$(NARROW_ORFS) do-finish
	$(NARROW_ORFS) do-gds
	touch $@

.PHONY: narrow_strip narrow_floorplan narrow_global_place narrow_place narrow_cts narrow_grt narrow_route narrow_eco narrow_final
narrow_strip: $(NARROW_STAMPS)/strip.done
narrow_floorplan: $(NARROW_STAMPS)/floorplan.done
narrow_global_place: $(NARROW_STAMPS)/global_place.done
narrow_place: $(NARROW_STAMPS)/place.done
narrow_cts: $(NARROW_STAMPS)/cts.done
narrow_grt: $(NARROW_STAMPS)/grt.done
narrow_route: $(NARROW_STAMPS)/route.done
narrow_eco: $(NARROW_STAMPS)/eco.done
narrow_final: $(NARROW_STAMPS)/final.done

# Sign-off's [power] sources for the narrowed floorplan
.PHONY: narrow_power_sources
narrow_power_sources: $(NARROW_STAMPS)/floorplan.done
	SOURCES_ODB=$(NARROW_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit flow/scripts/bump_sources.tcl

.PHONY: narrow_early
narrow_early: $(NARROW_STAMPS)/global_place.done
	signoff run signoff/bdec_narrow.toml --early $(NARROW_RESULTS)/3_3_place_gp.odb

# Utilization of the frozen netlist, as it entered the base floorplan, over
# the narrowed core. The core keeps the base height, so its aspect is
# 316.2 / 161.46.
NARROW_TARGET_ODB ?= $(NARROW_RESULTS)/6_final.odb
.PHONY: narrow_target_utilization
narrow_target_utilization:
	FLOORPLAN_ODB=$(NARROW_BASE_FLOORPLAN_ODB) TARGET_ODB=$(NARROW_TARGET_ODB) \
	  TARGET_UTILIZATION=54.0 TARGET_ASPECT=1.96 \
	  openroad -no_init -no_splash -exit scripts/targets/utilization.tcl

# Skew and idle power of the narrowed layout with the base's scripts, on
# sign-off's parasitics of the narrowed block (TARGET_SPEF_SLOW and the
# other corners). The logs stay under $(NARROW_DIR).
NARROW_SKEW = $(NARROW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/targets/skew.tcl \
	TARGET_ODB=$(abspath $(NARROW_TARGET_ODB)) TARGET_SDC=$(CURDIR)/flow/constraints/bdec.sdc

.PHONY: narrow_target_skew_slow narrow_target_skew_typical narrow_target_skew_fast narrow_target_idle_power
narrow_target_skew_slow:
	$(NARROW_SKEW) RUN_LOG_NAME_STEM=skew_slow TARGET_CORNER=slow TARGET_SPEF=$(abspath $(TARGET_SPEF_SLOW))
narrow_target_skew_typical:
	$(NARROW_SKEW) RUN_LOG_NAME_STEM=skew_typical TARGET_CORNER=typical TARGET_SPEF=$(abspath $(TARGET_SPEF_TYPICAL))
narrow_target_skew_fast:
	$(NARROW_SKEW) RUN_LOG_NAME_STEM=skew_fast TARGET_CORNER=fast TARGET_SPEF=$(abspath $(TARGET_SPEF_FAST))

narrow_target_idle_power: dictionary
	scripts/targets/idle_power.sh $(NARROW_TARGET_ODB) $(NARROW_DIR)/targets/idle_power $(TARGET_SPEF_TYPICAL)

# North, south and west pins where the base has them, east pins on the
# narrowed edge in the base's order and spacing
KEPT_BASE_ODB ?= $(NARROW_BASE_ODB)
KEPT_NARROW_ODB ?= $(NARROW_RESULTS)/6_final.odb
.PHONY: kept_pins
kept_pins:
	KEPT_BASE_ODB=$(KEPT_BASE_ODB) KEPT_NARROW_ODB=$(KEPT_NARROW_ODB) \
	  openroad -no_init -no_splash -exit scripts/kept_pins.tcl

# CHECKS

PLACED_ODB := $(RESULTS)/3_3_place_gp.odb

.PHONY: check_floorplan
check_floorplan: $(STAMPS)/global_place.done
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Timing at the slow corner of the placed database, by unit
REPORT_ODB ?= $(PLACED_ODB)
.PHONY: report_place
report_place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_DIR=$(abspath $(FLOW_DIR))/reports/place

# The same for the routed database, with the slow corner's extracted
# parasitics (REPORT_SPEF, from sign-off's run)
REPORT_SPEF ?=
.PHONY: report_final
report_final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  REPORT_ODB=$(abspath $(RESULTS)/6_final.odb) REPORT_SPEF=$(abspath $(REPORT_SPEF)) \
	  REPORT_DIR=$(abspath $(FLOW_DIR))/reports/final

# Layout picture of the placed database
PICTURE_ODB ?= $(RESULTS)/3_5_place_dp.odb
PICTURE_NAME ?= placed
.PHONY: picture
picture:
	mkdir -p $(FLOW_DIR)/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(FLOW_DIR)/picture/boxes.txt \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	PICTURE_BOXES=$(FLOW_DIR)/picture/boxes.txt PICTURE_PNG=$(abspath $(FLOW_DIR))/picture/$(PICTURE_NAME).png \
	  klayout -zz -r flow/scripts/picture.py
	cp $(FLOW_DIR)/picture/$(PICTURE_NAME).png doc/$(PICTURE_NAME).png

# Sign-off's [power] sources for the current floorplan
.PHONY: power_sources
power_sources: $(STAMPS)/floorplan.done
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit flow/scripts/bump_sources.tcl

.PHONY: early
early: $(STAMPS)/global_place.done
	signoff run signoff/bdec.toml --early $(PLACED_ODB)

# CONTINUOUS INTEGRATION

.PHONY: dictionary
dictionary:
	python3 model/extract_dictionary.py --out build/dictionary

.PHONY: check_cases
check_cases: dictionary
	python3 tests/gen/make_cases.py --check

# The workload pages come from installed packages (gperf, tcllib), so the
# cases are built here and never committed. The target empties its folder,
# so no other target depends on it: the idle-power script runs beside the
# throughput script in a whole sign-off and reads the cases that this target
# wrote before them.
.PHONY: workload
workload:
	rm -rf build/workload
	python3 tests/gen/make_cases.py --workload build/workload

# CI places without the routability passes of global placement, which take
# half its time and change nothing that CI judges.
CI_FLOW := FLOW_DIR=build/flow-ci FLOW_ARGS=GPL_ROUTABILITY_DRIVEN=0

.PHONY: ci
ci: check_cases workload
	signoff run signoff/bdec.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) copy_rate
	$(MAKE) global_place $(CI_FLOW)
	$(MAKE) early $(CI_FLOW)
	$(MAKE) check_floorplan $(CI_FLOW)

# SCAN AND RESET CHECKS

SCAN_NETLIST ?= $(RESULTS)/3_3_scan.v
SCAN_DIR ?= build/scan

GATESIM_NETLIST ?= $(RESULTS)/6_final.v
GATESIM_DIR ?= build/gatesim

.PHONY: scan_sim xcheck gatesim
scan_sim:
	FLOW_HOME=$(FLOW_HOME) scripts/scan/scan_sim.sh $(SCAN_NETLIST) $(SCAN_DIR)

xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck/xcheck.sh build/xcheck $(RTL)

# Reset while idle on a gate-level netlist, from all-ones, all-zeros and
# random starts (review finding DR-1)
gatesim:
	FLOW_HOME=$(FLOW_HOME) scripts/gatesim/gatesim.sh $(GATESIM_NETLIST) $(GATESIM_DIR)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE

TARGET_ODB ?= $(RESULTS)/6_final.odb
TARGET_FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb
SKEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/targets/skew.tcl \
	TARGET_ODB=$(abspath $(TARGET_ODB)) TARGET_SDC=$(CURDIR)/flow/constraints/bdec.sdc

.PHONY: targets target_vt_mix target_utilization target_skew_slow target_skew_typical target_skew_fast target_idle_power
targets: target_vt_mix target_utilization target_skew_slow target_skew_typical target_skew_fast target_idle_power

target_vt_mix:
	TARGET_ODB=$(TARGET_ODB) openroad -no_init -no_splash -exit scripts/targets/vt_mix.tcl

target_utilization:
	FLOORPLAN_ODB=$(TARGET_FLOORPLAN_ODB) TARGET_ODB=$(TARGET_ODB) \
	  openroad -no_init -no_splash -exit scripts/targets/utilization.tcl

target_skew_slow:
	$(SKEW) RUN_LOG_NAME_STEM=skew_slow TARGET_CORNER=slow TARGET_SPEF=$(abspath $(TARGET_SPEF_SLOW))
target_skew_typical:
	$(SKEW) RUN_LOG_NAME_STEM=skew_typical TARGET_CORNER=typical TARGET_SPEF=$(abspath $(TARGET_SPEF_TYPICAL))
target_skew_fast:
	$(SKEW) RUN_LOG_NAME_STEM=skew_fast TARGET_CORNER=fast TARGET_SPEF=$(abspath $(TARGET_SPEF_FAST))

target_idle_power: dictionary
	scripts/targets/idle_power.sh $(TARGET_ODB) build/targets/idle_power $(TARGET_SPEF_TYPICAL)

# A long history copy at each allowed copy width, one bench build a width
.PHONY: copy_rate
copy_rate: dictionary
	FLOW_HOME=$(FLOW_HOME) scripts/targets/copy_rate.sh build/copy_rate

# Cells and area by unit of the synthesized netlist, with the flow's own
# Liberty files
CELLS_NETLIST ?= $(RESULTS)/1_2_yosys.v
CELLS_DIR ?= build/cells
.PHONY: cells_by_unit
cells_by_unit:
	mkdir -p $(CELLS_DIR)
	CELLS_LIBS="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  CELLS_NETLIST=$(abspath $(CELLS_NETLIST)) CELLS_DIR=$(CELLS_DIR) \
	  yosys -q -l $(CELLS_DIR)/yosys.log -c scripts/targets/cells_by_unit.tcl
	python3 scripts/targets/cells_by_unit.py $(CELLS_DIR)/netlist.json $(CELLS_DIR)/stat.txt >$(CELLS_DIR)/cells_by_unit.txt
	cat $(CELLS_DIR)/cells_by_unit.txt

# WHOLE SIGN-OFF
# From a clean checkout of HEAD in $(RELEASE_DIR)/src: the base flow to the
# GDS, signoff run in both modes and the project's own scripts, then the
# same for the narrowed block from the base's routed database, the kept-pin
# check and the hand-off views of both.
RELEASE_DIR ?= build/release

.PHONY: signoff
# The script runs from a copy, since bash reads a script as it goes and the
# run takes hours while the tree may change.
signoff:
	mkdir -p $(RELEASE_DIR)
	cp scripts/signoff.sh $(RELEASE_DIR)/signoff.sh
	BDEC_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) $(RELEASE_DIR)/signoff.sh $(RELEASE_DIR)

.PHONY: clean_flow clean_narrow
clean_flow:
	rm -rf $(FLOW_DIR)
clean_narrow:
	rm -rf $(NARROW_DIR)

# HAND-OFF VIEWS
# The views of a routed database for chip integration, in VIEWS_DIR, one
# OpenROAD session at a time: GDS, abstract, netlists, parasitics, the SDC of
# each mode, and a timing model for each mode and corner with the block's
# derates added port by port, each corner in a session of its own, with a
# min library beside it whose clock-to-output arcs take the earliest path. The
# record of a whole sign-off run (the folder of make signoff, VIEWS_RELEASE)
# is gathered beside them, and the check compares the models with the
# timing in VIEWS_SIGNOFF.
# The flow's 6_final.sdc beside the database is in the flow's own mode, so
# each mode's SDC comes from flow/constraints/bdec.sdc, as in sign-off.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_NAME ?= base
VIEWS_DIR ?= build/views/$(VIEWS_NAME)
VIEWS_RELEASE ?= $(RELEASE_DIR)
VIEWS_SIGNOFF ?= $(VIEWS_RELEASE)/src/build/signoff/bdec

VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(VIEWS_OUT)/work \
	NUM_CORES=$(NUM_CORES) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_DIR=$(VIEWS_OUT)
VIEWS_MODE = $(VIEWS) RUN_SCRIPT=$(CURDIR)/scripts/views/mode.tcl RUN_LOG_NAME_STEM=mode_$(1) \
	VIEWS_MODE=$(1) VIEWS_SDC=$(CURDIR)/flow/constraints/bdec.sdc VIEWS_SPEF_SLOW=$(VIEWS_OUT)/bdec_slow.spef
VIEWS_MODEL = $(VIEWS) RUN_SCRIPT=$(CURDIR)/scripts/views/model.tcl RUN_LOG_NAME_STEM=model_$(1)_$(2) \
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODE_SDC=$(VIEWS_OUT)/bdec_$(1).sdc VIEWS_SPEF=$(VIEWS_OUT)/bdec_$(2).spef
VIEWS_CHECK = $(VIEWS) RUN_SCRIPT=$(CURDIR)/scripts/views/check.tcl RUN_LOG_NAME_STEM=check_$(1) \
	VIEWS_CORNER=$(1) VIEWS_ABSTRACT=$(VIEWS_OUT)/bdec.lef VIEWS_NETLIST=$(VIEWS_OUT)/bdec.v \
	VIEWS_FUNC_MODEL=$(VIEWS_OUT)/bdec_func_$(1).lib VIEWS_FUNC_MIN_MODEL=$(VIEWS_OUT)/bdec_func_$(1)_min.lib \
	VIEWS_SHIFT_MODEL=$(VIEWS_OUT)/bdec_shift_$(1).lib \
	VIEWS_MODE_SDC=$(VIEWS_OUT)/bdec_func.sdc VIEWS_LATENCY=$(VIEWS_OUT)/bdec_func_$(1).latency \
	VIEWS_SLACKS=$(VIEWS_OUT)/bdec_func_$(1).slacks VIEWS_SIGNOFF=$(abspath $(VIEWS_SIGNOFF))
VIEWS_RECORD = scripts/views/record.sh $(VIEWS_RELEASE) $(VIEWS_SIGNOFF) $(VIEWS_DIR) $(VIEWS_ODB)

.PHONY: views views_record
views:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/bdec.gds
	$(VIEWS) RUN_SCRIPT=$(CURDIR)/scripts/views/layout.tcl RUN_LOG_NAME_STEM=layout
	$(call VIEWS_MODE,func)
	$(call VIEWS_MODE,shift)
	$(call VIEWS_MODEL,func,slow)
	$(call VIEWS_MODEL,func,fast)
	$(call VIEWS_MODEL,shift,slow)
	$(call VIEWS_MODEL,shift,fast)
	$(call VIEWS_CHECK,slow)
	$(call VIEWS_CHECK,fast)
	$(VIEWS_RECORD)

views_record:
	$(VIEWS_RECORD)
