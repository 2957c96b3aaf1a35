# ----------------------------------------------------------------------
# config.tcl   Top-level flow settings
# ----------------------------------------------------------------------

set top               turbot_shp

# Partition views, preliminary until the partition is routed
set partition         shp_sensor
set partition_dir     [file join [file dirname $::env(BUILD_DIR)] $partition]
set extra_lefs        [list $partition_dir/$partition.lef]
foreach corner {slow typ fast} {
    set extra_liberty($corner) [list $partition_dir/${partition}_$corner.lib]
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_clock_ps    10000
set synth_blackboxes  [list $partition]
set blackbox_parameters($partition) {WINDOW_DEPTH}
set dont_use          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set sdc_func          sdc/turbot_shp_func.sdc
set sdc_shift         sdc/turbot_shp_shift.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Partitions in a row along the south, the top strip above. The
# partition's outline comes from its own settings.
set settings          [interp create]
$settings eval [list source flow/$partition/config.tcl]
set partition_width   [$settings eval {lindex $die_area 2}]
set partition_height  [$settings eval {lindex $die_area 3}]
interp delete $settings

# The core starts at the partitions' west edge and ends at the east one,
# on the site grid, so that no row lies in the side margins. The south
# margin holds seven rows below the partitions' halo for the fe port
# buffers, fed by the first TopMetal2 strap pair and the channel straps.
set site_width        0.48
set south_margin      50.0
set side_margin       29.76
set strip_gap         20.0
set strip_height      550.0

# Channels of 83 whole sites (39.84 um), so that every place lies on the
# site grid. The specification allows 40 um, which is no whole number of
# sites, and place_macros.py snaps a place off the grid down on its own.
set channel_sites     83
set channel           [expr {$channel_sites * $site_width}]

# The strip is the SRAM height and a band under the SRAMs for the
# east-west nets: 450 horizontal crossings there in the routed top of
# commit 7fb0e1a, at 70% of the Metal3 and Metal5 tracks that global
# routing may use, need 174 um of band
set strip_crossings   450
set strip_track_use   0.70
set die_width         [expr {4 * $partition_width + 3 * $channel + 2 * $side_margin}]
set die_height        [expr {$south_margin + $partition_height + $strip_gap + $strip_height}]
set die_area          [list 0 0 $die_width $die_height]
set core_area         [list $side_margin 3.78 [expr {$die_width - $side_margin}] [expr {3.78 + 3.78 * floor(($die_height - 7.56) / 3.78)}]]
set site              CoreSite

# Hard macros by master and instance, lower-left corner in um. The
# output-buffer SRAMs stand side by side at the centre of the strip, pins
# down to the logic band, against the north core edge.
set sram_width        685.49
set sram_height       385.37
set macro_halo        20.0

# Rows in the top strip and in the south margin. The channels keep none,
# since the partitions cut every strap there.
set row_halo          {20.0 20.0}
set row_min_width     20.0

set sram_y            [expr {[lindex $core_area 3] - $sram_height}]
set sram_x            [expr {$die_width / 2 - $sram_width - $macro_halo}]
set macro_places [list \
    [list $partition *u_sensor0* R0 [expr {$side_margin + 0 * ($partition_width + $channel)}] $south_margin] \
    [list $partition *u_sensor1* R0 [expr {$side_margin + 1 * ($partition_width + $channel)}] $south_margin] \
    [list $partition *u_sensor2* R0 [expr {$side_margin + 2 * ($partition_width + $channel)}] $south_margin] \
    [list $partition *u_sensor3* R0 [expr {$side_margin + 3 * ($partition_width + $channel)}] $south_margin] \
    [list RM_IHPSG13_2P_1024x32_c2_bm_bist *ram_lo* R0 $sram_x $sram_y] \
    [list RM_IHPSG13_2P_1024x32_c2_bm_bist *ram_hi* R0 [expr {$sram_x + $sram_width + 2 * $macro_halo}] $sram_y] \
]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Sensor inputs and clocks on the south edge below their partitions, the
# uplink on the north edge east of the output-buffer SRAMs, the ring and
# test pins on the west edge
set pin_groups {}
for {set sensor 0} {$sensor < 4} {incr sensor} {
    set origin [expr {$side_margin + $sensor * ($partition_width + $channel)}]
    lappend pin_groups [list south Metal4 [list [expr {$origin + 740}] [expr {$origin + $partition_width - 8}]] \
        [list clk_fe$sensor fe${sensor}_epoch fe${sensor}_p_valid fe${sensor}_p_word* fe${sensor}_n_valid fe${sensor}_n_word*]]
}
set uplink_west       [expr {$sram_x + 2 * $sram_width + 4 * $macro_halo}]
lappend pin_groups [list north Metal4 [list $uplink_west [expr {$uplink_west + 640}]] \
    {clk_core up_ready up_valid up_data*}]
lappend pin_groups [list west Metal3 [list [expr {$die_height - 400}] [expr {$die_height - 40}]] \
    {clk_ring ring_in ring_frame ring_out rst_n test_mode scan_en scan_in* scan_out*}]
set pin_width         0.20
set pin_depth         1.60

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains       4
set scan_domains {
    {clk_core  3}
    {clk_ring  1}
}
set scan_first_chain  16
set scan_row_bin      40.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_pin_layer  TopMetal2
set grid_top_layer    TopMetal2
set rail_width        0.44
set strap_width       4.00

set strap_pitch       60.48
set strap_spacing     26.24
set strap_offset      20.0

# TopMetal1 straps down each channel, from the partitions' south edge to
# the first TopMetal2 pair of the strip, join the strip's grid to the
# partitions' one: pdngen draws no strap where there is no row
set channel_strap_width 4.00
set channel_strap_gap   8.0
set tm2_width         5.00
set tm2_pitch         60.0
set tm2_offset        30.0
set sram_strap_width  2.40
set sram_strap_pitch  19.20
set sram_strap_offset 4.80

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set place_density     0.40
set sram_output_buffer sg13g2_buf_4

# Repair buffers on the nets between the two SRAMs land in their halos, and
# the nearest rows lie 350 um away below them
set max_displacement  {800 500}
set layer_adjustment  0.30

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# clk_core has its own trunk (flow/clock_tree.tcl): a feed from the port,
# a binary trunk with one node above each partition, and taps for the
# flip-flops, the clock gates and the partition pins of each half
# partition. The tree builder buffers below the taps only.
set trunk_clock          clk_core
set trunk_buffer         sg13g2_buf_16
set trunk_max_wire       600.0
set trunk_max_fanout     8
set tap_buffer           sg13g2_buf_8
set balance_cell         sg13g2_buf_4
set balance_tolerance    0.045
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set clock_targets        {{clk_core 5.10}}
set delay_cell           sg13g2_dlygate4sd3_1
# Cells that the last ECO round may swap the root delay cells among
set delay_family         {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trim_cell            sg13g2_buf_8
set early_pins           {{*/A_CLK 0.5} {*/B_CLK 0.5}}
set early_buffer         sg13g2_buf_4
set repair_hold_margin   0.05

# Relays on the global route for clock pins over the slew bound (ns at
# slow) whose sinks lie beyond the reach (um), and repeaters round an SRAM
# for tree pins over the tree bound less a margin: 8 register clock pins
# had read 215.9 ps at typical against 150 ps behind leaf buffers whose
# flip-flops the placer spread apart
set groute_relay_slew    0.18
set groute_relay_reach   150
set groute_tree_slew    0.36
set groute_gate_slew    0.15

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Clock wires on Metal4 and Metal5 only, whose resistance the tree is
# built for (flow/shp_sensor/config.tcl)
set clock_layers      Metal4-Metal5
set clock_wire_layers {Metal4 Metal5}

# Metal2 and Metal3 a little lighter than the upper layers, where the
# detailed router spends most of its time
set route_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
