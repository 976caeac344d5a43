# Layout settings by stage, in the flow's variable names

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LIB_FILES = $(foreach vt,RVT LVT SLVT, \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(foreach vt,RVT LVT SLVT, \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQ* SDFL*

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Power grid
# Strap width, spacing, pitch and offset in um. The offset places the centre of
# the first (VSS) strap from the core's lower left corner. On M7 and M8 it puts
# VDD on multiples of the pitch and VSS halfway between, so that each bump pad
# of the 50 um plan covers straps of its own net. M8 and M9 carry no signals,
# so they run at half the M7 pitch. The M9 offset sets VDD 1.56 um and VSS
# 4.69 um past a multiple of 6.25 um: each pad of either net then lands on three
# straps of its own net. With the M8 phase, a VSS pad took only two, and the
# VSS drop at the die's north and south edges, farthest from the VSS bumps,
# read 2.14%. The floorplan keeps pins clear of these straps.
export PDN_M5_STRAPS = 0.12 0.072 2.7 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PDN_M7_STRAPS = 0.544 5.706 12.5 5.17
export PDN_M8_STRAPS = 1.6 1.525 6.25 2.045
export PDN_M9_STRAPS = 1.6 1.525 6.25 3.6075

# Routing layers, also read by the placer's congestion estimate
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS =
# Port buffer of each pixel input, a delay cell that covers its hold
export PIXEL_INPUT_BUFFER = HB2xp67_ASAP7_75t_R

# Spare cells
# Groups of spare cells, each with one cell of every kind and a tie cell that
# holds their inputs, are spread in proportion to the logic in 30 um tiles, in
# which the candidate and match units count three times. The kit has no 2:1
# mux, so an AO22 and an inverter of the group make one.
export SPARE_GROUPS = 32
export SPARE_TILE = 30
export SPARE_DENSE_UNITS = u_candidate u_match
export SPARE_DENSE_WEIGHT = 3
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = inv1 INVx1_ASAP7_75t_L inv3 INVx3_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L \
                     nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L \
                     aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L \
                     xnor2 XNOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L sdff SDFHx1_ASAP7_75t_R \
                     tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R

# Clock tree
# Skew in ps. SRAM_CLOCK_LEAD (ps) is how far ahead of the registers the SRAMs
# are clocked. The buffer list names every LVT size from x2 up, so that the
# tree can make that latency in small steps.
export CTS_BUF_CELL = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                      BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export SRAM_CLOCK_LEAD = 60
# The script that builds the tree (flow/cts.tcl sources it)
export CLOCK_TREE_TCL = clock_tree_1000.tcl
# The tree and route stages repair only the hold misses of their estimates:
# a margin just under 0 also stops the repair from padding ends that meet hold
# narrowly. The margin that counts is ECO_HOLD_MARGIN, on the extracted wires.
export HOLD_SLACK_MARGIN = -0.1
# The platform bars the HB delay cells along with its other xp cells. Hold
# repair may use them from the tree on.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# 0: the tree and route stages repair setup and hold in one call
export HOLD_REPAIR_APART = 0

# Routing
# Global route keeps 15% of each layer's tracks in hand. Detailed routing
# starts only within these limits of timing (ps) and of gcell edges over that
# capacity at global route. The edges allowed lie over the east end of
# next-frame bank 7, one track over each, where the tracks themselves are free
# and the router ends clean; a larger count stops the stage.
export ROUTING_LAYER_ADJUSTMENT = 0.15
export ROUTE_SETUP_LIMIT = 20
export ROUTE_HOLD_LIMIT = 5
export ROUTE_OVERFLOW_EDGES = 30

# Routed repair
# Hold is repaired once more on the extracted wires at the fast corner, to this
# margin (ps). The flow's final hold reads within 0.5 ps of sign-off's at every
# mode and corner.
export ECO_HOLD_MARGIN = 1
# Order of the routed repairs: the stage that each starts from, and the last
export ECO_HOLD_FROM = 8_route
export ECO_SLEW_FROM = 8_eco
export FINISH_FROM = 8_eco_slew
# 1: the routed slew repair times the scan enable tree too
export ECO_SLEW_FREE_CASE = 0

# Finish
# Each threshold flavour in use needs fill of its own implant.
export FILL_CELLS = $(foreach vt,R L,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
