# Echidna-ME: synthesis, floorplan, power grid, scan and placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/settings.mk

export FLOW_HOME
export DESIGN_NAME := $(TOP)

# Layouts
# The base is the full flow, spare cells included. The change is made on the
# base's final database in metal alone (LAYOUT=eco), and every step after the
# final database (GDS, extraction, timing, hand-off views) serves both.
# The 1.2 GHz grade (LAYOUT=1200) is a layout of its own from the design's netlist, at its own period,
# with the settings of flow/settings_1200.mk over the base's. The 4K 120 Hz derivative (LAYOUT=m16) is
# the same RTL at 16 pixels a cycle, at 1.0 GHz, with flow/settings_m16.mk; it and the grade have the
# designed clock tree and its routed repairs. Revision B0 of the 4K 240 Hz product (LAYOUT=b0) lays out
# the design's function with a clock gate at every SRAM anew, with flow/settings_b0.mk and the designed tree.
LAYOUT ?= base
BASE_RESULTS_DIR := $(CURDIR)/$(BUILD)/$(DESIGN_NAME)
ECO_RESULTS_DIR := $(CURDIR)/$(BUILD)/$(DESIGN_NAME)_eco
GRADE_RESULTS_DIR := $(CURDIR)/$(BUILD)/$(DESIGN_NAME)_1200
M16_RESULTS_DIR := $(CURDIR)/$(BUILD)/$(DESIGN_NAME)_m16
B0_RESULTS_DIR := $(CURDIR)/$(BUILD)/$(DESIGN_NAME)_b0
DESIGNED_TREE_LAYOUTS := 1200 m16 b0
ifeq ($(LAYOUT),eco)
export RESULTS_DIR := $(ECO_RESULTS_DIR)
else ifeq ($(LAYOUT),base)
export RESULTS_DIR := $(BASE_RESULTS_DIR)
else ifeq ($(LAYOUT),1200)
export RESULTS_DIR := $(GRADE_RESULTS_DIR)
include flow/settings_1200.mk
else ifeq ($(LAYOUT),m16)
export RESULTS_DIR := $(M16_RESULTS_DIR)
include flow/settings_m16.mk
else ifeq ($(LAYOUT),b0)
export RESULTS_DIR := $(B0_RESULTS_DIR)
include flow/settings_b0.mk
else
$(error LAYOUT is base, eco, 1200, m16 or b0)
endif
export BASE_RESULTS_DIR
export ECO_CHANGES := flow/eco/vertical_update_step.txt
export REPORTS_DIR := $(RESULTS_DIR)/reports
# Set here, not taken from the environment: a make for one layout that calls make for another
# passes its own netlist down in the environment.
ifeq ($(LAYOUT),1200)
export CLOCK_PERIOD := $(GRADE_PERIOD)
export SYNTH_NETLIST_FILES := $(SYNTH_NETLIST)
else ifeq ($(LAYOUT),m16)
export CLOCK_PERIOD := $(DESIGN_PERIOD)
export SYNTH_NETLIST_FILES := $(M16_SYNTH_NETLIST)
else ifeq ($(LAYOUT),b0)
export CLOCK_PERIOD := $(DESIGN_PERIOD)
export SYNTH_NETLIST_FILES := $(B0_SYNTH_NETLIST)
else
export CLOCK_PERIOD := $(DESIGN_PERIOD)
export SYNTH_NETLIST_FILES := $(BASE_SYNTH_NETLIST)
endif
export SDC_FILE ?= $(FUNC_SDC)
export POWER_SOURCES := signoff/echidna_me.sources.toml
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps

$(LOG_DIR) $(STAMP_DIR) $(REPORTS_DIR):
	mkdir -p $@

.PHONY: FORCE
FORCE:

