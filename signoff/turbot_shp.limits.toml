# ----------------------------------------------------------------------
# turbot_shp.limits.toml   Top-level sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 22000                        # twice the planned 11,000 of the top's own logic

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_fe*"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# South: the sensor inputs' budget is judged in the partition, which
# holds every clk_feN register

# North: uplink, framer clock delayed as ours
[[timing.port]]
name      = "up_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
against   = "mean"

# West: register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
against   = "mean"

# ----------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[limits]
ir_drop_pct = 1.5                    # half of the block's 3%

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_pairs_per_kcycle"    # pairs issued per 1,000 core cycles
min    = 990

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Fixed at RTL freeze: 5,102.40 x 2,674 um, four partitions along the south
[[goal]]
figure = "die_area_um2"
max    = 13644000
