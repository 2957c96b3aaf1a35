# ----------------------------------------------------------------------
# route.tcl   Antenna cells, global and detailed routing, fill cells
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl

load_corners $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Antenna cells at the partitions
# ----------------------------------------------------------------------

# The partition's abstract carries no antenna data, so a top-level wire
# into a partition input, or from a partition output to a gate here, can
# break the ratio unseen. A diode beside each such pin and gate covers it.
if {[info exists partition]} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
            set targets {}
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[$load getInst] isBlock]} { lappend targets $load }
                }
            }
            foreach target $targets {
                lassign [iterm_xy $target] x y
                set cell [odb::dbInst_create $block $diode antenna_$count]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr count
            }
        }
    }
    puts "partition antenna cells: $count"
    global_connect
    detailed_placement -max_displacement $max_displacement
    check_placement -verbose
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build_dir/5_route_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_route_congestion.rpt
# Diodes go in without another round of congestion repair: each round
# reroutes the whole congested area and took over 20 minutes here
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion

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
    global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_final.rpt
}
write_db $build_dir/5_1_groute.odb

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
