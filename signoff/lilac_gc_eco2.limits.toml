include = "signoff/lilac_gc.limits.toml"
