include = "signoff/lilac_gc.limits.toml"
design = "design.json"

[files]
synth = "build/lilac_gc/synth/lilac_gc.v"
odb = "build/lilac_gc/final/lilac_gc.odb"
gds = "build/lilac_gc/final/lilac_gc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
