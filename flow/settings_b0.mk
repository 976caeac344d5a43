# Layout settings of revision B0 of the 4K 240 Hz product, over those of flow/settings.mk (make LAYOUT=b0)

# B0 is the design's function with a clock gate at every SRAM, laid out anew on the 1.0 GHz outline,
# pins, grid and spare plan at the same period. What differs from the base is set here, with its
# reason (Echidna-ME specification, Revision B0). The scripts do what they do for the released
# layouts wherever a setting below is not given.

# Vt mix
# RVT and LVT, with SLVT open to the repairs, which take it by slack: the
# gated 32-pixel trial read -22.6 ps of setup in RVT and LVT alone. Each
# flavour in use needs fill cells of its own implant.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*
export FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Clock tree
# The designed tree of the grade and the derivative, in LVT at 1.0 GHz, with
# the gated branch for the SRAMs. The trial's tree read 366.7 ps of mean
# insertion at SS below the root; the target keeps the chip's clock where A1's
# builder tree put it (430.7 ps) and leaves the line some 70 ps to take up.
export CLOCK_TREE_TCL = clock_tree_1200.tcl
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 80
export CTS_NDR = half
export CTS_MAX_SKEW = 50
export CLOCK_INSERTION_TARGET = 440
export CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                           BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
export CLOCK_TRIM_CELLS = BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L \
                          BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 70
export SRAM_TAP_REACH = 60
# A tap more than 20 ps off may come from up to 360 um away for every SRAM.
# The vector store at the south of the east arm and the last previous-frame
# banks find no early enough tree net within 160 um, and the east vector
# SRAMs none within 300 um. Behind a tap buffer the long wire loads no tree
# net.
export SRAM_TAP_FAR_MASTERS = fakeram_256x64 fakeram_256x128
export SRAM_TAP_FAR_REACH = 360
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# The SRAM buffer's trim leaves out the weakest cells: a BUFx2 and a BUFx3 in
# RVT drove their clock pins at 76 and 62 ps of slew at TT, over the 60 ps
# limit.
export SRAM_CLOCK_BUFFERS = BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# A gated SRAM's tap wire is driven by a buffer of its own beside the tree
# net's driver. Long tap wires hung straight on the upper tree nets slowed
# every register by some 18 ps once routed, which the placement estimate did
# not see, so the routed leads swung by 40 ps with the taps' choice of net.
export SRAM_TAP_BUFFER = BUFx12_ASAP7_75t_L
# Each SRAM's clock gate is sized up from the netlist's ICGx1 in RVT. The
# vector store's taps run 260 um or more, and its SRAMs read 47 ps of lead
# at best at the tree stage through the small gate.
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
# Each macro's routed lead less its lead at the tree stage, measured on B0's
# own routed layout (scripts/lead_offsets.py); empty, every macro is aimed at
# the lead itself.
export SRAM_LEAD_OFFSETS = flow/sram_lead_offsets_b0.txt
# Routed leads at SS within 15 ps of the lead but for B0's own listed misses
SRAM_LEAD_BAND = 15
SRAM_LEAD_MISSES = flow/sram_lead_misses_b0.txt
GRADE_CTS_SETTINGS := CLOCK_INSERTION_TARGET CLOCK_DELAY_CELLS CLOCK_TRIM_CELLS CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_NDR \
                      SRAM_TAP_REACH SRAM_TAP_FAR_MASTERS SRAM_TAP_FAR_REACH SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFERS \
                      SRAM_TAP_BUFFER SRAM_GATE_CELL SRAM_LEAD_OFFSETS

# Repair
# The derivative's routed order: setup on the extracted wires by threshold and
# size alone, hold to a margin of 6 ps at FF for the 5 ps aim by sign-off, and
# slew with the delay cells held.
export HOLD_REPAIR_APART = 1
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_FROM = 8_eco_setup
export FINISH_FROM = 8_eco_slew

# Pixel inputs
# Plain port buffers; the hold repair puts the delay beside each pixel register.
export PIXEL_INPUT_BUFFER =

# Routed slew repair, with the scan enable tree timed
export ECO_SLEW_FREE_CASE = 1
