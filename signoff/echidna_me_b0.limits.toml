# Echidna-ME motion estimator, revision B0 of the 4K 240 Hz product at 1.0 GHz: sign-off limits from
# the block specification. Same function, clock, ports, memories, outline and pins as the 1.0 GHz design.
kind = "block"
kit = "asap7"
cells = 94000                      # ceiling: twice the planned 47,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["pix_prev_*", "pix_next_*"]
modes = ["func"]
input_ns = [0.0, 0.50]             # frame-fetch DMA across the die
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
input_ns = [0.0, 0.35]             # interpolator adjoins
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_cycles_per_block"  # FIGURE cycles_per_block, sustained run on a 512x128 picture
max = 20.0

[[goal]]
figure = "mblocks_per_s"           # sustained blocks per microsecond; 4K at 240 Hz needs 46.7
value = "1000.0 / (period_ns * bench_cycles_per_block)"
min = 50.0

[[goal]]
figure = "die_area_um2"            # the 1.0 GHz design's outline: 360 x 240 um bounding box of the L
max = 86400.0
