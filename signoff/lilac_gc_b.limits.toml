include = "signoff/lilac_gc.limits.toml"

[[goal]]
figure = "die_area_um2"
max = 5050000.0
