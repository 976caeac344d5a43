# Layout settings of the 4K 120 Hz derivative, over those of flow/settings.mk (make LAYOUT=m16)

# The derivative shares the 1.0 GHz outline, pins, grid and spare plan, and its period. What differs
# is set here, with its reason (Echidna-ME specification, The 4K 120 Hz derivative).

# Vt mix
# RVT and LVT, as in the 1.0 GHz layouts; SLVT only where slack needs it.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQ* SDFL*

# Clock tree (Echidna-ME specification, The 4K 120 Hz derivative, Clock tree and closure)
# The 1.2 GHz grade's designed tree and its script, in LVT at 1.0 GHz: built
# once from these and kept, a delay line at the root to a fixed mean
# insertion delay, and the SRAM clock pins hung on it afterwards, each through
# its own buffer from the tree net whose arrival gives the lead. Sizes in um,
# times in ps.
export CLOCK_TREE_TCL = clock_tree_1200.tcl
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 80
export CTS_NDR = half
export CTS_MAX_SKEW = 50
# The tree below the root reads 385.9 ps of mean insertion at SS with the spare
# groups and 385.5 without (700 and 679 buffers); the grade's trees moved by
# some tens of ps between placements, so the target leaves about 54 ps for the
# line to take up.
export CLOCK_INSERTION_TARGET = 440
export CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                           BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
export CLOCK_TRIM_CELLS = BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L \
                          BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 70
export SRAM_TAP_REACH = 60
# Behind its gate a vector store SRAM needs a tap about 40 ps earlier than
# before, and the one at the east end of the row has no early enough tree net
# within twice the reach (12 ps of lead at the tree stage). A vector store tap
# more than 20 ps off may come from up to 160 um. The banks keep twice the
# reach: given it too, three of them moved to upper tree nets 110 to 150 um
# away and global routing rose from 631 to 920 edges over reserve.
export SRAM_TAP_FAR_MASTERS = fakeram_256x64
export SRAM_TAP_FAR_REACH = 160
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                            BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
GRADE_CTS_SETTINGS := CLOCK_INSERTION_TARGET CLOCK_DELAY_CELLS CLOCK_TRIM_CELLS CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_NDR \
                      SRAM_TAP_REACH SRAM_TAP_FAR_MASTERS SRAM_TAP_FAR_REACH SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFERS

# Repair
# The grade's routed order, setup on the extracted wires by threshold and size
# alone, hold, and slew with the delay cells held, but without its last hold
# repair. Hold is aimed at 5 ps at the fast corner by sign-off, so the routed
# hold repair takes a margin of 6 ps. Here the slew repair leaves no hold miss,
# and a last hold repair only padded 652 ends that meet hold narrowly: it made
# slew buffers at the pixel ports into delay cells, and sign-off then read 53
# register inputs over the 320 ps slew limit at SS (0.455 ns at worst). Without
# it the flow reads none, and setup (+27.0 ps) and hold (+9.3 ps) are the same.
export HOLD_REPAIR_APART = 1
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_FROM = 8_eco_setup
export FINISH_FROM = 8_eco_slew

# Routing
# Global route reads 654 gcell edges one track or so over the 15% of each
# layer that it keeps in hand, with free tracks on every one, and the router
# ends clean. Four fifths of them lie in the 20 um column at x = 200 to 220 um
# from the south edge up to the notch, where the west arm meets the southeast
# arm: next-frame crossbar and match cells crowd there, and the window's read
# data crosses it. Release 1.3's layout read 274, mostly in the same column.
# The gated netlist places 736 crossbar and 367 match cells in that column
# against 618 and 218, and the clock taps of the SRAM gates appear in 3 of the
# 654 edges. A soft placement blockage at the arm's west edge took release
# 1.3's count to 189 but cost 16 ps of setup, so it was not kept.
export ROUTE_OVERFLOW_EDGES = 700

# Pixel inputs
# Plain port buffers, as in the grade; the hold repair puts the delay beside
# each pixel register.
export PIXEL_INPUT_BUFFER =

# Routed slew repair, with the scan enable tree timed (as in the grade)
export ECO_SLEW_FREE_CASE = 1
