# Synthesis, equivalence and their settings, for the top Makefile's include

BUILD ?= build
TOP ?= echidna_me
TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR ?= /opt/signoff

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc

# Slow-corner libraries
# LVT and RVT only; SLVT joins the list only if the slow corner can't be met without it.
SYNTH_VT ?= R L
slow_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SLOW_LIBS ?= $(foreach vt,$(SYNTH_VT),$(call slow_libs,$(vt)))
MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cells that synthesis must not use
# DFFHQx4, DFFLQx4, DFFASRHQNx1 and the latches have no scan twin; SDF* and ICG* are placed by the scan
# step or instantiated in the RTL; *xp* and *x1p* are the platform's own dont-use set.
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_SCRIPT ?= tools/synth.tcl

# Two netlists: the design, and the base whose layout carries the spare cells. The base is built with
# release 1.0's vertical update step (Echidna-ME specification, Spare cells).
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
BASE_DEFINES ?= ME_VERTICAL_UPDATE_STEP=2
BASE_SYNTH_DIR = $(BUILD)/synth_base
BASE_SYNTH_NETLIST = $(BASE_SYNTH_DIR)/$(TOP).v

# The 4K 120 Hz derivative's netlist: the same RTL at 16 pixels a cycle (Echidna-ME specification,
# The 4K 120 Hz derivative).
M16_DEFINES ?= ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1
M16_SYNTH_DIR = $(BUILD)/synth_m16
M16_SYNTH_NETLIST = $(M16_SYNTH_DIR)/$(TOP).v

# Revision B0 of the 4K 240 Hz product: the design's RTL with a clock gate at every SRAM (Echidna-ME
# specification, Revision B0).
B0_DEFINES ?= ME_SRAM_CLOCK_GATE=1
B0_SYNTH_DIR = $(BUILD)/synth_b0
B0_SYNTH_NETLIST = $(B0_SYNTH_DIR)/$(TOP).v

# Clock period (ps) at which both netlists are made; the 1.2 GHz grade is laid out from the design's
# netlist (Echidna-ME specification, The 1.2 GHz grade).
DESIGN_PERIOD ?= 1000

# Synthesis
#   $(1) folder  $(2) defines  $(3) period (ps)
# The period is given, so that a grade's CLOCK_PERIOD in the environment never reaches synthesis.
define synthesis
$(1)/$(TOP).v: $(SYNTH_SCRIPT) $(RTL_FILES) $(FUNC_SDC)
	rm -rf $(1)
	mkdir -p $(1)
	CLOCK_PERIOD=$(3) SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_DEFINES="$(2)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
		|| { tail -40 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log || true
endef
$(eval $(call synthesis,$(SYNTH_DIR),,$(DESIGN_PERIOD)))
$(eval $(call synthesis,$(BASE_SYNTH_DIR),$(BASE_DEFINES),$(DESIGN_PERIOD)))
$(eval $(call synthesis,$(M16_SYNTH_DIR),$(M16_DEFINES),$(DESIGN_PERIOD)))
$(eval $(call synthesis,$(B0_SYNTH_DIR),$(B0_DEFINES),$(DESIGN_PERIOD)))

.PHONY: synth synth-base synth-m16 synth-b0
synth: $(SYNTH_NETLIST)
synth-base: $(BASE_SYNTH_NETLIST)
synth-m16: $(M16_SYNTH_NETLIST)
synth-b0: $(B0_SYNTH_NETLIST)

# Timing of the synthesized netlist with the sign-off SDC (ideal clock, no wires)
$(SYNTH_DIR)/timing_func.txt: $(SYNTH_NETLIST) scripts/synth_timing.tcl $(FUNC_SDC)
	TIMING_LEFS="$(TECH_LEF) $(CELL_LEFS)" TIMING_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_TOP=$(TOP) TIMING_SDC=$(FUNC_SDC) \
	laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/synth_timing.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	mv $@.log $@

.PHONY: synth-timing
synth-timing: $(SYNTH_DIR)/timing_func.txt

# Equivalence with the RTL
#   $(1) job  $(2) netlist  $(3) synthesis folder  $(4) defines
# eqcheck refuses a path through a link and inputs in its working folder, so each job runs in the real
# build folder with its inputs in in/. Scan is held off and the scan outputs leave both designs, so the
# same job serves the synthesized netlist and the netlists after scan insertion.
comma := ,
space := $(subst x, ,x)
EQCHECK_LIBS = $(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))
PLACED_NETLIST ?= $(BUILD)/$(TOP)/placed.v

define eqcheck_job
	rm -rf $(BUILD)/eqcheck/$(1)
	mkdir -p $(BUILD)/eqcheck/$(1)/in
	cd $(BUILD)/eqcheck/$(1) && job=$$(pwd -P) && cd $(CURDIR) && \
	gatesyn ref --top $(TOP) $(foreach define,$(4),-D $(define)) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		--ignore-assertions --findings $$job/in/ref.findings -o $$job/in/ref.v $(RTL_FILES) \
		> $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; } && \
	python3 tools/drop_output.py --top $(TOP) --port scan_out $(2) $$job/in/net.v && \
	cp -r $(3)/stages $$job/in/stages && \
	sed -e 's|@LIBS@|$(EQCHECK_LIBS)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
		tools/eqcheck.yaml > $$job/job.yaml && \
	cd $$job && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	tail -5 $$job/eqcheck.log && exit $$status
endef

.PHONY: eqcheck-synth eqcheck-synth-m16 eqcheck-synth-b0 eqcheck-placed
eqcheck-synth: $(SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR),)

eqcheck-synth-m16: $(M16_SYNTH_NETLIST)
	$(call eqcheck_job,synth_m16,$(M16_SYNTH_NETLIST),$(M16_SYNTH_DIR),$(M16_DEFINES))

eqcheck-synth-b0: $(B0_SYNTH_NETLIST)
	$(call eqcheck_job,synth_b0,$(B0_SYNTH_NETLIST),$(B0_SYNTH_DIR),$(B0_DEFINES))

# The placed netlist is the base's.
eqcheck-placed: $(PLACED_NETLIST) $(BASE_SYNTH_NETLIST)
	$(call eqcheck_job,placed,$(PLACED_NETLIST),$(BASE_SYNTH_DIR),$(BASE_DEFINES))

# Place and route
# Each layout stage is one flow script in a fresh session, at a pinned thread count.
PNR ?= laypnr
# The tree builder makes the latencies set on clock pins as skew
export CTS_TOOL_ARGS ?= -latency_as_skew
PNR_THREADS ?= 6
pnr_run = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Tool-neutral names for the equivalence jobs
.PHONY: equivalence-synth equivalence-synth-m16 equivalence-synth-b0 equivalence-placed
equivalence-synth: eqcheck-synth
equivalence-synth-m16: eqcheck-synth-m16
equivalence-synth-b0: eqcheck-synth-b0
equivalence-placed: eqcheck-placed
