# ----------------------------------------------------------------------
# shp_sensor.toml   Sensor partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/shp_sensor.limits.toml"
design  = "designs/shp_sensor.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
