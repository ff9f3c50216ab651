include = "signoff/edh_slice.limits.toml"
design = "designs/edh_slice.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
