# ----------------------------------------------------------------------
# flat_timing.tcl   Flat session of the top with its partitions
# ----------------------------------------------------------------------

source flow/paths.tcl
source scripts/timing_session.tcl

set mode        $::env(TIMING_MODE)
set corner      $::env(TIMING_CORNER)
set path_count  $::env(PATH_COUNT)
set facts       [open $::env(FACTS_FILE) w]

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

load_level turbot_shp $mode $corner

report_check_setup

# ----------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------

report_summary

foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
    emit_paths worst $side $path_count $ends
}

# ----------------------------------------------------------------------
# Boundary between top and partitions
# ----------------------------------------------------------------------

# Data ports only: clocks, the pin reset and the static test controls
# have their own checks
set skipped {clk_core clk_fe rst_n test_mode scan_en}
set into {}
set out_of {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[string range [get_full_name $pin] [string length $partition/] end] in $skipped} continue
        switch [get_property $pin direction] {
            input  { lappend into $pin }
            output { lappend out_of $pin }
        }
    }
}
emit boundary_pins [llength $into] [llength $out_of]

# Only register-to-register paths count: scan and sensor ports reach the
# partitions straight from the top's ports
foreach {direction pins} [list into $into out_of $out_of] {
    foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -through $pins \
            -group_path_count 100000 -endpoint_path_count 1]
        set registered {}
        foreach end $ends {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            if {[$start is_top_level_port] || [$finish is_top_level_port]} continue
            lappend registered $end
        }
        set worst [lindex [lsort -real -index 0 [lmap end $registered { list [get_property $end slack] $end }]] 0 1]
        set shown [expr {[llength $registered] ? [list [get_property $worst startpoint] [get_property $worst endpoint]] : {}}]
        emit_paths boundary_$direction $side $path_count $registered
        if {[llength $shown]} {
            report_checks -path_delay $side -through [lindex $shown 0] -to [lindex $shown 1] \
                -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $::env(PATHS_FILE)
        }
    }
}

# ----------------------------------------------------------------------
# Crossings between clocks
# ----------------------------------------------------------------------

report_crossings

emit complete
close $facts
