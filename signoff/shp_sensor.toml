# ----------------------------------------------------------------------
# shp_sensor.toml   Sensor partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/shp_sensor.limits.toml"
design  = "designs/shp_sensor.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[vars]
stage = "final"                      # -D stage=3_place judges the placed database

[files]
synth = "build/shp_sensor/synth.v"
odb   = "build/shp_sensor/$stage.odb"
gds   = "build/shp_sensor/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/shp_sensor_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shp_sensor_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The top drives and loads every pin as it does its own ports
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# South: the functional budget is locked, and shift mode keeps it
[[timing.port]]
name     = "p_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "n_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "epoch"
modes    = ["shift"]
input_ns = [0.0, 4.0]

# North: 30% of the period inside the partition, the rest for the top's
# wire and flop. The scan ports of all four chains are held here too,
# beside their registers.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 28.0]
output_ns = [0.0, 28.0]

# ----------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers and are stitched into four chains after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so in shift every register
# takes rst_n straight from the pin
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers; a pin reset is required after scan"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "pin reset, asserted asynchronously and released by u_reset_fe and u_reset_core on their own clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pair_fifo.u_write_sync.d*", "u_pair_fifo.read_gray*", "u_pair_fifo.read_binary[4]"]
reason = "Gray pointers of the pair FIFO, two-flop synchronizers on the other side; synthesis names the write pointer by its synchronizer's input and shares the read pointer's top bit with the binary count"

[[crossing]]
scheme = "qualified"
from   = ["u_pair_fifo.g_entry*"]
reason = "FIFO entries, read on clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.request", "u_cfg.acknowledge"]
reason = "configuration request and acknowledge, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.core_*", "u_cfg.fe_rdata*"]
reason = "configuration command and read data, held while the request or acknowledge is asserted"

[[crossing]]
scheme = "synchroniser"
from   = ["data_request_core"]
reason = "sensor data-path reset request, synchronized onto clk_fe so that it asserts on a clk_fe edge"

[[crossing]]
scheme = "synchroniser"
from   = ["strobe_toggle"]
reason = "epoch strobe toggle, synchronized onto clk_core and turned into epoch_pulse"
