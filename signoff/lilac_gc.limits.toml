kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 74.072
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vid_clk"
modes = ["func", "mbist"]
period_ns = 74.072
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk", "vid_clk"]
modes = ["shift"]
period_ns = 400.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 33.0]
against = "pin"

[[timing.port]]
name = ["vid_data*", "vid_line"]
modes = ["func"]
output_ns = [-2.0, 30.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[goal]]
figure = "bench_cycles_per_sample"
min = 8
max = 8

[[goal]]
figure = "bench_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 5779216.0