# Stages
# A stage runs again only when the content of its inputs changes: its script,
# the settings it reads, the netlist or constraints and their period, or the
# stamp of the stage before it. Each stamp holds a hash and is rewritten only when that differs.
#   $(1) stage  $(2) script  $(3) stage before  $(4) input files  $(5) settings
define stage
$(STAMP_DIR)/$(1).sum: $(if $(3),$(STAMP_DIR)/$(3).sum) $(4) FORCE | $(STAMP_DIR)
	@scripts/stage_stamp.sh $$@ flow/$(2).tcl flow/common.tcl $(if $(3),$(STAMP_DIR)/$(3).sum) $(4) \
		$(foreach setting,$(5),'$(setting)=$(strip $($(setting)))') \
		$(if $(filter $(SDC_FILE),$(4)),'CLOCK_PERIOD=$(CLOCK_PERIOD)')

$(RESULTS_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum | $(if $(3),$(RESULTS_DIR)/$(3).odb) $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(1)"
	$$(call pnr_run,flow/$(2).tcl,$(LOG_DIR)/$(1).log)
endef

# Reports and checks on a stage's database change nothing in it; a marker
# records that they ran and passed.
define check
$(STAMP_DIR)/$(1).sum: $(STAMP_DIR)/$(3).sum $(4) FORCE | $(STAMP_DIR)
	@scripts/stage_stamp.sh $$@ flow/$(2).tcl flow/common.tcl $(STAMP_DIR)/$(3).sum $(4) \
		$(foreach setting,$(5),'$(setting)=$(strip $($(setting)))')

$(REPORTS_DIR)/$(1).done: $(STAMP_DIR)/$(1).sum | $(RESULTS_DIR)/$(3).odb $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(1)"
	$$(call pnr_run,flow/$(2).tcl,$(LOG_DIR)/$(1).log)
	touch $$@
endef

LIBRARY_SETTINGS := PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES
GRID_SETTINGS := PDN_M5_STRAPS PDN_M6_STRAPS PDN_M7_STRAPS PDN_M8_STRAPS PDN_M9_STRAPS

ifeq ($(LAYOUT),eco)
$(eval $(call stage,final,eco_change,,$(BASE_RESULTS_DIR)/stamps/final.sum $(ECO_CHANGES), \
  FAST_LIB_FILES SET_RC_TCL RCX_RULES))
$(BASE_RESULTS_DIR)/stamps/final.sum:
	@echo "the base layout is not built: make layout"; exit 1
$(RESULTS_DIR)/final.odb: private PNR_THREADS := 8
else
$(eval $(call stage,1_floorplan,floorplan,,$(SYNTH_NETLIST_FILES), \
  $(LIBRARY_SETTINGS) $(GRID_SETTINGS) PLACE_SITE MAKE_TRACKS TAP_CELL_NAME MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y))
$(eval $(call stage,2_pdn,pdn,1_floorplan,, \
  $(GRID_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER))
$(eval $(call stage,3_scan_swap,scan_swap,2_pdn,,))
$(eval $(call stage,4_place_global,place_global,3_scan_swap,$(SDC_FILE), \
  PLACE_DENSITY DONT_USE_CELLS SET_RC_TCL GLOBAL_PLACEMENT_ARGS))
$(eval $(call stage,5_scan_stitch,scan_stitch,4_place_global,,))
SPARE_SETTINGS := SPARE_GROUPS SPARE_TILE SPARE_DENSE_UNITS SPARE_DENSE_WEIGHT SPARE_TIE_CELL SPARE_CELLS
$(eval $(call stage,6_place_detail,place_detail,5_scan_stitch,$(SDC_FILE) flow/spares.tcl, \
  DONT_USE_CELLS SET_RC_TCL PIXEL_INPUT_BUFFER $(SPARE_SETTINGS)))

$(eval $(call stage,7_cts,cts,6_place_detail,$(SDC_FILE) flow/$(CLOCK_TREE_TCL) $(SRAM_LEAD_OFFSETS), \
  FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL CTS_BUF_CELL CTS_BUF_LIST CTS_MAX_SKEW SRAM_CLOCK_LEAD CTS_TOOL_ARGS \
  HOLD_BUFFER_CELLS HOLD_SLACK_MARGIN HOLD_REPAIR_APART CLOCK_TREE_TCL $(GRADE_CTS_SETTINGS)))

$(eval $(call stage,8_route,route,7_cts,$(SDC_FILE), \
  FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  ROUTING_LAYER_ADJUSTMENT HOLD_BUFFER_CELLS HOLD_SLACK_MARGIN HOLD_REPAIR_APART ROUTE_SETUP_LIMIT ROUTE_HOLD_LIMIT \
  ROUTE_OVERFLOW_EDGES))
ifneq ($(filter $(LAYOUT),$(DESIGNED_TREE_LAYOUTS)),)
$(eval $(call stage,8_eco_setup,eco_setup,8_route,$(SDC_FILE),DONT_USE_CELLS SET_RC_TCL RCX_RULES ECO_SETUP_MARGIN))
endif
$(eval $(call stage,8_eco,eco,$(ECO_HOLD_FROM),$(SDC_FILE), \
  FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL RCX_RULES HOLD_BUFFER_CELLS ECO_HOLD_MARGIN ECO_HOLD_FROM))
$(RESULTS_DIR)/8_eco.odb: export ECO_FROM := $(ECO_HOLD_FROM)
$(RESULTS_DIR)/8_eco.odb: export ECO_STAGE := 8_eco
$(RESULTS_DIR)/8_eco.odb: export ECO_MARGIN := $(ECO_HOLD_MARGIN)
ifneq ($(filter $(LAYOUT),$(DESIGNED_TREE_LAYOUTS)),)
# The grade's last hold repair, after the slew repair, of misses alone
$(eval $(call stage,8_eco_hold,eco,8_eco_slew,$(SDC_FILE), \
  FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL RCX_RULES HOLD_BUFFER_CELLS ECO_HOLD_LAST_MARGIN))
$(RESULTS_DIR)/8_eco_hold.odb: export ECO_FROM := 8_eco_slew
$(RESULTS_DIR)/8_eco_hold.odb: export ECO_STAGE := 8_eco_hold
$(RESULTS_DIR)/8_eco_hold.odb: export ECO_MARGIN := $(ECO_HOLD_LAST_MARGIN)
endif
$(eval $(call stage,8_eco_slew,eco_slew,$(ECO_SLEW_FROM),$(SDC_FILE),FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL \
  RCX_RULES ECO_SLEW_FREE_CASE ECO_SLEW_FROM))
$(eval $(call stage,final,finish,$(FINISH_FROM),$(SDC_FILE),FAST_LIB_FILES DONT_USE_CELLS SET_RC_TCL FILL_CELLS \
  RCX_RULES FINISH_FROM))
endif

# The router runs on eight threads, every other stage on the default.
$(RESULTS_DIR)/8_route.odb $(RESULTS_DIR)/8_eco_setup.odb $(RESULTS_DIR)/8_eco.odb $(RESULTS_DIR)/8_eco_slew.odb \
  $(RESULTS_DIR)/8_eco_hold.odb: private PNR_THREADS := 8

$(eval $(call check,placed_report,report_placed,6_place_detail,$(SDC_FILE) $(POWER_SOURCES),DONT_USE_CELLS SET_RC_TCL))
$(eval $(call check,ci_checks,check_design,5_scan_stitch,$(SDC_FILE),DONT_USE_CELLS SET_RC_TCL))

.PHONY: floorplan pdn place cts route eco finish
floorplan: $(RESULTS_DIR)/1_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(REPORTS_DIR)/placed_report.done
cts: $(RESULTS_DIR)/7_cts.odb
route: $(RESULTS_DIR)/8_route.odb
eco: $(RESULTS_DIR)/$(FINISH_FROM).odb
finish: $(RESULTS_DIR)/final.odb

# Clock report at each corner of a stage with a tree (make clock-report CLOCK_STAGE=final)
CLOCK_STAGE ?= 7_cts
CLOCK_CORNERS ?= slow fast

.PHONY: clock-report
clock-report: $(RESULTS_DIR)/$(CLOCK_STAGE).odb $(if $(filter final,$(CLOCK_STAGE)),$(RESULTS_DIR)/final.spef) | $(LOG_DIR) $(REPORTS_DIR)
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
		$(call pnr_run,flow/report_clock.tcl,$(LOG_DIR)/clock_$(CLOCK_STAGE)_$$corner.log); \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(REPORTS_DIR)/clock_$(CLOCK_STAGE)_$(corner).rpt)

# Hold buffers by where they sit (SRAM, pixel, vector and scan inputs, scan links, the rest) on a stage
HOLD_STAGE ?= final

.PHONY: hold-buffers
hold-buffers: $(RESULTS_DIR)/$(HOLD_STAGE).odb | $(LOG_DIR)
	HOLD_STAGE=$(HOLD_STAGE) $(call pnr_run,flow/report_hold_buffers.tcl,$(LOG_DIR)/hold_buffers_$(HOLD_STAGE).log)
	cat $(REPORTS_DIR)/hold_buffers_$(HOLD_STAGE).rpt

# Fetch-path slack of each bank, for the hand-off
$(REPORTS_DIR)/fetch_slack.rst: $(RESULTS_DIR)/final.spef flow/report_fetch.tcl flow/common.tcl $(SDC_FILE) | $(LOG_DIR)
	$(call pnr_run,flow/report_fetch.tcl,$(LOG_DIR)/fetch_slack.log)
	test -s $@

.PHONY: fetch-slack
fetch-slack: $(REPORTS_DIR)/fetch_slack.rst
	cat $<

# GDS: the final DEF with the cells' layouts; the SRAMs have none and keep their LEF view
PYTHON_EXE ?= python3

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb scripts/def_to_gds.py | $(LOG_DIR)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH_FILE) \
		$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_FILES),--gds $(gds)) --empty fakeram_256x128 --empty fakeram_256x64 \
		--top $(DESIGN_NAME) --out $@.partial > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	mv $@.partial $@

