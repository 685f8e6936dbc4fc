include = "signoff/wdec_top8.limits.toml"
