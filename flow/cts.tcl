# ----------------------------------------------------------------------
# cts.tcl   Clock trees, root delay, early SRAM clocks and repair
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl

load_corners $build_dir/3_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Early pins off the tree
# ----------------------------------------------------------------------

# SRAM clock pins leave the tree here and return at the end, ahead of
# their registers, so that their input hold is met with few delay cells
set early_list {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        foreach rule $early_pins {
            lassign $rule pattern offset
            if {[string match $pattern [iterm_name $iterm]] && [$iterm getNet] ne "NULL"} {
                lappend early_list [list $iterm [[$iterm getNet] getName] $offset]
                $iterm disconnect
            }
        }
    }
}
puts "early clock pins: [llength $early_list]"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# A level that sets trunk_clock builds that clock's trunk and taps itself
# and gives the tree builder only the nets below them
if {[info exists trunk_clock]} {
    source flow/clock_tree.tcl
} else {
    set_wire_rc -clock -layers $clock_wire_layers
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
        -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load
    set_propagated_clock [all_clocks]
    refresh_parasitics
    # With buffers 200 um apart the builder left one root buffer of the
    # partition's clk_fe driving 16 leaf buffers, past the fanout limit
    if {[split_wide_clock_drivers $cts_cluster_size] > 0} { refresh_parasitics }
}
report_clock_latency -digits 3

# Root delay for the clocks with an insertion target
foreach target $clock_targets {
    lassign $target clock insertion
    insert_root_delay $clock $insertion $delay_cell $trim_cell
}

# SRAM pins back, ahead of the mean of their clock's flip-flops, unless
# a trunk already took them
foreach entry $early_list {
    lassign $entry iterm source offset
    if {[$iterm getNet] ne "NULL"} { continue }
    set clock [source_clock [$block findNet $source]]
    set mean [mean_arrival [flop_clock_pins $clock]]
    place_early_pin $iterm [$block findNet $source] [expr {$mean - $offset}] $early_buffer
}

detailed_placement -max_displacement $max_displacement
refresh_parasitics

# ----------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------

# Port delays now count from the tree's mean arrival, so the constraints
# are read again with the tree in place
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
refresh_parasitics
require_clean_setup

set test_pins [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_passes 200
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 20
set_case_analysis 0 $test_pins
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

refresh_parasitics
set report [open $build_dir/4_cts_clocks.rpt w]
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set pins [flop_clock_pins $clock]
    if {![llength $pins]} { continue }
    lassign [arrival_range $pins] low high
    puts $report [format "%-10s flops %6d  mean %.3f  min %.3f  max %.3f  skew %.3f ns (slow)" \
        $clock [llength $pins] [mean_arrival $pins] $low $high [expr {$high - $low}]]
}
foreach entry $early_list {
    set name [iterm_name [lindex $entry 0]]
    puts $report [format "%-40s arrival %.3f ns (slow)" $name [pin_arrival $name]]
}
if {[info exists partition]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} { continue }
        set name [$inst getName]/clk_core
        puts $report [format "%-40s arrival %.3f ns (slow)" $name [pin_arrival $name]]
    }
}
close $report

set report $build_dir/4_cts_timing.rpt
report_worst_slack -max -digits 3                                   > $report
report_tns -max -digits 3                                          >> $report
report_worst_slack -min -digits 3                                  >> $report
report_tns -min -digits 3                                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout          >> $report
report_checks -path_delay max -group_path_count 5 -format end      >> $report
report_checks -path_delay min -group_path_count 5 -format end      >> $report
report_checks -path_delay max -group_path_count 1 -digits 3        >> $report
report_design_area                                                 >> $report
