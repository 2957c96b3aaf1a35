# ----------------------------------------------------------------------
# turbot_shp.toml   Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/turbot_shp.limits.toml"
design  = "designs/turbot_shp.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
