# Project checks of the targets that sign-off does not measure
# Each check writes its result line into $(CHECKS_DIR) and fails on a miss or when it cannot run.

BUILD ?= build
TOP ?= echidna_me
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_JOBS ?= 3
VERILATOR ?= verilator
# Macros for the RTL, such as the base's update step (CHECK_DEFINES=ME_VERTICAL_UPDATE_STEP=2) or the
# derivative's size and SRAM clock gates ("CHECK_DEFINES=ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1"), a
# list that is passed as one word
CHECK_DEFINES ?=
CHECK_MATCH_PIXELS := $(or $(patsubst ME_MATCH_PIXELS=%,%,$(filter ME_MATCH_PIXELS=%,$(CHECK_DEFINES))),32)

-include tools/checks_sim.mk

CHECK_RTL := $(sort $(wildcard rtl/*.sv))
CHECK_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/icg_cell.sv

# Latency probe on bench cases, the derivative's own at 16 pixels a cycle
LATENCY_CASES ?= phases workload smallest
LATENCY_CASE_DIR := tests/cases$(if $(filter-out 32,$(CHECK_MATCH_PIXELS)),/m$(CHECK_MATCH_PIXELS))
LATENCY_DIR := $(CHECKS_DIR)/latency$(if $(filter-out 32,$(CHECK_MATCH_PIXELS)),_m$(CHECK_MATCH_PIXELS))
LATENCY_PROBE := $(LATENCY_DIR)/obj/latency_probe
LATENCY_LOGS := $(foreach case,$(LATENCY_CASES),$(LATENCY_DIR)/$(case).log)

# The probe is built again when the macros change, not only its sources
$(LATENCY_DIR)/defines.sum: FORCE
	@mkdir -p $(LATENCY_DIR)
	@scripts/stage_stamp.sh $@ 'CHECK_DEFINES=$(strip $(CHECK_DEFINES))'

$(LATENCY_PROBE): $(CHECK_RTL) $(CHECK_MODELS) tb/checks/latency_probe.sv $(LATENCY_DIR)/defines.sum
	mkdir -p $(LATENCY_DIR)
	$(VERILATOR) --binary --timing -j $(CHECK_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module latency_probe -Mdir $(LATENCY_DIR)/obj -o latency_probe $(addprefix -D,$(CHECK_DEFINES)) \
		$(CHECK_MODELS) $(CHECK_RTL) tb/checks/latency_probe.sv > $(LATENCY_DIR)/build.log 2>&1 \
		|| { tail -20 $(LATENCY_DIR)/build.log; exit 1; }

$(LATENCY_DIR)/%.log: $(LATENCY_PROBE) $(LATENCY_CASE_DIR)/%/counts.hex
	rm -f $@
	timeout 600 $(LATENCY_PROBE) +case=$(LATENCY_CASE_DIR)/$* +log=$@ $(PROBE_FLAGS) > $(LATENCY_DIR)/$*.run.log 2>&1 \
		|| { tail -20 $(LATENCY_DIR)/$*.run.log; exit 1; }

# The loop check also runs the stall cases with seeded pauses of valid on the three input streams and
# of ready on vout. LOOP_PAUSE_SEED=0 runs them without pauses, which the check must fail. The seed is
# in the log's name, so that a log of another seed is never taken.
LOOP_STALL_CASES ?= stalls
LOOP_PAUSE_SEED ?= 3
LOOP_STALL_LOGS := $(foreach case,$(LOOP_STALL_CASES),$(LATENCY_DIR)/$(case).pause$(LOOP_PAUSE_SEED).log)

$(LATENCY_DIR)/%.pause$(LOOP_PAUSE_SEED).log: $(LATENCY_PROBE) $(LATENCY_CASE_DIR)/%/counts.hex
	rm -f $@
	timeout 600 $(LATENCY_PROBE) +case=$(LATENCY_CASE_DIR)/$* +log=$@ +pause_seed=$(LOOP_PAUSE_SEED) $(PROBE_FLAGS) \
		> $(@:.log=.run.log) 2>&1 || { tail -20 $(@:.log=.run.log); exit 1; }

.PHONY: check-fetch-latency check-loop-latency check-slvt check-utilization check-reset-x check-scan-shift \
	check-scan check-targets check-spares check-layers check-sram-clock-gate check-sram-clock-edges

check-fetch-latency:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/fetch_latency.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LATENCY_LOGS) \
		|| { echo "FAIL fetch_latency the probe did not run" | tee $(CHECKS_DIR)/fetch_latency.txt; exit 1; }
	python3 scripts/check_fetch_latency.py --expect 4 --match-pixels $(CHECK_MATCH_PIXELS) \
		--result $(CHECKS_DIR)/fetch_latency.txt $(LATENCY_LOGS)

check-loop-latency:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/loop_latency.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LATENCY_LOGS) $(LOOP_STALL_LOGS) \
		|| { echo "FAIL loop_latency the probe did not run" | tee $(CHECKS_DIR)/loop_latency.txt; exit 1; }
	python3 scripts/check_loop_latency.py --expect 10 --match-pixels $(CHECK_MATCH_PIXELS) \
		--result $(CHECKS_DIR)/loop_latency.txt $(LATENCY_LOGS) $(LOOP_STALL_LOGS)

# Vt mix of the latest netlist
SLVT_NETLIST ?= $(firstword $(wildcard $(BUILD)/$(TOP)/placed.v) $(BUILD)/synth/$(TOP).v)

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_slvt.py --limit 35 --result $(CHECKS_DIR)/slvt_share.txt $(SLVT_NETLIST)

# Utilization of the placed design, in the floorplan rules' band around the 50% start
UTILIZATION_DEF ?= $(BUILD)/$(TOP)/6_place_detail.def

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_utilization.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --range 40 60 \
		--result $(CHECKS_DIR)/utilization.txt $(UTILIZATION_DEF)

# Four-state reset from X
check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_x.py --work $(CHECKS_DIR)/reset --simulator '$(FOUR_STATE_SIM) $(addprefix -D ,$(CHECK_DEFINES))' \
		--result $(CHECKS_DIR)/reset_x.txt $(CHECK_MODELS) $(CHECK_RTL) tb/checks/reset_x_tb.sv

# Scan shift through the stitched chains of the placed netlist
SCAN_NETLIST ?= $(BUILD)/$(TOP)/placed.v
SCAN_REPORT ?= $(BUILD)/$(TOP)/reports/scan_chains.txt

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORT) \
		--kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(CHECK_MODELS) \
		--harness tb/checks/scan_shift_tb.sv --work $(CHECKS_DIR)/scan --simulator '$(GATE_SIM)' \
		--result $(CHECKS_DIR)/scan_shift.txt

check-scan: check-scan-shift

# Spare cells of the final layout; on the changed layout the change list says which are in use
SPARES_DEF ?= $(RESULTS_DIR)/final.def
SPARES_CHANGES ?= $(if $(filter eco,$(LAYOUT)),$(ECO_CHANGES))

check-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_spares.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --settings flow/settings.mk \
		$(if $(SPARES_CHANGES),--changes $(SPARES_CHANGES)) --report $(CHECKS_DIR)/spares_$(LAYOUT).rst \
		--result $(CHECKS_DIR)/spares_$(LAYOUT).txt $(SPARES_DEF)

# Clock gate of every SRAM macro in the gated derivative's netlist, and its clock edges in the sign-off
# power run against the macro's enabled cycles
GATE_NETLIST ?= $(RESULTS_DIR)/final.v
EDGES_ACTIVITY ?= $(BUILD)/signoff/$(TOP)_m16/activity/activity.tcl
EDGES_BLOCK ?= 40

# A layout's own setting, or nothing where only the environment holds it. Settings files export their
# settings, so a make for one layout that calls make for another would otherwise hand down its gate cell
# and its list of accepted lead misses, which name the same SRAM instances in every layout.
layout_setting = $(if $(filter environment%,$(origin $(1))),,$(strip $($(1))))

# The gate cell that the layout's settings name, else the RTL's own (rtl/me_clock_gate.sv)
GATE_CELL = $(or $(call layout_setting,SRAM_GATE_CELL),ICGx1_ASAP7_75t_R)

check-sram-clock-gate:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_sram_clock_gate.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --gate-cell $(GATE_CELL) \
		--report $(CHECKS_DIR)/sram_clock_gate.rpt --result $(CHECKS_DIR)/sram_clock_gate.txt $(GATE_NETLIST)

check-sram-clock-edges:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_sram_clock_edges.py --block $(EDGES_BLOCK) --report $(CHECKS_DIR)/sram_clock_edges.rpt \
		--result $(CHECKS_DIR)/sram_clock_edges.txt $(EDGES_ACTIVITY)

# Routed lead of every SRAM at SS against SRAM_CLOCK_LEAD within SRAM_LEAD_BAND, but for the misses in
# the layout's own SRAM_LEAD_MISSES; a layout without a band has its leads reported alone
LEADS_REPORT ?= $(REPORTS_DIR)/clock_final_slow.rpt
LEADS_BAND = $(call layout_setting,SRAM_LEAD_BAND)
LEADS_MISSES = $(call layout_setting,SRAM_LEAD_MISSES)
# B0 and the derivative are held to a band, so a settings file that lost it fails rather than reports
LEADS_BANDED_LAYOUTS := b0 m16

$(REPORTS_DIR)/clock_final_slow.rpt: $(RESULTS_DIR)/final.spef flow/report_clock.tcl flow/common.tcl | $(LOG_DIR)
	CLOCK_STAGE=final CLOCK_CORNER=slow $(call pnr_run,flow/report_clock.tcl,$(LOG_DIR)/clock_final_slow.log)
	test -s $@

.PHONY: check-sram-leads
check-sram-leads:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/sram_leads.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LEADS_REPORT) \
		|| { echo "FAIL sram_leads layout $(LAYOUT): no clock report $(LEADS_REPORT)" \
			| tee $(CHECKS_DIR)/sram_leads.txt; exit 1; }
	python3 scripts/check_sram_leads.py --layout $(LAYOUT) --aim $(SRAM_CLOCK_LEAD) \
		$(if $(LEADS_BAND),--band $(LEADS_BAND)) $(if $(LEADS_MISSES),--misses $(LEADS_MISSES)) \
		$(if $(filter $(LAYOUT),$(LEADS_BANDED_LAYOUTS)),--require-band) \
		--table $(CHECKS_DIR)/sram_leads.rpt --result $(CHECKS_DIR)/sram_leads.txt $(LEADS_REPORT)

# Mask layers of the changed layout's GDS against the base's: only metal and vias may differ.
# Both files are read as they stand.
ECO_MAY_DIFFER ?= M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8
PYTHON_EXE ?= python3

check-layers:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/compare_layers.py $(BASE_RESULTS_DIR)/final.gds $(ECO_RESULTS_DIR)/final.gds --top $(TOP) \
		--layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --may-differ $(ECO_MAY_DIFFER) --threads 3 \
		--report $(CHECKS_DIR)/layers_eco.rst --result $(CHECKS_DIR)/layers_eco.txt

# Every check that needs no placed netlist; all run, and the target fails if any missed
TARGET_CHECKS := check-fetch-latency check-loop-latency check-slvt check-utilization check-reset-x

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for check in $(TARGET_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS_DIR)/$$check.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$$check.log | tail -1 | grep . || echo "FAIL $$check gave no result line"; \
	done; \
	exit $$status

# Outline and pins against another build's final DEF or abstract, such as release 1.0's
# (make compare-pins PINS_REFERENCE=FILE [PINS_OTHER=FILE])
PINS_OTHER ?= $(RESULTS_DIR)/final.def

.PHONY: compare-pins
compare-pins:
	@test -n "$(PINS_REFERENCE)" || { echo "FAIL pins no PINS_REFERENCE given"; exit 1; }
	python3 scripts/compare_pins.py $(PINS_REFERENCE) $(PINS_OTHER)
