# ----------------------------------------------------------------------
# shp_sensor.limits.toml   Sensor partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                        # twice the planned 17,000

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# South: sensor inputs on clk_fe, receivers beside the pins. Every clk_feN
# register lies in a partition, so the budget is judged here.
[[timing.port]]
name     = "p_*"
modes    = ["func"]
input_ns = [0.0, 4.0]
against  = "mean"

[[timing.port]]
name     = "n_*"
modes    = ["func"]
input_ns = [0.0, 4.0]
against  = "mean"

[[timing.port]]
name     = "epoch"
modes    = ["func"]
input_ns = [0.0, 4.0]
against  = "mean"

# ----------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the top level

[limits]
ir_drop_pct = 1.5                    # half of the block's 3%

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_n_per_kcycle"        # n clusters retired per 1,000 fe cycles
min    = 990

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Fixed at RTL freeze: 1,230.72 x 2,054 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 2528000
