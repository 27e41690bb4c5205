include = "signoff/lilac_gc.limits.toml"

[[goal]]
figure = "die_area_um2"
max = 5050000.0

[[goal]]
figure = "power_mw"
max = 64.0

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
mode = "func"
corner = "typ_1p20V_25C"

[[timing.port]]
name = ["adc_clk", "vid_clk", "vid_data*", "vid_line", "bist_done", "bist_fail"]
load_ff = 10000.0

[[timing.port]]
name = "spi_miso"
load_ff = 8000.0
