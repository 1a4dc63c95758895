include = "signoff/stream_partition.limits.toml"
design = "designs/stream_partition.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
