# ----------------------------------------------------------------------
# place.tcl   Design repair and legal placement after scan stitching
# ----------------------------------------------------------------------

source flow/stage.tcl

load_stage $build_dir/3_2_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
require_clean_setup

# SRAM read data across the strip: a buffer beside each output pin, since
# repair_design leaves the SRAMs' own pins at their 64 fF limit unrepaired
if {[info exists sram_output_buffer]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $sram_output_buffer -net [get_nets [$net getName]] -location [list $x $y] \
                -buffer_name sramout_$count -net_name sramout_${count}_net
            incr count
        }
    }
    puts "SRAM output buffers: $count"
}

# Slew, capacitance and fanout, then legal rows. The test pins are freed
# for the repair, or their nets stay unbuffered under case analysis.
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
detailed_placement -max_displacement $max_displacement
optimize_mirroring
detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/3_place_timing.rpt
report_worst_slack -max -digits 3                                   > $report
report_tns -max -digits 3                                          >> $report
report_worst_slack -min -digits 3                                  >> $report
report_tns -min -digits 3                                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout          >> $report
report_checks -path_delay max -group_path_count 5 -format end      >> $report
report_checks -path_delay max -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 3                    >> $report
report_design_area                                                 >> $report
