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

# Scan ports on clk_core and clk_ring: the top's own chains 16 to 19 and
# chain 3 of each partition, 40% of the period outside in each mode
[[timing.port]]
name      = ["scan_*[3]", "scan_*[7]", "scan_*[11]", "scan_*[15]", "scan_*[16]", "scan_*[17]", "scan_*[18]", "scan_*[19]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*[3]", "scan_*[7]", "scan_*[11]", "scan_*[15]", "scan_*[16]", "scan_*[17]", "scan_*[18]", "scan_*[19]"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Sensor inputs and the partitions' clk_fe chains at this level's pins.
# Their registers lie in the partitions, whose budget is 0 to 4.0 ns (40%
# of the period for scan) after the mean clk_fe arrival there. Here it is
# counted from the clock at the pin, with the partition's clk_fe latency
# taken at its extremes over the corners: at most 2.835 ns (the 2.7 ns
# insertion target +5%, slow) and at least 0.8 ns (fast; 1.06 ns in the
# views of commit 7fb0e1a). An input may change from 2.9 ns and must be
# stable by 4.0 + 0.8 ns; an output is held from -0.8 ns and valid by
# 4.0 - 2.9 ns.
[[timing.port]]
name      = "fe*"
input_ns  = [2.9, 4.8]

[[timing.port]]
name      = ["scan_*[0]", "scan_*[1]", "scan_*[2]", "scan_*[4]", "scan_*[5]", "scan_*[6]",
             "scan_*[8]", "scan_*[9]", "scan_*[10]", "scan_*[12]", "scan_*[13]", "scan_*[14]"]
modes     = ["func"]
input_ns  = [2.9, 4.8]
output_ns = [-0.8, 1.1]

[[timing.port]]
name      = ["scan_*[0]", "scan_*[1]", "scan_*[2]", "scan_*[4]", "scan_*[5]", "scan_*[6]",
             "scan_*[8]", "scan_*[9]", "scan_*[10]", "scan_*[12]", "scan_*[13]", "scan_*[14]"]
modes     = ["shift"]
input_ns  = [2.9, 16.8]
output_ns = [-0.8, 13.1]

# Shift mode keeps the functional budgets of the other interfaces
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
