# Echidna-ME motion estimator, 1.2 GHz grade: sign-off limits from the block specification.
# Same function, memories, outline and pins as the 1.0 GHz grade; the clock and the figures
# that follow it are tighter.
kind = "block"
kit = "asap7"
cells = 94000                      # ceiling: twice the planned 47,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# Port budgets are the chip's shares of the cycle, as at 1.0 GHz: 50%, 45% and 35%.
[[timing.port]]
name = ["pix_prev_*", "pix_next_*"]
modes = ["func"]
input_pct = [0.0, 50.0]            # frame-fetch DMA across the die
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
input_pct = [0.0, 35.0]            # interpolator adjoins
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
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
# 3.0 and 1.5 mW per macro at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram_256x64 = 1.8

[[goal]]
figure = "bench_cycles_per_block"  # FIGURE cycles_per_block, sustained run on a 512x128 picture
max = 20.0

[[goal]]
figure = "mblocks_per_s"           # sustained blocks per microsecond at the grade's clock
value = "1000.0 / (period_ns * bench_cycles_per_block)"
min = 60.0

[[goal]]
figure = "die_area_um2"            # the 1.0 GHz grade's outline: 360 x 240 um bounding box of the L
max = 86400.0
