# ----------------------------------------------------------------------
# abstract.tcl   Abstract and timing view of one corner
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/view_constraints.tcl

set corner $::env(CORNER)
set stage  $::env(STAGE)
read_db $build_dir/$stage.odb
read_corner $corner
set ::clock_tree_built [expr {$stage ne "3_place"}]

# The constraints without their driving cell: write_timing_model counts a
# driving cell into every arc, and the input slews of the view's setup
# and hold tables are set here (view_constraints.tcl)
set channel [open $sdc_func]
set constraints [read $channel]
close $channel
set sdc_copy $build_dir/abstract_$corner.sdc
set channel [open $sdc_copy w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $constraints "# (driving cell left out for the timing view)"]
close $channel
read_constraints $sdc_copy
source $platform_dir/setRC.tcl

# The first slew of the view's tables at the data ports. The clock ports
# get the slew that the constraints' driving cell makes there, measured
# in a session of its own (clock_port_slew.tcl); with an ideal edge the
# block's tree starts faster than where it is driven, and the view read
# hold into the block 27 ps optimistic at slow against flat timing (run
# record "Clean make signoff of 55312f1", view-timing). Before the tree
# is built the clock ports stay ideal.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { set_input_transition [lindex $::view_slews 0] $port }
}
if {$stage ne "3_place"} {
    set slew_file $build_dir/clock_port_slew_$corner.txt
    file delete $slew_file
    set ::env(OUT_FILE) $slew_file
    puts [exec [info nameofexecutable] -no_init -no_splash -exit flow/clock_port_slew.tcl 2>@1]
    view_set_clock_slews $slew_file $clock_ports
}

if {$stage eq "3_place"} {
    # A trial clock tree, kept out of the database: without one the view
    # takes the unbuffered clock nets' delay as the partition's insertion
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
        -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    # The sign-off command's extraction of the routed partition for this
    # corner (SPEF_DIR). OpenROAD's own extraction with the platform's
    # rules gave clk_core 0.43 to 0.49 ns of latency at slow where the
    # sign-off extraction gives 0.62 to 0.73, and the top balanced its
    # tree to the smaller figure.
    set_propagated_clock [all_clocks]
    set files [glob -nocomplain $::env(SPEF_DIR)/${corner}_*.spef]
    if {[llength $files] != 1} { error "no sign-off extraction for $corner in $::env(SPEF_DIR)" }
    read_spef [lindex $files 0]
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
report_clock_latency -digits 3

# The level's build folder, or VIEW_DIR for the hand-off views
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
set arrivals [view_reference_arrivals]
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
view_write_arrivals $view_dir/${top}_$corner.lib $arrivals
view_patch_constraints $view_dir/${top}_$corner.lib