# Final parasitics, extracted by OpenROAD as sign-off does (flow/extract.tcl says why)
EXTRACTOR ?= openroad

$(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb flow/extract.tcl $(SET_RC_TCL) | $(LOG_DIR)
	$(EXTRACTOR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl > $(LOG_DIR)/extract.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/extract.log; exit 1; }
	test -s $@

# Final timing, one session for each mode and corner, as sign-off reads them
TIMING_MODES := func shift
TIMING_CORNERS := slow typical fast
timing_sdc_func := $(FUNC_SDC)
timing_sdc_shift := constraints/shift.sdc

define final_timing
$(REPORTS_DIR)/final_$(1)_$(2).rpt: $(RESULTS_DIR)/final.spef flow/final_timing.tcl flow/common.tcl $(timing_sdc_$(1)) \
		| $(LOG_DIR)
	TIMING_MODE=$(1) TIMING_CORNER=$(2) SDC_FILE=$(timing_sdc_$(1)) \
		$$(call pnr_run,flow/final_timing.tcl,$(LOG_DIR)/final_$(1)_$(2).log)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call final_timing,$(mode),$(corner)))))

FINAL_TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(REPORTS_DIR)/final_$(mode)_$(corner).rpt))

$(REPORTS_DIR)/final_timing.rpt: $(FINAL_TIMING)
	for mode in $(TIMING_MODES); do \
		for corner in $(TIMING_CORNERS); do \
			sed "s/^/$$mode /" $(REPORTS_DIR)/final_$${mode}_$${corner}.rpt; \
		done; \
	done > $@.partial
	mv $@.partial $@

