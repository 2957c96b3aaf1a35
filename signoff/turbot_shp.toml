# ----------------------------------------------------------------------
# turbot_shp.toml   Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/turbot_shp.limits.toml"
design  = "designs/turbot_shp.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The sensor partition, hardened once and placed four times
[[macro]]
name = "shp_sensor"
lef  = "build/shp_sensor/shp_sensor.lef"
gds  = "build/shp_sensor/final.gds"
lib  = { slow = "build/shp_sensor/shp_sensor_slow.lib", fast = "build/shp_sensor/shp_sensor_fast.lib", typical = "build/shp_sensor/shp_sensor_typ.lib" }

[vars]
stage = "final"                      # -D stage=3_place judges the placed database

[files]
synth = "build/turbot_shp/synth.v"
odb   = "build/turbot_shp/$stage.odb"
gds   = "build/turbot_shp/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/turbot_shp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/turbot_shp_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports: 40% of the period outside, in each mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Shift mode keeps the functional budgets of the other interfaces
[[timing.port]]
name     = "fe*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "up_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's registers become scan flops stitched into chains 16 to 19 after placement; the RTL ties those outputs low"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers; a pin reset is required after scan"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_sensor*.rst_n"]
modes  = ["func"]
reason = "each partition releases the pin reset through its own synchronizers, which its own sign-off judges"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "pin reset, released by u_reset_core and u_reset_ring on their own clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor*.alive"]
reason = "clock-alive toggles of the partitions, synchronized on clk_core in each watchdog"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_ring", "u_bridge.ack_core"]
reason = "ring bridge request and acknowledge, four-phase handshake between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.command_hold*", "u_bridge.status_core*", "u_bridge.data_core*"]
reason = "ring command and response, held while the request or acknowledge is asserted"
