# ----------------------------------------------------------------------
# clock_port_slew.tcl   Slew at each clock port under the block's own
#                       constraints, driving cell included
# ----------------------------------------------------------------------
#
# The timing view is written without the constraints' driving cell
# (abstract.tcl), since write_timing_model would count its delay into
# every arc. Its clock ports would then see an ideal edge, and the
# block's tree starts faster than where it is driven: at slow the first
# buffer is about 25 ps faster at a zero slew than behind the driving
# cell, and the view reads hold into the block that much optimistic.
# This session gives abstract.tcl the slew that the driving cell makes
# at each clock port, for set_input_transition there.
#
# Writes OUT_FILE: one line a clock port, with its slew at the rising
# and falling edge, late and early, in ns.

source flow/stage.tcl

set corner $::env(CORNER)
set stage  $::env(STAGE)
read_db $build_dir/$stage.odb
read_corner $corner
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    set files [glob -nocomplain $::env(SPEF_DIR)/${corner}_*.spef]
    if {[llength $files] != 1} { error "no sign-off extraction for $corner in $::env(SPEF_DIR)" }
    read_spef [lindex $files 0]
} else {
    estimate_parasitics -placement
}

set lines {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set values {}
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set value [get_property [get_ports $name] $property]
            if {![string is double -strict $value] || $value <= 0.0 || $value > 10.0} {
                error "clock port $name: no $property ($value)"
            }
            lappend values [format %.5f $value]
        }
        lappend lines "$name $values"
    }
}
if {![llength $lines]} { error "no clock port found" }
set channel [open $::env(OUT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "clock port slews at $corner:\n[join $lines \n]"
