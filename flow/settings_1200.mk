# Layout settings of the 1.2 GHz grade, over those of flow/settings.mk (make LAYOUT=1200)

# Clock period (ps), the one input of the functional constraints that differs
GRADE_PERIOD = 833
# The grade shares the base's outline, pins, grid and spare plan; what differs is
# set here, with its reason (Echidna-ME specification, Clocking and Vt mix).

# Vt mix
# SLVT cells join the choices of every repair, which takes them by slack; their
# fill cells come with them, since each flavour in use needs fill of its own implant.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*
export FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Clock tree (Echidna-ME specification, Clocking, The 1.2 GHz grade's tree)
# The register tree is built once from these and kept; the SRAM clock pins are
# hung on it afterwards, each through its own buffer from the tree net whose
# arrival gives the lead. Sizes in um, times in ps.
export CLOCK_TREE_TCL = clock_tree_1200.tcl
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 80
export CTS_NDR = half
# Skew limit of the builder, with its routing allowance (ps). Held to 20 ps,
# it balanced with extra levels of delay buffers, whose count followed the
# placement: 822 clock buffers with the spare groups and 686 without. At 50 it
# built 664 and 666, with 16 to 19 ps of its own skew.
export CTS_MAX_SKEW = 50
# Mean register clock arrival at the slow corner that the delay line at the
# root brings the tree to, the cells of that line, slowest first, and those that
# its last cell may become for a finer step
export CLOCK_INSERTION_TARGET = 345
export CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                           BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
export CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L \
                          BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 70
export SRAM_TAP_REACH = 60
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                            BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
GRADE_CTS_SETTINGS := CLOCK_INSERTION_TARGET CLOCK_DELAY_CELLS CLOCK_TRIM_CELLS CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_NDR \
                      SRAM_TAP_REACH SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFERS

# Repair
# Setup is repaired before hold at the tree and route stages, with the delay
# cells barred from setup moves. After detailed routing, setup is repaired once
# on the extracted wires at the slow corner by threshold and size alone, to this
# margin (ps); then hold, slew, and hold once more (8_eco_hold) for what the
# slew repair takes. Left free, the slew repair turned some 50 delay cells that
# drove long wires back into buffers, and the last hold repair then needed 163
# cells and took setup to -8.3 ps; so the delay cells keep their size in it.
# With the slew repair last of all, 612 hold cells drove six pixel registers'
# inputs at 0.40 ns of slew and took setup to +1.8 ps.
# The last hold repair mends misses alone: at a margin of 0 or more the
# repair also pads every end that meets hold narrowly (669 of them), and its
# 142 cells and 238 resized cells brought the slow edges back.
export HOLD_REPAIR_APART = 1
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_FROM = 8_eco_setup
export ECO_HOLD_LAST_MARGIN = -0.1
export FINISH_FROM = 8_eco_hold

# Pixel inputs
# Their port buffers stay buffers, which drive the long wires from the west
# edge at full speed; the hold delay that the pixel registers need is put
# beside each register by the hold repair. A delay cell at the port drove those
# wires at up to 150 ps at the slow corner and, with a hold cell near the
# register, left the pixel inputs 3 ps short of the 50% budget.
export PIXEL_INPUT_BUFFER =

# Routed slew repair
# After the grade's routed repairs, 28 scan enable pins of the window and
# refill units read up to 0.40 ns of slew at the slow corner on sign-off's
# extracted wires, against 0.32, behind an inverter that drives a 100 um branch
# of the enable tree. The flow reads no slew on that tree while case analysis
# holds it constant, so its routed slew repair takes the constant off.
export ECO_SLEW_FREE_CASE = 1

# Power grid
# At 1.2 GHz the currents are a fifth higher than at 1.0 GHz, and the VSS drop
# at the west edge of the south row, 42 um from the nearest VSS bump column,
# read 2.02% on the 1.0 GHz grid. The M8 straps, which carry the current east
# and west, take the layer's largest width, 2.0 um, on the same centres and
# pitch. M9 stays as it is: its straps are the block's supply pins, which the
# chip's bumps land on and which the abstract shares with the 1.0 GHz grade.
export PDN_M8_STRAPS = 2.0 1.125 6.25 2.045
