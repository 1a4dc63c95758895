include = "signoff/concentrator.limits.toml"
design = "designs/concentrator.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
