# ----------------------------------------------------------------------
# config.tcl   Sensor partition flow settings
# ----------------------------------------------------------------------

set top               shp_sensor
set extra_lefs        {}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_clock_ps    10000
set synth_blackboxes  {}
set dont_use          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set sdc_func          sdc/shp_sensor_func.sdc
set sdc_shift         sdc/shp_sensor_shift.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Die and core, um; the core edge lies on the site and row grid
set die_area          {0 0 1230.72 2054.0}
set core_area         {4.80 3.78 1225.92 2048.76}
set site              CoreSite
set utilization_goal  56.0
set utilization_margin 1.0

# SRAM column on the west, from south to north. A band is the
# standard-cell height between two halos; "rest" takes what is left.
# The last macro stands against the north core edge.
set macro_halo        20.0

# A routing channel between the west core edge and the column, so that
# nets between the bands on either side of an SRAM need not go round its
# east end; without it global routing took them straight over the SRAMs
set column_channel    40.32
set row_halo          {20.0 20.0}
set row_min_width     20.0
set macro_column {
    {band   60}
    {macro  RM_IHPSG13_2P_1024x32_c2_bm_bist  *sort_p*   MX}
    {band   350}
    {macro  RM_IHPSG13_2P_1024x32_c2_bm_bist  *sort_n*   R0}
    {band   rest}
    {macro  RM_IHPSG13_1P_1024x32_c2_bm_bist  *overlap*  R0}
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Edge, layer, span along the edge and ports in order. The span counts
# from the west edge, or from the east edge where it is negative.
set pin_groups {
    {south  Metal4  {765 -10}  {clk_fe epoch p_valid p_word* n_valid n_word*}}
    {north  Metal4  {465 -10}  {clk_core rst_n sensor_rst_n test_mode scan_en scan_in* scan_out*
                                alive epoch_pulse pair_ready pair_valid pair_record*
                                cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_rdata*}}
}
set pin_width         0.20
set pin_depth         1.60

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains       4

# Chains per clock, numbered in this order from scan_in[0]; stitched in
# bands of rows after global placement
set scan_domains {
    {clk_fe    3}
    {clk_core  1}
}
set scan_first_chain  0
set scan_row_bin      40.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_pin_layer  TopMetal1
set grid_top_layer    TopMetal1

# Cell rails and TopMetal1 straps (also the partition's supply pins)
set rail_width        0.44
set strap_width       4.00
set strap_pitch       60.48
set strap_spacing     26.24
set strap_offset      20.0

# SRAM grids: Metal5 straps of both nets every half pitch, so the 39 um
# VDD! band at the pin edge always holds at least one strap of each net
set sram_strap_width  2.40
set sram_strap_pitch  19.20
set sram_strap_offset 4.80

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set place_density     0.62
set max_displacement  {200 100}
set layer_adjustment  0.30

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The kit's fanout limit of 8 binds the leaves too
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200

# Mean insertion targets at the slow corner, ns from the pin
set clock_targets     {{clk_fe 2.70}}
set delay_cell        sg13g2_dlygate4sd3_1
set trim_cell         sg13g2_buf_8

# SRAM clock pins scheduled ahead of the mean of their flip-flops, ns
set early_pins        {{*/A_CLK 0.5} {*/B_CLK 0.5}}
set early_buffer      sg13g2_buf_4
set repair_hold_margin 0.05

# Tree repair on the global route: relays for clock pins over the slew
# bound (ns at slow, about 150 ps at typical) whose sinks lie beyond the
# reach (um), repeaters round an SRAM for tree pins over the tree bound
# less a margin for the extraction, then early gated branches delayed to
# the skew target (ns)
set groute_clock_skew  {clk_fe 0.35}
set groute_relay_slew  0.18
set groute_relay_reach 150
set groute_tree_slew  0.36
set groute_gate_slew  0.15
set delay_family       {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Clock wires only on Metal4 and Metal5, whose resistance the tree is
# built for: left on Metal2-Metal5, 80% of them went to Metal2 and Metal3,
# at two to four times the resistance, and the routed tree read 0.3 ns
# later and 0.33 ns wider than the clock tree stage's estimate
set clock_layers      Metal4-Metal5
set clock_wire_layers {Metal4 Metal5}

# Metal2 and Metal3 a little lighter than the upper layers, where the
# detailed router spends most of its time
set route_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
