# Hand-off views for chip integration, from the final layout
# Included after the settings and the stage rules, whose RESULTS_DIR, LIB_FILES,
# FUNC_SDC, KLAYOUT_TECH_FILE, PYTHON_EXE and pnr_run it uses.

# The 1.2 GHz grade's views have a folder of their own.
HANDOFF_DIR := $(BUILD)/handoff$(if $(filter 1200 m16 b0,$(LAYOUT)),_$(LAYOUT))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4

# Source database
# A placed stage serves for a trial: HANDOFF_STAGE=6_place_detail HANDOFF_PARASITICS=placement.
HANDOFF_STAGE ?= final
HANDOFF_PARASITICS ?= extract
HANDOFF_DATABASE = $(RESULTS_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_GDS_SOURCE = $(RESULTS_DIR)/final.gds
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Corners
# The SRAM macros have a typical view only, and it is read at every corner.
HANDOFF_CORNERS := slow typical fast
handoff_libs_slow = $(LIB_FILES)
handoff_libs_typical = $(subst _SS_,_TT_,$(LIB_FILES))
handoff_libs_fast = $(subst _SS_,_FF_,$(LIB_FILES))

HANDOFF_MODES := func shift
mode_sdc_func = $(FUNC_SDC)
mode_sdc_shift = constraints/shift.sdc

HANDOFF_LAYOUT_VIEWS := $(foreach ext,lef v spef,$(HANDOFF_DIR)/$(TOP).$(ext))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_PINS := $(HANDOFF_DIR)/$(TOP)_pins.rst
HANDOFF_CLOCK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).rpt)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/model.sdc
HANDOFF_SETTINGS := $(HANDOFF_WORK)/settings.sum

handoff_env = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

$(HANDOFF_WORK):
	mkdir -p $@

# The views are remade when the source or its parasitics setting changes.
$(HANDOFF_SETTINGS): FORCE | $(HANDOFF_WORK)
	@scripts/stage_stamp.sh $@ 'HANDOFF_STAGE=$(HANDOFF_STAGE)' 'HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)' \
		'LIB_FILES=$(strip $(LIB_FILES))' 'RCX_RULES=$(RCX_RULES)'

$(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_CLOCK_REPORTS): private PNR_THREADS = $(HANDOFF_THREADS)

# Abstract, netlist and parasitics
$(HANDOFF_LAYOUT_VIEWS) &: flow/handoff_views.tcl flow/common.tcl $(HANDOFF_DATABASE) $(HANDOFF_SETTINGS) \
		$(if $(filter extract,$(HANDOFF_PARASITICS)),$(RESULTS_DIR)/final.spef) \
		$(FUNC_SDC) | $(HANDOFF_WORK)
	$(handoff_env) SDC_FILE=$(FUNC_SDC) $(call pnr_run,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log)

# Constraints by mode, with the port budgets resolved against the layout
$(HANDOFF_DIR)/$(TOP).%.sdc: flow/handoff_sdc.tcl $(HANDOFF_DIR)/$(TOP).spef
	$(handoff_env) HANDOFF_MODE=$* SDC_FILE=$(mode_sdc_$*) \
		$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_DIR)/$(TOP).$(mode).sdc: $(mode_sdc_$(mode))))

# Functional constraints without port drivers, for the timing models
$(HANDOFF_MODEL_SDC): $(FUNC_SDC) | $(HANDOFF_WORK)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# Timing models, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: flow/handoff_model.tcl $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_MODEL_SDC)
	$(handoff_env) HANDOFF_CORNER=$* SDC_FILE=$(HANDOFF_MODEL_SDC) LIB_FILES="$(handoff_libs_$*)" \
		$(call pnr_run,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)

# Clock arrival against the models' insertion delay, one session a corner
$(HANDOFF_WORK)/clock_%.rpt: flow/handoff_clock.tcl $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_MODEL_SDC) \
		$(HANDOFF_DIR)/$(TOP)_%.lib
	$(handoff_env) HANDOFF_CORNER=$* SDC_FILE=$(HANDOFF_MODEL_SDC) LIB_FILES="$(handoff_libs_$*)" \
		$(call pnr_run,flow/handoff_clock.tcl,$(HANDOFF_WORK)/clock_$*.log)

# Pin table
$(HANDOFF_PINS): scripts/handoff_pins.py $(RESULTS_DIR)/$(HANDOFF_STAGE).def | $(HANDOFF_WORK)
	python3 scripts/handoff_pins.py --def $(RESULTS_DIR)/$(HANDOFF_STAGE).def --top $(TOP) --out $@

# Layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS_SOURCE) | $(HANDOFF_WORK)
	cp $< $@

# Checks of the abstract, the GDS and the models against the design
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --rtl rtl/$(TOP).sv --top $(TOP) \
	--def $(RESULTS_DIR)/$(HANDOFF_STAGE).def --lef $(HANDOFF_DIR)/$(TOP).lef \
	--gds $(HANDOFF_DIR)/$(TOP).gds --layer-map $(KLAYOUT_TECH_FILE) \
	$(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: handoff handoff-views handoff-clock check-handoff
handoff-views: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_PINS)

handoff-clock: $(HANDOFF_CLOCK_REPORTS)
	cat $^

# The check reads the views as they stand and builds nothing, so that it also
# runs on a copy of the build without the layout databases.
check-handoff:
	$(HANDOFF_CHECK)

handoff: $(RESULTS_DIR)/final.odb handoff-views handoff-clock $(HANDOFF_DIR)/$(TOP).gds
	$(HANDOFF_CHECK)