.PHONY: gds layout final-timing
final-timing: $(REPORTS_DIR)/final_timing.rpt
	cat $<
gds: $(RESULTS_DIR)/final.gds
layout: gds $(REPORTS_DIR)/final_timing.rpt

# Files that sign-off reads
.PHONY: signoff-files
signoff-files:
	@for file in $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds $(SYNTH_NETLIST_FILES); do \
		test -s $$file || { echo "missing: $$file"; exit 1; }; \
	done
	@echo "sign-off files present"

# Picture
OPENROAD ?= openroad
PICTURE_WIDTH ?= 800

.PHONY: picture
PICTURE_STAGE ?= final
PICTURE_NAME ?= layout_final

picture: $(RESULTS_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(RESULTS_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(CURDIR)/runs/$(PICTURE_NAME).png \
	PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl \
		> $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	test -s runs/$(PICTURE_NAME).png

# Floorplan and scan rules
check_floorplan = python3 scripts/check_floorplan.py --def $(1) --settings flow/settings.mk \
	--limits signoff/echidna_me.limits.toml $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

.PHONY: check-floorplan
check-floorplan: $(RESULTS_DIR)/6_place_detail.odb
	$(call check_floorplan,$(RESULTS_DIR)/6_place_detail.def)

# Supply sources for sign-off's drop analysis, from the M9 straps of the grid
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/2_pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/$(DESIGN_NAME)/2_pdn.def $(POWER_SOURCES)

# CI: the flow through global placement and scan, with its checks; every layout's grid feeds from the
# committed supply sources (their first line names the DEF they were read from).
.PHONY: ci-flow
# The floorplan rules at global placement, where only a cell deeper than the legalizer's reach in a
# hard blockage fails. The derivative's global placement leaves 24 crossbar cells of
# the previous frame up to 41 um inside the notch, east of bank 7, beyond that allowance, and B0's
# leaves 3 or 4 match cells about 12 um inside the notch's corner, beside the match unit at the east
# end of the middle band. The legalizer takes every one out, so their rules are checked on the
# detailed placement.
ifneq ($(filter $(LAYOUT),m16 b0),)
CI_FLOORPLAN_STAGE := 6_place_detail
CI_FLOORPLAN_FLAGS :=
else
CI_FLOORPLAN_STAGE := 5_scan_stitch
CI_FLOORPLAN_FLAGS := --global
endif

ci-flow: $(REPORTS_DIR)/ci_checks.done $(RESULTS_DIR)/$(CI_FLOORPLAN_STAGE).odb
	$(call check_floorplan,$(RESULTS_DIR)/$(CI_FLOORPLAN_STAGE).def) $(CI_FLOORPLAN_FLAGS)
	python3 scripts/bump_sources.py $(BUILD)/$(notdir $(RESULTS_DIR))/2_pdn.def $(RESULTS_DIR)/sources.toml
	diff <(sed 1d $(POWER_SOURCES)) <(sed 1d $(RESULTS_DIR)/sources.toml) \
		|| { echo "$(POWER_SOURCES) is stale: make power-sources"; exit 1; }

# Project checks of the targets that sign-off does not measure
include scripts/checks.mk

# Hand-off views: abstract, timing models, netlist, parasitics, constraints, GDS
include flow/handoff.mk

# Sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 6

# Constraints and taps on the placed layout, before routing (the base, LAYOUT=1200, m16 or b0)
EARLY_SIGNOFF_CONFIG = $(if $(filter 1200,$(LAYOUT)),$(GRADE_SIGNOFF_CONFIG),$(if $(filter m16,$(LAYOUT)),$(M16_SIGNOFF_CONFIG),$(if $(filter b0,$(LAYOUT)),$(B0_SIGNOFF_CONFIG),$(BASE_SIGNOFF_CONFIG))))

.PHONY: signoff-early
signoff-early: $(RESULTS_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(EARLY_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RESULTS_DIR)/5_scan_stitch.def \
		--out $(BUILD)/signoff/early$(if $(filter 1200 m16 b0,$(LAYOUT)),_$(LAYOUT))

# Equivalence of the last netlist of the CI flow with the RTL
.PHONY: equivalence-ci
equivalence-ci: $(RESULTS_DIR)/5_scan_stitch.odb
	$(MAKE) equivalence-placed

# Whole sign-off from a clean checkout
# The five layouts are built to GDS: the 1.0 GHz base and change, the 1.2 GHz grade, the derivative and
# revision B0. The hand-off views are made from the change first, because the command's planted faults
# check them, and from the other three into folders of their own. Each layout then gets the sign-off
# command and the project's own checks, which run whether or not the command passes, on its routed
# netlist (the scan chains are stitched again in clock order at the tree, so the change's report comes
# from the base). Two runs go side by side and the next when one ends (SIGNOFF_RUNS=1 for one at a
# time); two together took about 25 GB of the machine's 47.
# SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_ARGS=--release applies the release bars.
BASE_SIGNOFF_CONFIG := signoff/$(TOP)_base.toml
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1200.toml
M16_SIGNOFF_CONFIG := signoff/$(TOP)_m16.toml
B0_SIGNOFF_CONFIG := signoff/$(TOP)_b0.toml
SIGNOFF_RUNS ?= 2
SCAN_CHAIN_REPORT := $(BASE_RESULTS_DIR)/reports/scan_chains_cts.txt

.PHONY: layouts signoff signoff-base signoff-eco signoff-1200 signoff-m16 signoff-b0
# The change's sign-off compares its netlist with the design's own synthesis, from which the grade is
# also laid out.
layouts:
	$(MAKE) LAYOUT=base layout
	$(MAKE) LAYOUT=eco layout
	$(MAKE) synth
	$(MAKE) LAYOUT=1200 layout
	$(MAKE) LAYOUT=m16 layout
	$(MAKE) LAYOUT=b0 layout

signoff: layouts
	status=0; \
	$(MAKE) LAYOUT=eco handoff || status=1; \
	$(MAKE) LAYOUT=1200 handoff || status=1; \
	$(MAKE) LAYOUT=m16 handoff || status=1; \
	$(MAKE) LAYOUT=b0 handoff || status=1; \
	$(MAKE) -k -j $(SIGNOFF_RUNS) signoff-base signoff-eco signoff-1200 signoff-m16 signoff-b0 || status=1; \
	exit $$status

signoff-base:
	status=0; \
	$(SIGNOFF) run $(BASE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_base \
		|| status=1; \
	$(MAKE) -j1 LAYOUT=base -k check-targets check-floorplan check-scan check-spares \
		CHECKS_DIR=$(BUILD)/checks_base "CHECK_DEFINES=$(BASE_DEFINES)" \
		SLVT_NETLIST=$(BASE_RESULTS_DIR)/final.v SCAN_NETLIST=$(BASE_RESULTS_DIR)/final.v \
		SCAN_REPORT=$(SCAN_CHAIN_REPORT) || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) -j1 LAYOUT=eco -k check-targets check-scan check-spares check-layers fetch-slack \
		SLVT_NETLIST=$(ECO_RESULTS_DIR)/final.v SCAN_NETLIST=$(ECO_RESULTS_DIR)/final.v \
		SCAN_REPORT=$(SCAN_CHAIN_REPORT) || status=1; \
	exit $$status

signoff-1200:
	status=0; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_1200 \
		|| status=1; \
	$(MAKE) -j1 LAYOUT=1200 -k check-targets check-floorplan check-scan check-spares fetch-slack \
		CHECKS_DIR=$(BUILD)/checks_1200 UTILIZATION_DEF=$(GRADE_RESULTS_DIR)/6_place_detail.def \
		SLVT_NETLIST=$(GRADE_RESULTS_DIR)/final.v SCAN_NETLIST=$(GRADE_RESULTS_DIR)/final.v \
		SCAN_REPORT=$(GRADE_RESULTS_DIR)/reports/scan_chains_cts.txt || status=1; \
	exit $$status

signoff-m16:
	status=0; \
	$(SIGNOFF) run $(M16_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_m16 \
		|| status=1; \
	$(MAKE) -j1 LAYOUT=m16 -k check-targets check-floorplan check-scan check-spares fetch-slack \
		check-sram-clock-gate check-sram-clock-edges check-sram-leads \
		CHECKS_DIR=$(BUILD)/checks_m16 "CHECK_DEFINES=$(M16_DEFINES)" \
		UTILIZATION_DEF=$(M16_RESULTS_DIR)/6_place_detail.def \
		SLVT_NETLIST=$(M16_RESULTS_DIR)/final.v SCAN_NETLIST=$(M16_RESULTS_DIR)/final.v \
		SCAN_REPORT=$(M16_RESULTS_DIR)/reports/scan_chains_cts.txt || status=1; \
	exit $$status

signoff-b0:
	status=0; \
	$(SIGNOFF) run $(B0_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_b0 \
		|| status=1; \
	$(MAKE) -j1 LAYOUT=b0 -k check-targets check-floorplan check-scan check-spares fetch-slack \
		check-sram-clock-gate check-sram-clock-edges check-sram-leads \
		CHECKS_DIR=$(BUILD)/checks_b0 "CHECK_DEFINES=$(B0_DEFINES)" \
		UTILIZATION_DEF=$(B0_RESULTS_DIR)/6_place_detail.def \
		SLVT_NETLIST=$(B0_RESULTS_DIR)/final.v SCAN_NETLIST=$(B0_RESULTS_DIR)/final.v \
		SCAN_REPORT=$(B0_RESULTS_DIR)/reports/scan_chains_cts.txt \
		EDGES_ACTIVITY=$(BUILD)/signoff/$(TOP)_b0/activity/activity.tcl EDGES_BLOCK=20 || status=1; \
	exit $$status

# The five layouts against another build folder, such as one made from release 2.0's own commit (make
# compare-release RELEASE_BUILD=FOLDER). flow/release_layouts.txt says of each whether it is the same,
# its DEF byte for byte and its GDS record for record but for the time stamps, or changed on purpose,
# its DEF different.
RELEASE_LAYOUTS := flow/release_layouts.txt

.PHONY: compare-release
compare-release:
	@test -n "$(RELEASE_BUILD)" || { echo "FAIL release no RELEASE_BUILD given"; exit 1; }
	python3 scripts/compare_release.py --list $(RELEASE_LAYOUTS) --release $(RELEASE_BUILD) --build $(BUILD) \
		--layouts $(DESIGN_NAME) $(DESIGN_NAME)_eco $(DESIGN_NAME)_1200 $(DESIGN_NAME)_m16 $(DESIGN_NAME)_b0

# The netlists of the design, the base and the derivative as released in 1.4: by the SHA-256 recorded
# from release 1.4's build, or byte for byte against another build folder (RELEASE_BUILD=FOLDER), B0's
# netlist then too
NETLIST_RECORD ?= runs/release-1-4-netlists.sha256
.PHONY: compare-netlists
compare-netlists: $(SYNTH_NETLIST) $(BASE_SYNTH_NETLIST) $(M16_SYNTH_NETLIST) $(if $(RELEASE_BUILD),$(B0_SYNTH_NETLIST))
	@status=0; \
	if [ -n "$(RELEASE_BUILD)" ]; then \
		for netlist in $(SYNTH_NETLIST) $(BASE_SYNTH_NETLIST) $(M16_SYNTH_NETLIST) $(B0_SYNTH_NETLIST); do \
			cmp $(RELEASE_BUILD)/$${netlist#$(BUILD)/} $$netlist && echo "same: $$netlist" || status=1; \
		done; \
	else \
		test -s $(NETLIST_RECORD) || { echo "FAIL netlists no record $(NETLIST_RECORD)"; exit 1; }; \
		grep -v '^#' $(NETLIST_RECORD) | sed 's|  build/|  $(BUILD)/|' | sha256sum --strict -c - || status=1; \
		test $$(grep -vc '^#' $(NETLIST_RECORD)) -eq 3 || { echo "the record names $$(grep -vc '^#' $(NETLIST_RECORD)) netlists, not 3"; status=1; }; \
	fi; \
	if [ -n "$(RELEASE_BUILD)" ]; then released="in $(RELEASE_BUILD)"; else released="as released in 1.4"; fi; \
	if [ $$status -eq 0 ]; then echo "PASS netlists of the design, the base, the derivative$(if $(RELEASE_BUILD), and B0) $$released"; \
	else echo "FAIL netlists differ from those $$released"; fi; \
	exit $$status

# Checks run on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Slack through the nets of the metal-only change, on either layout (make eco-paths LAYOUT=eco)
.PHONY: eco-paths
eco-paths: $(RESULTS_DIR)/final.spef | $(LOG_DIR)
	for corner in slow fast; do \
		ECO_PATH_CORNER=$$corner SDC_FILE=$(FUNC_SDC) \
		$(call pnr_run,flow/report_eco_paths.tcl,$(LOG_DIR)/eco_paths_$$corner.log); \
	done
	paste -d ' ' $(REPORTS_DIR)/eco_paths_slow.txt $(REPORTS_DIR)/eco_paths_fast.txt
