# ----------------------------------------------------------------------
# route.tcl   Repair on the global route, detailed routing, fill cells
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl

# A session of its own after the tree repair: repair_timing inside an
# incremental route stopped on EST-0104 in the session whose database
# edits had built the relays and delay buffers
load_corners $build_dir/5_1_groute.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental

# Hold and setup again with the routed wires, and the new cells routed in
# place; the test pins are freed as in the clock tree stage. Where the
# global route left overflow, every change reroutes the congested area
# (one round took over 20 minutes), so the repair waits for the ECO stage.
set congested [expr {[file exists $build_dir/5_route_congestion.rpt] && [file size $build_dir/5_route_congestion.rpt] > 0}]
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
if {$congested} {
    puts "route: global route left overflow, timing repair left to the ECO stage"
} else {
    global_route -start_incremental
    set test_pins [get_ports {scan_en test_mode}]
    repair_timing -setup -repair_tns 100 -max_passes 100
    unset_case_analysis $test_pins
    repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 20
    set_case_analysis 0 $test_pins
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_route_congestion_final.rpt
}
write_db $build_dir/5_1_repair.odb

estimate_parasitics -global_routing
set report $build_dir/5_1_groute_timing.rpt
report_worst_slack -max -digits 3                                   > $report
report_tns -max -digits 3                                          >> $report
report_worst_slack -min -digits 3                                  >> $report
report_tns -min -digits 3                                          >> $report

# ----------------------------------------------------------------------
# Fill cells and detailed route
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 0

# The detailed router's own wires can break a ratio that the global route
# met; each repair costs another detailed route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 0
}
check_antennas -report_file $build_dir/5_route_antenna.rpt

write_db $build_dir/5_route.odb
