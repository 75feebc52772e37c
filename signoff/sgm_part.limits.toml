# Seosan-SGM partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_256x32 = 2.0
fakeram7_64x256 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The busiest partition takes 13 of the 51 strips: 13 x 64 columns x 2048 rows x 50 maps/s
[[goal]]
figure = "bench_tile_mpx_per_s"
min = 85.2

# Outline at 53% utilization (cells, taps and macros over the core) and aspect 1.2
[[goal]]
figure = "die_area_um2"
max = 32200
