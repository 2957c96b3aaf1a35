# ----------------------------------------------------------------------
# groute.tcl   Antenna cells, global route and clock tree repair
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

# ----------------------------------------------------------------------
# Clock tree at global route
# ----------------------------------------------------------------------

# The clock tree stage estimates each clock wire as a straight Steiner
# tree, but the global route takes a wire between two bands round the
# SRAM between them. The placer spread some sort stage entries' flip-flops
# over three bands, and their leaf wires ran 500 to 840 um round the
# SRAMs, at up to 0.85 ns of slew and 0.4 ns late. On the global route's
# parasitics, the drivers of slow clock pins become the strongest buffer,
# a clock gate's slow net gets a buffer, far sinks a relay, tree pins at
# the far side of an SRAM a repeater round its end, the early gates
# a buffer each, and the root delay is cut back toward the insertion
# target. Each step reroutes only the nets that it changed.
set tree_report $build_dir/5_1_groute_clocks.rpt
file delete -force $tree_report
source flow/clock_trim.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_tree_summary $tree_report "global route"

if {[info exists groute_relay_slew]} {
    global_route -start_incremental
    strengthen_slow_clock_pins $groute_relay_slew sg13g2_buf_16
    buffer_slow_gate_pins $groute_gate_slew $trim_cell
    relay_far_clock_sinks $groute_relay_slew $groute_relay_reach $trim_cell
    split_wide_clock_drivers $cts_cluster_size
    repeat_round_macros $groute_tree_slew sg13g2_buf_16
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental
    estimate_parasitics -global_routing
    clock_tree_summary $tree_report "relays"
}

if {[info exists groute_clock_skew]} {
    foreach {clock skew} $groute_clock_skew {
        for {set pass 0} {$pass < 4} {incr pass} {
            global_route -start_incremental
            set delayed [delay_early_gates $clock $skew 0.05 $trim_cell]
            detailed_placement -max_displacement $max_displacement
            global_route -end_incremental
            estimate_parasitics -global_routing
            if {!$delayed} { break }
        }
    }
    clock_tree_summary $tree_report "balance"

    # Whole root delay cells come out, inside the incremental route. Swaps
    # of a cell's master on the global route's parasitics misread the
    # mean: a swap and its reversal reported 2.664 ns for 2.831.
    global_route -start_incremental
    foreach target $clock_targets {
        lassign $target clock insertion
        trim_root_delay $clock $insertion
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    clock_tree_summary $tree_report "root delay"
}

write_db $build_dir/5_1_groute.odb
