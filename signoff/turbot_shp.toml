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

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Feed points, generated by scripts/feed_points.py (make feed-points)
# from the power grid stage's database: both ends of every TopMetal2
# strap of each net, where the chip grid joins the block's supply pins.
[power]
sources.VDD = [
    ["TopMetal2", 31.010, 26.000], ["TopMetal2", 5070.910, 26.000],
    ["TopMetal2", 32.260, 63.780], ["TopMetal2", 5069.660, 63.780],
    ["TopMetal2", 32.260, 123.780], ["TopMetal2", 5069.660, 123.780],
    ["TopMetal2", 32.260, 183.780], ["TopMetal2", 5069.660, 183.780],
    ["TopMetal2", 32.260, 243.780], ["TopMetal2", 5069.660, 243.780],
    ["TopMetal2", 32.260, 303.780], ["TopMetal2", 5069.660, 303.780],
    ["TopMetal2", 32.260, 363.780], ["TopMetal2", 5069.660, 363.780],
    ["TopMetal2", 32.260, 423.780], ["TopMetal2", 5069.660, 423.780],
    ["TopMetal2", 32.260, 483.780], ["TopMetal2", 5069.660, 483.780],
    ["TopMetal2", 32.260, 543.780], ["TopMetal2", 5069.660, 543.780],
    ["TopMetal2", 32.260, 603.780], ["TopMetal2", 5069.660, 603.780],
    ["TopMetal2", 32.260, 663.780], ["TopMetal2", 5069.660, 663.780],
    ["TopMetal2", 32.260, 723.780], ["TopMetal2", 5069.660, 723.780],
    ["TopMetal2", 32.260, 783.780], ["TopMetal2", 5069.660, 783.780],
    ["TopMetal2", 32.260, 843.780], ["TopMetal2", 5069.660, 843.780],
    ["TopMetal2", 32.260, 903.780], ["TopMetal2", 5069.660, 903.780],
    ["TopMetal2", 32.260, 963.780], ["TopMetal2", 5069.660, 963.780],
    ["TopMetal2", 32.260, 1023.780], ["TopMetal2", 5069.660, 1023.780],
    ["TopMetal2", 32.260, 1083.780], ["TopMetal2", 5069.660, 1083.780],
    ["TopMetal2", 32.260, 1143.780], ["TopMetal2", 5069.660, 1143.780],
    ["TopMetal2", 32.260, 1203.780], ["TopMetal2", 5069.660, 1203.780],
    ["TopMetal2", 32.260, 1263.780], ["TopMetal2", 5069.660, 1263.780],
    ["TopMetal2", 32.260, 1323.780], ["TopMetal2", 5069.660, 1323.780],
    ["TopMetal2", 32.260, 1383.780], ["TopMetal2", 5069.660, 1383.780],
    ["TopMetal2", 32.260, 1443.780], ["TopMetal2", 5069.660, 1443.780],
    ["TopMetal2", 32.260, 1503.780], ["TopMetal2", 5069.660, 1503.780],
    ["TopMetal2", 32.260, 1563.780], ["TopMetal2", 5069.660, 1563.780],
    ["TopMetal2", 32.260, 1623.780], ["TopMetal2", 5069.660, 1623.780],
    ["TopMetal2", 32.260, 1683.780], ["TopMetal2", 5069.660, 1683.780],
    ["TopMetal2", 32.260, 1743.780], ["TopMetal2", 5069.660, 1743.780],
    ["TopMetal2", 32.260, 1803.780], ["TopMetal2", 5069.660, 1803.780],
    ["TopMetal2", 32.260, 1863.780], ["TopMetal2", 5069.660, 1863.780],
    ["TopMetal2", 32.260, 1923.780], ["TopMetal2", 5069.660, 1923.780],
    ["TopMetal2", 32.260, 1983.780], ["TopMetal2", 5069.660, 1983.780],
    ["TopMetal2", 32.260, 2043.780], ["TopMetal2", 5069.660, 2043.780],
    ["TopMetal2", 32.260, 2103.780], ["TopMetal2", 5069.660, 2103.780],
    ["TopMetal2", 32.260, 2163.780], ["TopMetal2", 5069.660, 2163.780],
    ["TopMetal2", 32.260, 2223.780], ["TopMetal2", 5069.660, 2223.780],
    ["TopMetal2", 32.260, 2283.780], ["TopMetal2", 5069.660, 2283.780],
    ["TopMetal2", 32.260, 2343.780], ["TopMetal2", 5069.660, 2343.780],
    ["TopMetal2", 32.260, 2403.780], ["TopMetal2", 5069.660, 2403.780],
    ["TopMetal2", 32.260, 2463.780], ["TopMetal2", 5069.660, 2463.780],
    ["TopMetal2", 32.260, 2523.780], ["TopMetal2", 5069.660, 2523.780],
    ["TopMetal2", 32.260, 2583.780], ["TopMetal2", 5069.660, 2583.780],
    ["TopMetal2", 32.260, 2643.780], ["TopMetal2", 5069.660, 2643.780],
]
sources.VSS = [
    ["TopMetal2", 32.260, 33.780], ["TopMetal2", 5069.660, 33.780],
    ["TopMetal2", 32.260, 93.780], ["TopMetal2", 5069.660, 93.780],
    ["TopMetal2", 32.260, 153.780], ["TopMetal2", 5069.660, 153.780],
    ["TopMetal2", 32.260, 213.780], ["TopMetal2", 5069.660, 213.780],
    ["TopMetal2", 32.260, 273.780], ["TopMetal2", 5069.660, 273.780],
    ["TopMetal2", 32.260, 333.780], ["TopMetal2", 5069.660, 333.780],
    ["TopMetal2", 32.260, 393.780], ["TopMetal2", 5069.660, 393.780],
    ["TopMetal2", 32.260, 453.780], ["TopMetal2", 5069.660, 453.780],
    ["TopMetal2", 32.260, 513.780], ["TopMetal2", 5069.660, 513.780],
    ["TopMetal2", 32.260, 573.780], ["TopMetal2", 5069.660, 573.780],
    ["TopMetal2", 32.260, 633.780], ["TopMetal2", 5069.660, 633.780],
    ["TopMetal2", 32.260, 693.780], ["TopMetal2", 5069.660, 693.780],
    ["TopMetal2", 32.260, 753.780], ["TopMetal2", 5069.660, 753.780],
    ["TopMetal2", 32.260, 813.780], ["TopMetal2", 5069.660, 813.780],
    ["TopMetal2", 32.260, 873.780], ["TopMetal2", 5069.660, 873.780],
    ["TopMetal2", 32.260, 933.780], ["TopMetal2", 5069.660, 933.780],
    ["TopMetal2", 32.260, 993.780], ["TopMetal2", 5069.660, 993.780],
    ["TopMetal2", 32.260, 1053.780], ["TopMetal2", 5069.660, 1053.780],
    ["TopMetal2", 32.260, 1113.780], ["TopMetal2", 5069.660, 1113.780],
    ["TopMetal2", 32.260, 1173.780], ["TopMetal2", 5069.660, 1173.780],
    ["TopMetal2", 32.260, 1233.780], ["TopMetal2", 5069.660, 1233.780],
    ["TopMetal2", 32.260, 1293.780], ["TopMetal2", 5069.660, 1293.780],
    ["TopMetal2", 32.260, 1353.780], ["TopMetal2", 5069.660, 1353.780],
    ["TopMetal2", 32.260, 1413.780], ["TopMetal2", 5069.660, 1413.780],
    ["TopMetal2", 32.260, 1473.780], ["TopMetal2", 5069.660, 1473.780],
    ["TopMetal2", 32.260, 1533.780], ["TopMetal2", 5069.660, 1533.780],
    ["TopMetal2", 32.260, 1593.780], ["TopMetal2", 5069.660, 1593.780],
    ["TopMetal2", 32.260, 1653.780], ["TopMetal2", 5069.660, 1653.780],
    ["TopMetal2", 32.260, 1713.780], ["TopMetal2", 5069.660, 1713.780],
    ["TopMetal2", 32.260, 1773.780], ["TopMetal2", 5069.660, 1773.780],
    ["TopMetal2", 32.260, 1833.780], ["TopMetal2", 5069.660, 1833.780],
    ["TopMetal2", 32.260, 1893.780], ["TopMetal2", 5069.660, 1893.780],
    ["TopMetal2", 32.260, 1953.780], ["TopMetal2", 5069.660, 1953.780],
    ["TopMetal2", 32.260, 2013.780], ["TopMetal2", 5069.660, 2013.780],
    ["TopMetal2", 32.260, 2073.780], ["TopMetal2", 5069.660, 2073.780],
    ["TopMetal2", 32.260, 2133.780], ["TopMetal2", 5069.660, 2133.780],
    ["TopMetal2", 32.260, 2193.780], ["TopMetal2", 5069.660, 2193.780],
    ["TopMetal2", 32.260, 2253.780], ["TopMetal2", 5069.660, 2253.780],
    ["TopMetal2", 32.260, 2313.780], ["TopMetal2", 5069.660, 2313.780],
    ["TopMetal2", 32.260, 2373.780], ["TopMetal2", 5069.660, 2373.780],
    ["TopMetal2", 32.260, 2433.780], ["TopMetal2", 5069.660, 2433.780],
    ["TopMetal2", 32.260, 2493.780], ["TopMetal2", 5069.660, 2493.780],
    ["TopMetal2", 32.260, 2553.780], ["TopMetal2", 5069.660, 2553.780],
    ["TopMetal2", 32.260, 2613.780], ["TopMetal2", 5069.660, 2613.780],
]
# End of the generated feed points
